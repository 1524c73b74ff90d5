# Clock crossings and the asynchronous core reset

# The register port crosses by request and acknowledge toggles through alb_sync,
# with payloads held until the other side answers. The receiver acts on a payload
# two of its own edges after the toggle, so bound each direction by one period of
# the receiving clock.
set_max_delay $ahb_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Bound the AHB-to-core direction by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Skip hold from core to AHB, since the clocks are unrelated.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Skip hold from AHB to core, since the clocks are unrelated.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n asserts and releases asynchronously into the two-flop reset synchronizer.
# Bound it by one core period so that a release reaches the first stage within a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Skip hold on rst_n, since a release that misses an edge is taken one cycle later.
set_false_path -hold -from [get_ports rst_n]
