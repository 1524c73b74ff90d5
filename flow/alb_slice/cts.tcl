# Slice clock tree and repair

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/place.tcl
load_stage place
set_routing_layers -signal M2-M6 -clock M4-M6

# Estimate clock wires on M5, where the tree is routed, not at the platform's
# mean of 51 ohm/um, which would build a deeper tree than the wires need.
set_wire_rc -clock -layer M5

# Take the memories off clk so that they join the register tree afterwards
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set memory_pins [detach_macro_clock_pins $clock_net {fakeram_256x128 fakeregfile_128x64}]

# Build the register tree with a skew bound, or the builder spends skew on timing
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 30 -max_slew 60

# Hang the memories on the nearest register leaf
attach_to_register_tree $memory_pins BUFx12f_ASAP7_75t_R
detailed_placement

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner slow -digits 1
report_clock_skew -corner slow -digits 1

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
repair_chain_heads clk 5
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

file delete $results/cts.clock.rpt
report_clock_tree slow $results/cts.clock.rpt
report_clock_tree fast $results/cts.clock.rpt
report_placement cts
save_stage cts
