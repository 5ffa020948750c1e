# Slice constraints, scan shift
set sdc_dir [file dirname [file normalize [info script]]]

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
source $sdc_dir/margins.tcl

# Hold the slice in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set scan_port_max 13.0
source $sdc_dir/mfd_slice.budgets.tcl
