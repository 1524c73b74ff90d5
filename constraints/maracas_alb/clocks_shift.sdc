# Core and AHB clocks, scan shift mode
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
set ahb_period 10000
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en high so that only shift paths reach the flops.
set_case_analysis 1 [get_ports scan_en]
