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

# Repair and reroute only where the extracted timing or slew fails, in up to
# three rounds, since each reroute moves the wires of the paths next to the repair
proc routed_misses {setup_slack hold_slack} {
  return [expr {$setup_slack < 0 || $hold_slack < 0 || [sta::max_slew_violation_count] > 0}]
}
puts "routed: [sta::max_slew_violation_count] pins over their slew limit"
for {set round 1} {$round <= 3 && [routed_misses $setup_slack $hold_slack]} {incr round} {
  repair_routed 5
  extract_corners {slow fast}
  set setup_slack [worst_slack -max -corner slow]
  set hold_slack [worst_slack -min -corner fast]
  puts [format "round %d: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %d slew misses" \
    $round $setup_slack $hold_slack [sta::max_slew_violation_count]]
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
