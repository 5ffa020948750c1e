# Timing arcs of a level with its own derates

# Read a setting from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
    return $default
}

set level [setting VIEW_LEVEL]
set corner [setting VIEW_CORNER]
set work [setting VIEW_WORK]
set data_slews [setting VIEW_DATA_SLEWS {0.0 0.1 0.2 0.4 0.8}]
set clock_slews [setting VIEW_CLOCK_SLEWS {0.0 0.1 0.2 0.4}]
set ignore_latency [setting VIEW_IGNORE_LATENCY none]
file mkdir $work
set records [open $work/arcs.tsv.part w]
proc record {args} { puts $::records [join $args \t] }

# Stop on any problem while reading
proc read_step {what body} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $body} message]
    set text [sta::redirect_string_end]
    set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {$status} { lappend problems $message }
    if {[llength $problems]} {
        puts "FAIL $what: [lindex $problems 0]"
        exit 1
    }
}

# Read the cells, netlists and parasitics
foreach file [setting VIEW_LIBERTY] { read_step "Liberty $file" [list read_liberty $file] }
foreach file [setting VIEW_NETLISTS] { read_step "netlist $file" [list read_verilog $file] }
read_step "link of $level" [list link_design $level]
foreach entry [setting VIEW_SPEFS] {
    lassign $entry file instance
    set divider /
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match *D_NET* $line]} break
    }
    close $channel
    sta::set_path_divider $divider
    if {$instance eq ""} {
        read_step "parasitics $file" [list read_spef $file]
    } else {
        read_step "parasitics $file under $instance" [list read_spef -path $instance $file]
    }
    sta::set_path_divider /
}
puts "== $level $corner: read [llength [sta::network_leaf_instances]] leaf instances"

# Define the clocks alone
read_step "clocks [setting VIEW_CLOCK_SDC]" [list source [setting VIEW_CLOCK_SDC]]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni {test_mode scan_en}} { lappend data_inputs $name }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]

# Hold the test controls as the level's modes do
# test_mode and scan_en are both 0 in the functional and memory-test modes
# and both 1 in scan shift.
proc hold_test_controls {mode} {
    set_case_analysis $mode [get_ports {test_mode scan_en}]
}

# Write the nominal models
# write_timing_model sets the derates aside, so these hold the level's
# nominal delays; their ports, capacitances and load axes are kept.
foreach mode {0 1} {
    hold_test_controls $mode
    write_timing_model -library_name ${level}_$corner -cell_name $level $work/nominal_test_mode_$mode.lib
    puts "== $level $corner: nominal model with test_mode $mode"
}

# Launch each input and edge from a clock of its own
# Each launch clock has the period of one capture clock and is timed against
# it alone, in a path group of its own, so one search gives every input's
# worst path. The margin of a check is taken from the path's parts, as the
# model does, so the launch and capture edges drop out.
set capture_clocks [lmap clock [all_clocks] { get_name $clock }]
set launch_groups {}
foreach clock $capture_clocks {
    set period [get_property [get_clocks $clock] period]
    set members [list $clock]
    foreach pin $data_inputs index [lsearch -all $data_inputs *] {
        foreach rf {rise fall} {
            set launch view_in_${index}_${rf}_$clock
            create_clock -name $launch -period $period
            set_input_delay 0.0 -clock $launch -$rf -add_delay [get_ports $pin]
            group_path -name $launch -from [get_clocks $launch]
            set launched($launch) [list $pin $rf $clock]
            lappend members $launch
        }
    }
    lappend launch_groups -group $members
}
if {[llength $capture_clocks] > 1} { set_clock_groups -asynchronous {*}$launch_groups }

# Give each output, edge and launch clock a path group
foreach clock $capture_clocks {
    set_output_delay 0.0 -clock $clock -add_delay [get_ports $outputs]
    foreach pin $outputs index [lsearch -all $outputs *] {
        foreach rf {rise fall} {
            group_path -name view_out_${index}_${rf}_$clock -from [get_clocks $clock] -${rf}_to [get_ports $pin]
        }
    }
}

# Bound the paths that the top's constraints time without clock latency
# Each entry is PIN:CLOCK or PIN:CLOCK:STATE, the state of the test controls
# (0 or 1) where it holds. The bound, set_max_delay -ignore_clock_latency
# over 100 ns, makes the search rank those paths as the top does, and their
# margins and arrivals are then read from the slack.
set latency_bound 100.0
proc latency_free_pairs {mode} {
    set pairs {}
    if {$::ignore_latency eq "none"} { return $pairs }
    foreach entry $::ignore_latency {
        set fields [split $entry :]
        lassign $fields pin clock state
        if {[llength $fields] ni {2 3} || ($state ne "" && $state ni {0 1})} { error "VIEW_IGNORE_LATENCY entry $entry is not PIN:CLOCK or PIN:CLOCK:STATE" }
        if {$state ne "" && $state != $mode} continue
        set ports [get_ports -quiet $pin]
        if {![llength $ports]} { error "VIEW_IGNORE_LATENCY entry $entry names no port" }
        foreach port $ports {
            foreach name $::capture_clocks {
                if {[string match $clock $name]} { lappend pairs [list [get_full_name $port] $name] }
            }
        }
    }
    return $pairs
}
proc bound_latency_free {mode action} {
    foreach pair [latency_free_pairs $mode] {
        lassign $pair pin clock
        if {$pin in $::outputs} {
            set from [get_clocks $clock]
            set to [get_ports $pin]
        } else {
            set from [get_ports $pin]
            set to [get_clocks $clock]
        }
        if {$action eq "set"} {
            set_max_delay $::latency_bound -ignore_clock_latency -from $from -to $to
        } else {
            unset_path_exceptions -from $from -to $to
        }
    }
}

# Measure every input's check margins and every output's arrivals
proc measure {mode data_slew clock_slew tag} {
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set launch [get_name [get_property $end startpoint_clock]]
            set bounded [expr {$side eq "max" && [$end is_path_delay]}]
            if {[info exists ::launched($launch)]} {
                if {![$end is_check] && !$bounded} continue
                lassign $::launched($launch) pin rf clock
                if {$bounded} {
                    set margin [expr {$::latency_bound * 1e-9 - [$end slack]}]
                } else {
                    set start [[lindex [get_property $end points] 0] arrival]
                    set data [expr {[$end data_arrival_time] - $start}]
                    set latency [$end target_clk_delay]
                    set margin [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
                }
                record ${tag}check $mode $pin [expr {$side eq "max" ? "setup" : "hold"}] $clock $rf $data_slew $clock_slew \
                    [format %.5f [expr {$margin * 1e9}]]
            } elseif {$launch in $::capture_clocks && ([$end is_output_delay] || $bounded)} {
                # Every register launches on the rising edge at 0
                set pin [get_full_name [$end pin]]
                set rf [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
                set arrival [expr {$bounded ? $::latency_bound * 1e-9 - [$end slack] : [$end data_arrival_time]}]
                record ${tag}output $mode $pin $launch $rf [expr {$side eq "max" ? "late" : "early"}] $clock_slew \
                    [format %.5f [expr {$arrival * 1e9}]]
            }
        }
    }
}

# Set the slews at the inputs
proc set_slews {data_slew clock_slew} {
    set_input_transition $data_slew [get_ports $::data_inputs]
    set_input_transition $clock_slew [get_ports $::clock_ports]
}

# Measure the nominal arcs for comparison with the models
foreach mode {0 1} {
    hold_test_controls $mode
    set_slews 0.0 0.0
    measure $mode 0.0 0.0 nominal_
    puts "== $level $corner: nominal arcs with test_mode $mode"
}

# Record the slew at each output port
# The model's transition tables give the slew at the output's driver, which
# the level's wire to the pin degrades.
foreach pin $outputs {
    foreach rf {rise fall} {
        record slew $pin $rf [format %.5f [get_property [get_ports $pin] slew_max_$rf]] \
            [format %.5f [get_property [get_ports $pin] slew_min_$rf]]
    }
}

# Apply the level's derates
# The sign-off margins also set clock uncertainty, which a model must not hold.
read_step "margins" [list source [setting VIEW_MARGINS]]
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

# Sweep the data slew at the least clock slew, then the clock slew
# The tables combine the two sweeps, since the data and clock paths share no
# cell near the pins.
set start [clock seconds]
foreach mode {0 1} {
    hold_test_controls $mode
    bound_latency_free $mode set
    set first_clock [lindex $clock_slews 0]
    foreach data_slew $data_slews {
        set_slews $data_slew $first_clock
        measure $mode $data_slew $first_clock ""
    }
    set first_data [lindex $data_slews 0]
    foreach clock_slew $clock_slews {
        set_slews $first_data $clock_slew
        if {$clock_slew != $first_clock} { measure $mode $first_data $clock_slew "" }
    }
    bound_latency_free $mode unset
    puts "== $level $corner: derated arcs with test_mode $mode ([expr {[clock seconds] - $start}] s)"
}

record end
close $records
file rename -force $work/arcs.tsv.part $work/arcs.tsv
puts "== $level $corner: wrote [file tail $work]/arcs.tsv after [expr {[clock seconds] - $start}] s of sweeps"
