# Top constraints for its timing views

# Define the clocks alone
# The chip applies its own margins, derates, drivers and modes, and
# write_timing_model would otherwise count them into every arc.
create_clock -name clk -period 8.474 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
