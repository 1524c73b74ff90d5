# Slice ECO on the routed database

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/route.tcl
load_clocked_stage route
set_routing_layers -signal M2-M6 -clock M4-M6

# Time the routed design on extracted wires
extract_corners {slow fast}
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "routed: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $setup_slack $hold_slack]

# Repair and reroute only where the extracted timing fails, in up to three
# rounds, since each reroute moves the wires of the paths next to the repair
for {set round 1} {$round <= 3 && ($setup_slack < 0 || $hold_slack < 0)} {incr round} {
  repair_routed 5
  extract_corners {slow fast}
  set setup_slack [worst_slack -max -corner slow]
  set hold_slack [worst_slack -min -corner fast]
  puts [format "round %d: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $round $setup_slack $hold_slack]
}

# Mend the markers that the router left, where wiring alone can
if {[router_markers $results/eco.drc.rpt] > 0} {
  finish_route
}
set violations [router_markers $results/eco.drc.rpt]

write_stage_summary eco [list router_violations $violations \
  setup_wns_ps [format %.1f [worst_slack -max -corner slow]] \
  hold_wns_ps [format %.1f [worst_slack -min -corner fast]]]
save_stage eco
