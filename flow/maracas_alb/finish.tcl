# Top final database, netlist and timing

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
load_clocked_stage eco

# Over the slices, give each M7 strap a twin of its own rail, with the same
# vias to the slice's M6 pins and to the M8 rows, in the gap beside it: VDD
# 0.672 um west of a VDD strap and VSS 0.678 um west of a VSS strap, which
# leaves 0.128 to 0.134 um to each neighbour. A slice's current climbs from
# its M6 rows into the M7 straps and runs along them to the M8 rows, so the
# twins halve the resistance of that part of its path. They go in after
# routing, where the top has no signal on M7 over the slices, so that they
# change nothing in the top's placement and routing, whose repair reacts to
# any change of the grid. pdngen keeps one stripe pattern a layer in a grid,
# and a grid over the slices cuts the core grid's straps there, so the twins
# are drawn here. They stop 0.5 um inside a slice's south and north edges,
# clear of the strips' signal wires, and the marker count below covers them.
set block [ord::get_db_block]
set inset [ord::microns_to_dbu 0.5]
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "alb_slice"} {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [expr {[$box yMin] + $inset}] [$box xMax] [expr {[$box yMax] - $inset}]]
  }
}
set tech [ord::get_db_tech]
set twins 0
foreach net {VDD VSS} shift {-0.672 -0.678} {
  set dx [ord::microns_to_dbu $shift]
  foreach swire [[$block findNet $net] getSWires] {
    # Find the straps whose twin lies over a slice, and their vias there
    set straps {}
    set vias [dict create]
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        foreach outline $outlines {
          lassign $outline left bottom right top
          if {[$box xMin] + $dx >= $left && [$box xMax] <= $right \
                && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend straps [list [$box xMin] [expr {max([$box yMin], $bottom)}] \
              [$box xMax] [expr {min([$box yMax], $top)}]]
          }
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] in {M6 M7}} {
        lassign [$box getViaXY] x y
        dict lappend vias $x [list $via $y [$box yMin] [$box yMax]]
      }
    }
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer M7] [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2 STRIPE
      incr twins
      dict for {x entries} $vias {
        if {$x <= $x1 || $x >= $x2} {
          continue
        }
        # Copy only the vias that lie wholly over the slice: an M8 row
        # across the slice's edge has its via half in the strip beside it,
        # where the top's signal wires run on M7
        foreach entry $entries {
          lassign $entry via y bottom top
          if {$bottom >= $y1 && $top <= $y2} {
            odb::dbSBox_create $swire $via [expr {$x + $dx}] $y STRIPE
          }
        }
      }
    }
  }
}
if {$twins == 0} {
  error "no M7 strap over a slice to double"
}
puts "$twins M7 straps doubled over the slices"

# Count the router's markers, wiring faults and antennas afresh, and stop on
# any marker that touches a supply net, such as a twin against a signal wire
detailed_route -check_only -output_drc $results/final.drc.rpt
set violations [detailed_route_num_drvs]
set report [open $results/final.drc.rpt]
set supply_markers [regexp -all -line {^\s*srcs:.*\mnet:(VDD|VSS)\M} [read $report]]
close $report
if {$supply_markers > 0} {
  error "$supply_markers router markers touch VDD or VSS, see $results/final.drc.rpt"
}
set wiring_faults [check_routed_wiring]
set antennas [check_antennas -report_file $results/final.antenna.rpt]

# Give back the south halo's row positions under the spine as empty rows,
# with no cell, rail or tap. The floorplan cleared the slices' south halo of
# rows, which left four row positions without any row, and the legality check
# of sign-off's placement stops on that gap with an index out of range.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set heights [lsort -integer [dict keys $rows_at]]
set empty_rows 0
for {set y [lindex $heights 0]} {$y <= [lindex $heights end]} {incr y $row_height} {
  if {[dict exists $rows_at $y]} {
    continue
  }
  set above $y
  while {![dict exists $rows_at $above]} {
    incr above $row_height
  }
  set flip [expr {(($above - $y) / $row_height) % 2}]
  foreach row [dict get $rows_at $above] {
    set orient [$row getOrient]
    if {$flip} {
      set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
    }
    set site [$row getSite]
    odb::dbRow_create $block halo_row_$empty_rows $site [[$row getBBox] xMin] $y $orient HORIZONTAL \
      [$row getSiteCount] [$site getWidth]
    incr empty_rows
  }
}
puts "final: $empty_rows empty rows where the floorplan left no row"

# Write the database, DEF and netlist for sign-off and the views, ahead of
# extraction, which drops the router's patches
save_stage final
file copy -force $results/final.def $results/../final.def
write_verilog $results/../final.v

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Time on extracted wires at both corners
extract_corners {slow fast}
report_stage_timing final
file delete $results/final.clock.rpt
report_clock_tree slow $results/final.clock.rpt
report_clock_tree fast $results/final.clock.rpt
write_stage_summary final [list router_violations $violations wiring_faults $wiring_faults \
  antenna_violations $antennas setup_wns_ps [format %.1f [worst_slack -max -corner slow]] \
  setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]] \
  hold_wns_ps [format %.1f [worst_slack -min -corner fast]]]
