# Port-disable ECO of one level, sourced by the level's script

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/eco_patch.tcl
set started [clock seconds]
proc step {name} {
  puts [format "ECO step %s at %d s" $name [expr {[clock seconds] - $::started}]]
  report_moved $name
}

# Name the start cells that a step has moved, to find where the router moves them
proc report_moved {name} {
  if {![info exists ::start_cells]} {
    return
  }
  set moved [eco_moved_cells $::start_cells]
  puts "ECO: [llength $moved] start cells moved after $name: [lrange $moved 0 19]"
}

# Open release 1.2's final database
eco_load_release $::env(ECO_RELEASE_DB)
set halo_rows [eco_take_rows halo_row_*]
set_routing_layers -signal $eco_signal_layers -clock $eco_clock_layers
set block [ord::get_db_block]
set start_cells [eco_snapshot]
set dead_before {}
foreach inst [eco_dead_cells] {
  lappend dead_before [$inst getName]
}
puts "ECO: [dict size $start_cells] cells in the release, [llength $dead_before] of them driving nothing"

# Route what the ECO touched, mend what the router leaves, as the release's flow
# does, and fill the rows. Where markers stay, the wires of the nets that they
# name are taken off too and routed again, up to three times, since the new
# cells crowd areas that the release had filled.
proc eco_route {} {
  global results eco_top_layer
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    detailed_route -output_drc $results/final.drc.rpt -bottom_routing_layer M2 \
      -top_routing_layer $eco_top_layer -verbose 1
    if {[router_markers $results/final.drc.rpt] > 0} {
      mend_router_markers
    }
    set markers [router_markers $results/final.drc.rpt]
    puts "ECO route $attempt: $markers markers"
    if {$markers == 0 || $attempt == 4} {
      break
    }
    set report [open $results/final.drc.rpt]
    set names {}
    foreach line [split [read $report] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            lappend names $name
          }
        }
      }
    }
    close $report
    set names [lsort -unique $names]
    puts "ECO route $attempt: wires of [eco_destroy_wires $names] nets at the markers taken off"
  }
  fill_rows
  return $markers
}

# Take out the fill and follow every change from here in the global route
remove_fillers
global_route -start_incremental

# Read the edits that the cone comparison wrote
source $::env(ECO_EDITS)
set eco_touched [dict create]
step edits

# Create the new nets, cells and registers
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  odb::dbInst_create $block $master $name
  lappend new_cells $name
}
set eco_new_flop_names [dict create]
set eco_clock_cells {}
set flops_by_root [dict create]
set new_gates {}
foreach register $eco_registers {
  lassign $register name master_name clock output output_pin
  # Escape the brackets as the database does in the release's names. Unescaped,
  # the DEF and the netlist name the new flops differently, and 279 nets of the
  # fourth slice ECO went without parasitics at sign-off.
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {[lindex $output 0] eq "new"} {
    eco_connect $name $output_pin [eco_net $output]
  }
  dict set eco_new_flop_names $name 1
  if {[string match ICG* $master_name]} {
    lappend new_gates [list $inst $clock]
  } else {
    dict lappend flops_by_root $clock $inst
  }
  lappend new_cells $name
}

# Wire the new logic to the database's nets
foreach connection $eco_connections {
  lassign $connection name pin reference
  eco_connect $name $pin [eco_net $reference]
}

# Move the changed registers and outputs onto their new cones
foreach sink $eco_sinks {
  lassign $sink target reference
  set net [eco_net $reference]
  lassign $target kind name pin
  if {$kind eq "pin"} {
    eco_connect $name $pin $net
  } else {
    set port [$block findBTerm $name]
    dict set eco_touched [[$port getNet] getName] 1
    $port disconnect
    $port connect $net
  }
}
puts "ECO: [llength $eco_cells] cells and [llength $eco_registers] registers added, [llength $eco_sinks] endpoints moved"

# Take out the registers that the patch removes, closing their chains
foreach name $eco_removed {
  set flop [$block findInst $name]
  eco_unstitch $flop
  foreach term [$flop getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set eco_touched [[$term getNet] getName] 1
    }
  }
  odb::dbInst_destroy $flop
}

# Remove the old cells that fed only the replaced cones
set removed {}
while {1} {
  set dead {}
  foreach inst [eco_dead_cells] {
    if {[lsearch -exact $dead_before [$inst getName]] < 0} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        dict set eco_touched [[$term getNet] getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set removed [concat $eco_removed $removed]
puts "ECO: [llength $removed] cells removed"

# Buffer the new loads of the registers that the level names
set isolation_buffers {}
if {[info exists eco_isolated_registers]} {
  set isolation_buffers [eco_isolate_loads $eco_isolated_registers $new_cells $eco_isolation_buffer]
  puts "ECO: [llength $isolation_buffers] isolation buffers beside $eco_isolated_registers"
}
step netlist

# Place the new cells beside their neighbours, clock and stitch the new flops
set eco_flops_per_clock_buffer 12
eco_seed_places $new_cells
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
set models [eco_clock_new_gates $new_gates]
eco_stitch_new_flops [eco_clock_new_flops $flops_by_root $models]
set enable_buffers [eco_buffer_new_enables BUFx6f_ASAP7_75t_R 16]
eco_join_regions [concat $new_cells $eco_clock_cells $isolation_buffers]

# Place the new cells by timing among the locked start cells, from their first
# places, where the level allows it. Placing them at the mean of their
# neighbours alone left the slice's new P6 fallback path 420 ps short at the
# slow corner, and this 17 ps. The timing-driven placement buffers nets too,
# so every net's pins are compared.
set pins_before [eco_net_pins]
if {$eco_global_placement} {
  # The placer counts soft blockages as closed and needs rows outside the fences
  # for the buffers of its timing estimate, so the channels' blockages are lifted
  # for this step alone, as at the release's placement.
  set channel_boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channel_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
    odb::dbBlockage_destroy $blockage
  }
  set locked [eco_lock $start_cells]
  foreach name [concat $isolation_buffers $enable_buffers] {
    set buffer [$block findInst $name]
    $buffer setPlacementStatus LOCKED
    lappend locked $buffer
  }
  global_placement -skip_initial_place -incremental {*}$eco_placement_options -density 0.9
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach box $channel_boxes {
    create_blockage -region $box -soft
  }
}
eco_legalize $start_cells
dict for {name pins} [eco_net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set eco_touched $name 1
  }
}
global_connect
step placement

# Hold the start cells in place from here to the end. The router's repairs
# moved 14 of them by a few sites in the second slice ECO, and the ECO must
# leave every start cell where the release placed it.
set held [eco_lock $start_cells]
puts "ECO: [llength $held] start cells held in place for the route and repairs"

# Route the touched nets again
set destroyed [eco_destroy_wires [dict keys $eco_touched]]
global_route -end_incremental
puts "ECO: wires of $destroyed touched nets taken off"
set markers [eco_route]
step route
if {$markers > 0} {
  save_stage final
  error "ECO: $markers router markers are left, see $results/final.drc.rpt"
}

# Repair on the extracted wires with new cells alone, start cells untouched
eco_extract
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "ECO routed: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %d slew misses" \
  $setup_slack $hold_slack [sta::max_slew_violation_count]]
set setup_target 10.0
set hold_target 18.0
set electrical_misses [eco_repairable_misses]

# Repair to the targets, but route another round only while the routed slack
# is under half of them. Every round reroutes nets near the patch, and the
# slice's routed setup has swung by up to 46 ps from one round to the next
# against the repair's estimate.
for {set round 1} {$round <= 6 && ($setup_slack < $setup_target / 2 || $hold_slack < $hold_target / 2 \
    || $electrical_misses > 0)} {incr round} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set enable_nets [eco_scan_enable_nets]
  foreach name $enable_nets {
    [$block findNet $name] setDoNotTouch 1
  }
  puts "ECO: [llength $enable_nets] scan-enable nets held from the repairs"
  set pins_before [eco_net_pins]
  remove_fillers
  global_route -start_incremental
  # Buffer the start cells' new loads once the slews are repaired: on the top's
  # unrepaired first route, every path through the patch missed, and 497 nets
  # took a buffer that most did not need
  puts [format "ECO repair %d: setup WNS %.1f ps (slow) before the repairs" $round [worst_slack -max -corner slow]]
  # Repair slews and loads only where the extracted wires miss their limits on
  # nets that the repair may change. With none missed, the slew repair still
  # buffered nets within its margin on its own estimate: on release 1.2's top,
  # the third round's six buffers took setup from -6.6 to -53.1 ps on an
  # occupancy path through the patch, and in run I, rounds run for one held
  # enable net cost up to 77 ps each.
  if {$electrical_misses > 0} {
    repair_design -slew_margin 10 -cap_margin 10
    puts [format "ECO repair %d: setup WNS %.1f ps (slow) after the slew repair" $round [worst_slack -max -corner slow]]
  } else {
    puts "ECO repair $round: no slew or load miss on the extracted wires, no slew repair"
  }
  eco_isolate_slow_loads $start_cells $new_cells BUFx2_ASAP7_75t_R $setup_target 100.0
  repair_timing -setup -setup_margin $setup_target
  # Repair hold only where it misses: at one endpoint that it could not mend,
  # the repair strung 1,002 buffers
  if {$hold_slack < $hold_target} {
    repair_timing -hold -hold_margin $hold_target -max_buffer_percent 1
  }
  report_moved "repair $round"
  # Logic that the repairs rebuilt joins the nearest placement region, as at
  # the release's top. Buffers and inverters stay where the repairs put them,
  # since the channels' rows hold the ports' buffers: joined to the spine, an
  # input's repair buffer made a 240 um detour in the first top ECO.
  set repair_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [$inst getGroup] eq "NULL"
        && ![regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]} {
      lappend repair_cells [$inst getName]
    }
  }
  eco_join_regions $repair_cells
  eco_legalize $start_cells
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach name $enable_nets {
    [$block findNet $name] setDoNotTouch 0
  }
  set pins_after [eco_net_pins]
  set repaired {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend repaired $name
      dict set eco_touched $name 1
    }
  }
  eco_destroy_wires $repaired
  global_route -end_incremental
  eco_route
  report_moved "route of repair $round"
  eco_extract
  set setup_slack [worst_slack -max -corner slow]
  set hold_slack [worst_slack -min -corner fast]
  set electrical_misses [eco_repairable_misses]
  puts [format "ECO repair %d: %d nets changed, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %d slew misses" \
    $round [llength $repaired] $setup_slack $hold_slack [sta::max_slew_violation_count]]
}

# Cut the wires that the last round's timing repair left over the slew limit.
# The fourteenth slice ECO's third round ended with 4 pins over the limit on
# the repair's own buffers, up to 0.453 ns at sign-off, and a slew repair
# alone, on its estimate of the routed wires, left 5.
if {[sta::max_slew_violation_count] > 0} {
  set pins_before [eco_net_pins]
  set slow_nets [eco_slew_violator_nets]
  remove_fillers
  global_route -start_incremental
  eco_split_slow_wires $slow_nets slew_split
  eco_legalize $start_cells
  set repaired {}
  dict for {name pins} [eco_net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend repaired $name
      dict set eco_touched $name 1
    }
  }
  eco_destroy_wires $repaired
  global_route -end_incremental
  eco_route
  eco_extract
  puts [format "ECO slew split: %d nets changed, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %d slew misses" \
    [llength $repaired] [worst_slack -max -corner slow] [worst_slack -min -corner fast] [sta::max_slew_violation_count]]
}
step repair

# Cut the scan-enable nets that the route left slow, judged with the enable's
# case analysis lifted
set enable_nets [eco_scan_enable_nets]
set slow_enables [eco_slow_enable_nets $enable_nets 300.0]
if {[llength $slow_enables] > 0} {
  set pins_before [eco_net_pins]
  remove_fillers
  global_route -start_incremental
  eco_split_slow_wires $slow_enables enable_split
  eco_legalize $start_cells
  set repaired {}
  dict for {name pins} [eco_net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend repaired $name
      dict set eco_touched $name 1
    }
  }
  eco_destroy_wires $repaired
  global_route -end_incremental
  eco_route
  eco_extract
  puts [format "ECO enable split: %d nets changed, %d enable nets still slow, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [llength $repaired] [llength [eco_slow_enable_nets [eco_scan_enable_nets] 300.0]] \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
step enables

# Mend what the router left, as the release's flow does
mend_wiring_loops
if {[router_markers $results/final.drc.rpt] > 0} {
  mend_router_markers
}
set violations [router_markers $results/final.drc.rpt]
set wiring_faults [check_routed_wiring]
set antennas [check_antennas -report_file $results/final.antenna.rpt]
global_connect
step finish

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
foreach inst $held {
  $inst setPlacementStatus PLACED
}
eco_restore_rows $halo_rows
save_stage final
file copy -force $results/final.def $results/../final.def
write_verilog $results/../final.v
set list [open $results/removed_cells.txt w]
puts $list [join [lsort $removed] "\n"]
close $list

# Count the change against the release
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set spacer [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  if {![dict exists $start_cells $name]} {
    if {!$spacer} {
      incr added
    }
    continue
  }
  lassign [dict get $start_cells $name] place master
  if {$spacer || [string match DECAP* $master] || [string match FILLER* $master]} {
    continue
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$place ne [$inst getLocation]} {
    incr moved
  }
}
set isolation_left 0
foreach name $isolation_buffers {
  if {[$block findInst $name] ne "NULL"} {
    incr isolation_left
  }
}
puts "ECO: $isolation_left of [llength $isolation_buffers] isolation buffers left after repair"
set fill_removed 0
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL" && [string match FILLER* $name]} {
    incr fill_removed
  }
}

# Time on extracted wires at both corners
eco_extract
report_stage_timing final
write_stage_summary final [list cells_added $added cells_removed [llength $removed] \
  cells_resized $resized cells_moved $moved fill_replaced $fill_removed \
  nets_touched [dict size $eco_touched] router_violations $violations wiring_faults $wiring_faults \
  antenna_violations $antennas setup_wns_ps [format %.1f [worst_slack -max -corner slow]] \
  setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]] \
  hold_wns_ps [format %.1f [worst_slack -min -corner fast]] seconds [expr {[clock seconds] - $started}]]
