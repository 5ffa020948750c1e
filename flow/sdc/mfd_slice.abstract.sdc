# Slice constraints for its timing views

# Define the clock alone
# The top applies its own margins, derates, drivers and modes, and
# write_timing_model would otherwise count them into every arc.
create_clock -name clk -period 8.474 [get_ports clk]
