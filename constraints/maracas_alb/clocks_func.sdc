# Core and AHB clocks, functional mode
set core_period 900.9
create_clock -name clk -period $core_period [get_ports clk]
set ahb_period 2500
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low so that only functional paths are timed.
set_case_analysis 0 [get_ports scan_en]

# Hold the chain inputs too, since the chains carry no data in this mode.
set_case_analysis 0 [get_ports scan_in*]
