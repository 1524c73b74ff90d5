# Top floorplan

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/floorplan.tcl

read_corners slow
read_verilog $::env(NETLIST)
link_design maracas_alb
read_sdc $::env(SDC_FUNC)
set_wire_values

set block [ord::get_db_block]
set target_utilization 0.62
set row_height 0.27
set channel_max 12.0

# Measure the slice, the counter macros and the top's own cells
set slices [instances_of alb_slice]
if {[llength $slices] != 4} {
  error "found [llength $slices] slices, not 4"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set counters [instances_of fakeram_256x64]
set counter_width 16.72
set counter_height 42.0
set counter_area [expr {[llength $counters] * $counter_width * $counter_height}]
set cell_area [scan_cell_area]

# Collect the AHB corner's cells: the slave's registers by name, then the
# unnamed gates whose loads, or whose drivers, all lie in the slave already
set ahb_pattern {^u_ahb\.}
set ahb_members [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp $ahb_pattern [$inst getName]]} {
    dict set ahb_members $inst 1
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $ahb_members $inst] || [$master isBlock] || [$master isSequential]} {
      continue
    }
    set loads_inside 1
    set loads 0
    set drivers_inside 1
    set drivers 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[$term isOutputSignal] && [$other isInputSignal]} {
          incr loads
          if {![dict exists $ahb_members $other_inst]} {
            set loads_inside 0
          }
        } elseif {[$term isInputSignal] && [$other isOutputSignal]} {
          incr drivers
          if {![dict exists $ahb_members $other_inst]} {
            set drivers_inside 0
          }
        }
      }
      if {[$term isOutputSignal] && [llength [$net getBTerms]] > 0} {
        set loads_inside 0
      }
    }
    if {($loads > 0 && $loads_inside) || ($drivers > 0 && $drivers_inside)} {
      dict set ahb_members $inst 1
      set grown 1
    }
  }
}
set ahb_cells [dict keys $ahb_members]
set ahb_area 0.0
foreach inst $ahb_cells {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin_name]} {
    set master [[ord::get_db] findMaster $twin_name]
  }
  set ahb_area [expr {$ahb_area + [ord::dbu_to_microns [$master getWidth]] \
                                  * [ord::dbu_to_microns [$master getHeight]]}]
}
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffer_area [expr {[ord::dbu_to_microns [$port_buffer getWidth]] * $row_height}]
set port_count [llength [$block getBTerms]]
set buffer_area [expr {$port_count * $port_buffer_area}]
puts [format "top cells %.0f um2 (scan), AHB corner %.0f um2, %d port buffers %.0f um2, counters %.0f um2" \
  $cell_area $ahb_area $port_count $buffer_area $counter_area]

# Size the south strip for a row of port buffers under the slices and the
# sample wires of slices 0 and 3, which run over those rows on M4 and M6 at
# 60% use past slices 1 and 2. The slices' bottom must lie on the 2.16 um
# grid, where their own M4 tracks meet the top's.
set halo 1.08
proc south_pin_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [[$term getMTerm] getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0
        && [[$term getBBox] yMin] == [[$inst getBBox] yMin]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set sample_nets [llength [concat [south_pin_nets [lindex $slices 0]] [south_pin_nets [lindex $slices 1]]]]
set horizontal_tracks [expr {1 / 0.048 + 1 / 0.064}]
set south_height [snap_up [expr {$halo + max(8 * $row_height, \
  $buffer_area / ($target_utilization * 4 * $slice_width), \
  $sample_nets / (0.6 * $horizontal_tracks))}] 2.16]
puts [format "south strip: %d sample nets pass under slice 1, %.2f um" $sample_nets $south_height]

# Count the nets that pass over the inner end of slice 1 (or 2) in the north
# strip: those of the north pins of slices 0 and 1 and the AHB corner's. The
# strip has no rows over the slices but a band for the clock trunk and the
# repeaters, so M2 joins M4 and M6 beside the band. Take 11.88 um, a step under
# the 12 um cap, which keeps the die near 2.5 to 1, and stop if the nets need
# more than that at 60% of those tracks.
set north_nets [dict create]
foreach inst [lrange $slices 0 1] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [[$term getMTerm] getSigType] eq "SIGNAL"
        && [[$term getBBox] yMax] == [[$inst getBBox] yMax]} {
      dict set north_nets [$net getName] 1
    }
  }
}
set ahb_nets 0
foreach net [$block getNets] {
  set inside 0
  set outside 0
  foreach term [$net getITerms] {
    if {[dict exists $ahb_members [$term getInst]]} {
      set inside 1
    } else {
      set outside 1
    }
  }
  if {$inside && $outside} {
    incr ahb_nets
  }
}
set crossing_wires [expr {[dict size $north_nets] + $ahb_nets}]
set trunk_rows 4
set north_tracks [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set north_need [expr {$crossing_wires / (0.6 * $north_tracks) + $trunk_rows * $row_height + $halo}]
set north_height 11.88
if {$north_need > $north_height} {
  error [format "north strip: %d nets need %.2f um, more than %.2f" $crossing_wires $north_need $north_height]
}
puts [format "north strip: %d slice nets and %d AHB nets pass over slice 1, %.2f um needed, %.2f um taken (%.0f%% of M2, M4 and M6)" \
  [dict size $north_nets] $ahb_nets $north_need $north_height \
  [expr {100 * $crossing_wires / (($north_height - $trunk_rows * $row_height - $halo) * $north_tracks)}]]

# Size the AHB corner for its cells and row-end taps at 62% of the strip's height
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set north_rows [expr {round($north_height / $row_height)}]
set ahb_width [snap_up [expr {($ahb_area + 2 * $north_rows * $tap_area) \
  / ($target_utilization * $north_height)}] 0.216]

# Size the spine: counter macros with halos, the occupancy pins, or its logic,
# macros and taps at 62% between the strips. Every row of the spine ends in
# two taps, and every other row holds one more each 25 um.
set occupancy_pitch_m5 0.096
set occupancy_pitch_m7 0.128
set clock_gap 1.0
set pin_width [expr {512.0 / (1 / $occupancy_pitch_m5 + 1 / $occupancy_pitch_m7) + $clock_gap}]
set spine_rows [expr {round($slice_height / $row_height)}]
set spine_logic [expr {$cell_area - $ahb_area + $counter_area}]
set logic_width [expr {$spine_logic / ($target_utilization * $slice_height)}]
set spine_taps [expr {$spine_rows * (2 + floor($logic_width / 25.0) / 2) * $tap_area}]
set logic_width [expr {($spine_logic + $spine_taps) / ($target_utilization * $slice_height)}]
set spine_width [expr {max($counter_width + 2 * $halo + 4.0, $pin_width, $logic_width)}]
puts [format "spine: %.1f um for the macros, %.1f um for the pins, %.1f um for its logic at 62%% (%.0f um2 of taps)" \
  [expr {$counter_width + 2 * $halo + 4.0}] $pin_width $logic_width $spine_taps]

# Widen the west channel and the two plain channels alike until the bump
# column at x = 475 has its whole 16 um pad on the die, so that slice 3's
# outer edge is fed from its own column
set bump_pitch 50.0
set bump_pad 16.0
set target_width [expr {$bump_pitch / 2 + $bump_pitch * floor((4 * $slice_width + $spine_width \
  + 3 * $channel_max - $bump_pitch / 2 - $bump_pad / 2) / $bump_pitch) + $bump_pad / 2}]
set channel [expr {($target_width - 4 * $slice_width - $spine_width) / 3}]
if {$channel > $channel_max || $channel < 4.0} {
  error [format "channels of %.3f um to reach a die %.3f um wide" $channel $target_width]
}
puts [format "channels: %.3f um each for a die %.3f um wide" $channel $target_width]

# Set the slices' left edges west to east on the M5 tracks. A mirrored slice
# needs x = 0.024 mod 0.048, because mirroring moves its 0.012 um track offset
# to the far side of its width, which is a whole number of tracks.
#
# Keep every slice edge clear of the M7 straps of the top's grid (centres at
# 1.0 and 2.344 um plus multiples of 5.4, 0.544 um wide). Where a strap lay
# across slice 3's edge, the grid put partial V6 arrays onto the end of an M6
# row in the channel, and the router found 264 cut spacing faults there.
proc on_tracks {x orient} {
  set offset [expr {$orient eq "MY" ? 0.024 : 0.0}]
  return [expr {[snap_up [expr {$x - $offset}] 0.048] + $offset}]
}
proc under_strap {x} {
  foreach centre {1.0 2.344} {
    set phase [expr {fmod($x - $centre, 5.4)}]
    if {min(abs($phase), abs(5.4 - abs($phase))) < 0.272 + 0.2} {
      return 1
    }
  }
  return 0
}
proc slice_left {x orient width} {
  set x [on_tracks $x $orient]
  while {[under_strap $x] || [under_strap [expr {$x + $width}]]} {
    set x [expr {$x + 0.048}]
  }
  return $x
}
proc slice_left_below {x orient width} {
  set x [expr {[on_tracks $x $orient] - 0.048}]
  while {[under_strap $x] || [under_strap [expr {$x + $width}]]} {
    set x [expr {$x - 0.048}]
  }
  return $x
}
set slice_orients {MY MY R0 R0}
set slice_lefts [list [slice_left $channel MY $slice_width]]

# The free edges for slices 1 and 2 can lie more than a grid step apart, so
# try slice 1 a few tracks further east and take the pair whose spine comes
# nearest its width, as long as the die still holds the bump column's pad.
set first [expr {[lindex $slice_lefts 0] + $slice_width + $channel}]
set best {}
for {set step 0} {$step <= 24} {incr step} {
  set left [slice_left [expr {$first + 0.048 * $step}] MY $slice_width]
  set end [expr {$left + $slice_width + $spine_width}]
  foreach right [list [slice_left $end R0 $slice_width] [slice_left_below $end R0 $slice_width]] {
    set die [expr {[slice_left [expr {$right + $slice_width + $channel}] R0 $slice_width] + $slice_width}]
    set miss [expr {abs($right - $end)}]
    if {$die >= $target_width && ($best eq {} || $miss < [lindex $best 0] - 1e-6)} {
      set best [list $miss $left $right]
    }
  }
}
lappend slice_lefts [lindex $best 1]
set spine_left [expr {[lindex $slice_lefts 1] + $slice_width}]
set spine_right [lindex $best 2]
lappend slice_lefts $spine_right
lappend slice_lefts [slice_left [expr {$spine_right + $slice_width + $channel}] R0 $slice_width]
set spine_width [expr {$spine_right - $spine_left}]

set site_width 0.054
set width [snap_up [expr {[lindex $slice_lefts 3] + $slice_width}] $site_width]
set height [expr {$south_height + $slice_height + $north_height}]
puts [format "die %.3f x %.3f um (%.3f to 1, %.0f um2): south strip %.2f, north strip %.2f, spine %.3f, AHB corner %.3f wide" \
  $width $height [expr {$width / $height}] [expr {$width * $height}] $south_height $north_height \
  $spine_width $ahb_width]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the slices west to east, 0 and 1 mirrored so that every inner edge faces the spine
set slice_bottom $south_height
set slice_top [expr {$slice_bottom + $slice_height}]
foreach inst $slices left $slice_lefts orient $slice_orients {
  place_fixed $inst $left $slice_bottom $orient
}

# Stack the counter macros at the spine's south end, next to each other for the
# carry and with their pins west toward the spine's logic. Keep them a channel
# clear of slice 2, whose lowest cong_in pins face the upper macro, so that
# those pins can leave on M5 and cross the macros higher up.
set counter_channel 4.32
set counter_x [expr {$spine_right - $counter_channel - $counter_width}]

# Leave a gap between the two counters. The upper macro's rd_out[0] lies 48 nm
# above its own edge, closer to an abutting macro's obstruction than M4
# spacing allows.
set stack_gap 0.864
set y $slice_bottom
foreach inst $counters {
  place_fixed $inst $counter_x $y R0
  set y [expr {$y + $counter_height + $stack_gap}]
}
set counter_top [snap_up [expr {$y - $stack_gap}] $row_height]

# Keep rows in the north strip only in the AHB corner, over the spine and in a
# band of four rows along its middle for the clock trunk and the repeaters, so
# that M2 stays free for the strip's wires over the slices. The band stops a
# halo short of the AHB corner, so that no rail is shared by rows that end
# apart.
set trunk_bottom [snap_down [expr {$slice_top + ($north_height - $trunk_rows * $row_height) / 2}] $row_height]
set trunk_top [expr {$trunk_bottom + $trunk_rows * $row_height}]
set pieces [list [list 0 $ahb_width $slice_top $height] [list $spine_left $spine_right $slice_top $height] \
  [list [expr {$ahb_width + $halo}] $width $trunk_bottom $trunk_top]]
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set orients [dict create]
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y >= [ord::microns_to_dbu $slice_top]} {
    dict set orients $row_y [$row getOrient]
    odb::dbRow_destroy $row
  }
}
set made 0
dict for {row_y orient} $orients {
  set spans {}
  foreach piece $pieces {
    lassign $piece x0 x1 y0 y1
    if {$row_y >= [ord::microns_to_dbu $y0] && $row_y < [ord::microns_to_dbu $y1]} {
      set low [expr {max(0, int(ceil([ord::microns_to_dbu $x0] / double($site_dbu))))}]
      set high [expr {min([[$block getDieArea] xMax] / $site_dbu, int(floor([ord::microns_to_dbu $x1] / double($site_dbu))))}]
      lappend spans [list $low $high]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span low high
    odb::dbRow_create $block north_row_$made $site [expr {$low * $site_dbu}] $row_y $orient HORIZONTAL \
      [expr {$high - $low}] $site_dbu
    incr made
  }
}
puts "north strip: $made row pieces"

# Cut rows around the blocks and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# Clear the channels beside the slices, the gap beside the counters and the
# row pieces that the slices' halo leaves at the top of the south strip, of
# rows and taps. Those pieces ended on a rail that the row below carries on,
# and the router found the rail's line ends too close.
set channels [list \
  west [list 0 $slice_bottom [lindex $slice_lefts 0] $slice_top] \
  slices_0_1 [list [expr {[lindex $slice_lefts 0] + $slice_width}] $slice_bottom \
    [lindex $slice_lefts 1] $slice_top] \
  slices_2_3 [list [expr {[lindex $slice_lefts 2] + $slice_width}] $slice_bottom \
    [lindex $slice_lefts 3] $slice_top]]
set cleared_boxes [concat $channels [list counters_slice_2 \
  [list [expr {$counter_x + $counter_width}] $slice_bottom $spine_right $counter_top] \
  south_halo [list 0 [expr {$slice_bottom - $halo}] $width $slice_bottom]]]
foreach {name box} $cleared_boxes {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set cleared 0
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] >= $x0 && [$inst_box xMax] <= $x1
        && [$inst_box yMin] >= $y0 && [$inst_box yMax] <= $y1} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $x0 && [$row_box xMax] <= $x1
        && [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr cleared
    }
  }
  puts "channel $name: cleared $cleared row pieces"
}
fill_tap_gaps TAPCELL_ASAP7_75t_R 25

# Keep logic out of the channels with soft blockages, which the placer honours
# and the legalizer does not, so that port buffers, repeaters and clock
# buffers can still stand there
set north_box [list $ahb_width $slice_top $width $height]
lappend channels south_strip [list 0 0 $width $south_height] north_strip $north_box
foreach {name box} $channels {
  create_blockage -region $box -soft
}

# Fence the AHB logic into the corner at the west end of the north strip, and
# the rest of the top's logic into the spine
proc fence {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "$name: [llength $insts] cells fenced"
}

set ahb_box [list 0 $slice_top $ahb_width $height]
set spine_box [list $spine_left $slice_bottom $spine_right $slice_top]
fence ahb_corner $ahb_box $ahb_cells
set spine_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$inst isPlaced] && ![dict exists $ahb_members $inst]} {
    lappend spine_cells $inst
  }
}
fence spine $spine_box $spine_cells

# Report the regions' starting utilization: cells at their scan area, taps
# and macros over the regions' area
set region_taps 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  foreach box [list $ahb_box $spine_box] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set region_taps [expr {$region_taps + $tap_area}]
    }
  }
}
set region_area [expr {$spine_width * $slice_height + $ahb_width * $north_height}]
puts [format "regions: %.0f um2 of cells, %.0f um2 of taps and %.0f um2 of macros in %.0f um2, %.1f%%" \
  $cell_area $region_taps $counter_area $region_area \
  [expr {100 * ($cell_area + $region_taps + $counter_area) / $region_area}]]

# Put each south port under the slice pin that it feeds
set south 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    if {[lsearch -exact $slices [$term getInst]] >= 0} {
      set pin_box [$term getBBox]
      if {[$pin_box yMin] == [ord::microns_to_dbu $slice_bottom]} {
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        place_pin -pin_name [$port getName] -layer M5 \
          -location [list [ord::dbu_to_microns $x] 0] -force_to_die_boundary
        incr south
        break
      }
    }
  }
}
puts "south edge: $south ports under their slice pins"

# Spread the occupancy pins over the spine, M5 and M7 in turn, with clk in the middle
set spine_middle [expr {($spine_left + $spine_right) / 2}]
place_pin_row {clk} M5 north $spine_middle 0
set m5_bits {}
set m7_bits {}
for {set bit 0} {$bit < 512} {incr bit} {
  if {$bit % 7 < 4} {
    lappend m5_bits "occ_data\[$bit\]"
  } else {
    lappend m7_bits "occ_data\[$bit\]"
  }
}
foreach bits [list $m5_bits $m7_bits] layer {M5 M7} pitch [list $occupancy_pitch_m5 $occupancy_pitch_m7] {
  set half [expr {[llength $bits] / 2}]
  set start [expr {$spine_middle - $clock_gap / 2 - $half * $pitch}]
  place_pin_row [lrange $bits 0 [expr {$half - 1}]] $layer north $start $pitch
  place_pin_row [lrange $bits $half end] $layer north [expr {$spine_middle + $clock_gap / 2}] $pitch
}

# Stack the west ports from the north corner down, AHB first, then clocks,
# resets and the hclk chain
set west_ports [concat ahb_hsel ahb_hwrite ahb_hready [bus_bits ahb_htrans 2] \
  [bus_bits ahb_hsize 3] [bus_bits ahb_haddr 16] [bus_bits ahb_hwdata 32] \
  ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 32] \
  hclk ahb_hresetn rst_n scan_en {scan_in[19]} {scan_out[19]}]
place_pin_row $west_ports M4 west [expr {$height - 1.0}] -0.096

# Put the clk chains' ports at the south end of the west edge, beside the
# south strip. The chains start and end at the spine's south end, and from the
# north corner their last flops missed the decisions' 450 ps output budget by
# up to 61 ps.
place_pin_row [concat [bus_bits scan_in 3 16] [bus_bits scan_out 3 16]] M4 west 1.0 0.192

# Describe the regions for the reports
write_regions $results/floorplan.regions.json [list 0 0 $width $height] \
  [list ahb_corner $ahb_box spine $spine_box] $channels \
  [list occupancy [list $spine_left $slice_top $spine_right $height]]

# Swap the flops for scan flops
source $flow_dir/scan/swap.tcl

report_design_area
save_stage floorplan
