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

# Slack targets of the routed slice. Hold is kept 18 ps clear at the fast
# corner, because the slice's hold reads 4 to 6 ps worse in flat timing at the
# top, and sign-off's extraction reads about 1 ps worse than this one.
set setup_target 10.0
set hold_target 18.0

# Repair and reroute only where the extracted timing or slew misses its target,
# in up to three rounds, since each reroute moves the wires of the paths next
# to the repair
proc routed_misses {setup_slack hold_slack} {
  return [expr {$setup_slack < $::setup_target || $hold_slack < $::hold_target \
                || [sta::max_slew_violation_count] > 0}]
}
puts "routed: [sta::max_slew_violation_count] pins over their slew limit"
for {set round 1} {$round <= 3 && [routed_misses $setup_slack $hold_slack]} {incr round} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_target
  repair_timing -hold -hold_margin $hold_target
  detailed_placement
  global_route -end_incremental
  detailed_route -verbose 1
  fill_rows
  extract_corners {slow fast}
  set setup_slack [worst_slack -max -corner slow]
  set hold_slack [worst_slack -min -corner fast]
  puts [format "round %d: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %d slew misses" \
    $round $setup_slack $hold_slack [sta::max_slew_violation_count]]
}

# Route the clock leaf nets with wiring loops again: the router leaves a few
# on M1, which it does not count, and the route check fails them. A second
# routing can close a loop again, so repeat while any is left.
for {set pass 1} {$pass <= 3 && [mend_wiring_loops] > 0} {incr pass} {
}

# Mend the markers that the router left, where wiring alone can
if {[router_markers $results/eco.drc.rpt] > 0} {
  mend_router_markers
}
set violations [router_markers $results/eco.drc.rpt]

write_stage_summary eco [list router_violations $violations \
  setup_wns_ps [format %.1f [worst_slack -max -corner slow]] \
  hold_wns_ps [format %.1f [worst_slack -min -corner fast]]]
save_stage eco
