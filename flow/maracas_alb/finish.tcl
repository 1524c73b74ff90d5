# Top final database, netlist and timing

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
load_clocked_stage eco

# Count the router's markers, wiring faults and antennas afresh
detailed_route -check_only -output_drc $results/final.drc.rpt
set violations [detailed_route_num_drvs]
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
