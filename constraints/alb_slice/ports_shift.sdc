# Slice port budgets, scan shift mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# tester budget on every port
set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
