# Slice constraints with the budgets as built, memory test at speed
set handoff_dir [file dirname [file normalize [info script]]]
set sdc_dir [file join [file dirname $handoff_dir] sdc]

# Main clock
create_clock -name clk -period 8.474 [get_ports clk]
source $sdc_dir/margins.tcl

# Hold test inputs at their mission values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold every macro in its test mode
# The macros' BIST enables come from wrapper registers, and while they are high
# the macros take the collar's command bus instead of the functional pins.
set_case_analysis 1 [get_pins -hierarchical */?_BIST_EN]

set budget_mode mbist
source $handoff_dir/mfd_slice.built_ports.tcl
