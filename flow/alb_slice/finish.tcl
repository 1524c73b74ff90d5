# Slice final database, netlist and timing

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
load_clocked_stage eco

# Count the router's markers, wiring faults and antennas afresh
detailed_route -check_only -output_drc $results/final.drc.rpt
set violations [detailed_route_num_drvs]
set wiring_faults [check_routed_wiring]
set antennas [check_antennas -report_file $results/final.antenna.rpt]

# Write the database, DEF and netlist for sign-off and the views, ahead of
# extraction, which drops the router's patches
save_stage final
file copy -force $results/final.def $results/../final.def
write_verilog $results/../final.v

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
