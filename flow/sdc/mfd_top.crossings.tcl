# Crossings between clk and hclk

# Bound every path between the two clocks
# The clocks are asynchronous. Data crosses only through the replica write
# FIFO (Gray pointers) and handshake synchronisers, so each path must arrive
# within one period of the faster clock, whatever the clock latencies. Hold is
# meaningless between unrelated clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound the asynchronous resets
# Both resets are asserted asynchronously and released through a reset
# synchroniser of their domain, so only a bound on their spread is needed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
