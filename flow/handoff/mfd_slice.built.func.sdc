# Slice constraints with the budgets as built, functional mode
set handoff_dir [file dirname [file normalize [info script]]]
set sdc_dir [file join [file dirname $handoff_dir] sdc]

# Main clock
create_clock -name clk -period 8.474 [get_ports clk]
source $sdc_dir/margins.tcl

# Hold test inputs at their mission values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set budget_mode func
source $handoff_dir/mfd_slice.built_ports.tcl
