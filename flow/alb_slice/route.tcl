# Slice detailed route

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/route.tcl
load_clocked_stage groute
set_routing_layers -signal M2-M6 -clock M4-M6

# Route on the tracks along the global guides
detailed_route -output_drc $results/route.drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M6 -verbose 1
set violations [detailed_route_num_drvs]

# Check the wiring by metal alone
set wiring_faults [check_routed_wiring]

write_stage_summary route [list router_violations $violations wiring_faults $wiring_faults]
save_stage route
