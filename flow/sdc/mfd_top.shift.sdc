# Top constraints, scan shift
set sdc_dir [file dirname [file normalize [info script]]]

# Shift clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
source $sdc_dir/margins.tcl
set crossing_bound 40.0
source $sdc_dir/mfd_top.crossings.tcl

# Hold the design in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set test_input_max 10.0
set scan_port_max 10.0
source $sdc_dir/mfd_top.ports.tcl
