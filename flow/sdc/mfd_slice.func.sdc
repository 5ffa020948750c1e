# Slice constraints, functional mode
set sdc_dir [file dirname [file normalize [info script]]]

# Main clock
create_clock -name clk -period 8.474 [get_ports clk]
source $sdc_dir/margins.tcl

# Hold test inputs at their mission values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set scan_port_max 5.0
source $sdc_dir/mfd_slice.budgets.tcl
