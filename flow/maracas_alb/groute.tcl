# Top global route and repair

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/place.tcl
source $flow_dir/common/route.tcl
load_clocked_stage cts
set_routing_layers -signal M2-M7 -clock M4-M7

# Route on the gcell grid and judge the congestion
global_route -congestion_report_file $results/groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing groute_before_repair

# Repair on the routed wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $results/groute.congestion.rpt

# Check antennas on the global routes
repair_antennas
check_antennas -report_file $results/groute.antenna.rpt

# Fill the rows before detailed routing, so that the router sees the decap cells
fill_rows

estimate_parasitics -global_routing
report_placement groute

# Repair hold in scan shift, whose chain inputs reach their first flops
# directly. The shift constraints replace the functional ones for this repair
# alone, and the stages after this one read the functional constraints again.
remove_fillers
global_route -start_incremental
read_sdc -mode shift [file rootname $::env(SDC_FUNC)]_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "shift: hold WNS %.1f ps (slow), %.1f ps (fast)" \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $results/groute.congestion.rpt
fill_rows
estimate_parasitics -global_routing
puts [format "shift: hold WNS %.1f ps (slow), %.1f ps (fast) after repair" \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
save_stage groute
