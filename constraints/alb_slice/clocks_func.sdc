# Core clock, functional mode
create_clock -name clk -period 900.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low so that only functional paths are timed.
set_case_analysis 0 [get_ports scan_en]

# Hold the chain inputs too, since the chains carry no data in this mode.
set_case_analysis 0 [get_ports scan_in*]
