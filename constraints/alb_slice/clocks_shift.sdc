# Core clock, scan shift mode
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high so that only shift paths reach the flops.
set_case_analysis 1 [get_ports scan_en]
