# Slice constraints for placement and repair

# These are the functional constraints with scan_en and test_mode left free, so
# that repair sees the scan enable's net and the shift paths, which the
# signed-off modes hold by case analysis.
set sdc_dir [file dirname [file normalize [info script]]]

# Main clock
create_clock -name clk -period 8.474 [get_ports clk]
source $sdc_dir/margins.tcl

set scan_port_max 5.0
source $sdc_dir/mfd_slice.budgets.tcl
