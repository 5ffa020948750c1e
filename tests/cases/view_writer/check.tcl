# Written view of the test block in a small design

read_liberty $::env(VIEW)
read_verilog [file join [file dirname [info script]] blk_top.v]
link_design blk_top
create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_input_transition 0.5 [get_ports d]
set_input_transition 0.0 [get_ports clk]
set_load 0 [get_ports q]

# Compare one figure with its expected value
set failures 0
proc expect {what value expected} {
    set value [expr {$value * 1e9}]
    if {abs($value - $expected) > 0.001} {
        puts "FAIL $what: [format %.4f $value] ns, expected $expected ns"
        incr ::failures
    } else {
        puts "$what: [format %.4f $value] ns"
    }
}

# Check each arc in both test modes
# EARLY_RISE is the expected early rising clock-to-q arrival (1.9 ns as the
# case's arcs give it).
set early_rise [expr {[info exists ::env(EARLY_RISE)] ? $::env(EARLY_RISE) : 1.9}]
foreach {mode setup} {0 0.0 1 1.0} {
    set_case_analysis $mode [get_ports {test_mode scan_en}]
    set end [lindex [sta::find_timing_paths -rise_to [get_pins u_blk/d] -path_delay max] 0]
    expect "setup of d rising, test_mode $mode" [$end margin] $setup
    set end [lindex [sta::find_timing_paths -rise_to [get_pins u_blk/d] -path_delay min] 0]
    expect "hold of d rising, test_mode $mode" [$end margin] 0.45
    set end [lindex [sta::find_timing_paths -rise_to [get_ports q] -path_delay max] 0]
    expect "late clock to q rising, test_mode $mode" [$end data_arrival_time] 2.205
    set end [lindex [sta::find_timing_paths -rise_to [get_ports q] -path_delay min] 0]
    expect "early clock to q rising, test_mode $mode" [$end data_arrival_time] $early_rise
}
exit [expr {$failures > 0}]
