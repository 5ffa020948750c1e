# Slice constraints with the budgets as built, scan shift
set handoff_dir [file dirname [file normalize [info script]]]
set sdc_dir [file join [file dirname $handoff_dir] sdc]

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
source $sdc_dir/margins.tcl

# Hold the slice in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set budget_mode shift
source $handoff_dir/mfd_slice.built_ports.tcl
