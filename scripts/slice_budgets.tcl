# Slice port budgets as built

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Resolve a path from the repository root, and show it from there
proc from_root {path} {
    if {[file pathtype $path] eq "relative"} { return [file join $::root $path] }
    return $path
}
proc shown {path} {
    if {[string first $::root/ $path] == 0} { return [string range $path [string length $::root/] end] }
    return $path
}

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set step [setting BUDGET_STEP measure]
set work [from_root [setting BUDGET_WORK build/budgets]]
set measured [from_root [setting BUDGET_MEASURED $work/measure]]
set slice_dir [from_root [setting BUDGET_SLICE build/signoff/mfd_slice]]
set top_dir [from_root [setting BUDGET_TOP build/signoff/mfd_top_views]]
set slice_netlist $slice_dir/layout/final.v
set top_netlist $top_dir/layout/final.v
set budget_file [from_root [setting BUDGET_FILE flow/handoff/mfd_slice.built_budgets.tcl]]
set modes [setting BUDGET_MODES {func mbist shift}]
set corners [setting BUDGET_CORNERS {slow fast}]
set jobs [setting BUDGET_JOBS 4]
set instances {u_slice0 u_slice1 u_slice2 u_slice3}

# Name the corners of the cells, the parasitics and the SRAMs
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc liberty_files {corner} {
    set files [list [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::corner_name($corner).lib]
    foreach sram $::srams {
        lappend files [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$::sram_corner($corner).lib
    }
    return $files
}

# Name the constraints of each kind of session
# A flat session times the top's own SDC, a probe session the slice alone with
# its planned budgets, and a check session the slice alone with the budgets
# as built.
proc session_sdc {kind mode} {
    switch $kind {
        flat { return [from_root flow/sdc/mfd_top.$mode.sdc] }
        probe { return [from_root flow/sdc/mfd_slice.$mode.sdc] }
        check { return [from_root flow/handoff/mfd_slice.built.$mode.sdc] }
    }
}

# List every file that one session reads
proc session_files {kind mode corner} {
    set files [liberty_files $corner]
    lappend files $::slice_netlist $::slice_dir/parasitics/$::corner_name($corner).spef [session_sdc $kind $mode]
    if {$kind eq "flat"} { lappend files $::top_netlist $::top_dir/parasitics/$::corner_name($corner).spef }
    if {$kind eq "check"} { lappend files $::budget_file }
    return $files
}

proc session_folder {kind} { expr {$kind eq "check" ? "$::work/check" : "$::work/measure"} }

# Print a time in ns, from seconds
proc ns {seconds} { format %.9f [expr {$seconds * 1e9}] }

# Run one session in one mode and corner
if {[info exists ::env(BUDGET_SESSION)]} {
    lassign $::env(BUDGET_SESSION) kind mode corner
    set label "$kind $mode $corner"
    set start [clock seconds]
    set facts_file [session_folder $kind]/$mode.$corner.$kind.tsv
    set facts [open $facts_file.part w]
    set failures 0

    proc fact {args} { puts $::facts [join [lmap word $args { string map {\t { } \n { }} $word }] \t] }
    proc fail {text} {
        puts "FAIL $::label: $text"
        fact fail $text
        incr ::failures
    }
    proc stop {} {
        fact figure seconds [expr {[clock seconds] - $::start}]
        fact end
        close $::facts
        file rename -force $::facts_file.part $::facts_file
        puts "== $::label: [expr {[clock seconds] - $::start}] s, [expr {$::failures ? "FAIL" : "done"}]"
        exit [expr {$::failures > 0}]
    }

    # Run a reading step and treat any warning or error as an unparsed input
    proc read_step {what body} {
        sta::redirect_string_begin
        set status [catch {uplevel #0 $body} message]
        set text [sta::redirect_string_end]
        set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
        if {$status} { lappend problems $message }
        if {[llength $problems]} {
            fail "$what: [llength $problems] problems, first: [lindex $problems 0]"
            foreach line [lrange $problems 0 9] { puts "  $line" }
        }
        return [expr {!$status}]
    }

    foreach file [session_files $kind $mode $corner] {
        if {![file readable $file]} { fail "missing input [shown $file]" }
    }
    if {$failures} stop

    # Read the cells and netlists
    puts "== $label: reading netlists"
    foreach file [liberty_files $corner] { read_step "Liberty $file" [list read_liberty $file] }
    read_step "netlist [shown $slice_netlist]" [list read_verilog $slice_netlist]
    if {$kind eq "flat"} {
        read_step "netlist [shown $top_netlist]" [list read_verilog $top_netlist]
        set top mfd_top
    } else {
        set top mfd_slice
    }
    if {![read_step "link of $top" [list link_design $top]]} stop
    if {$kind eq "flat"} {
        foreach instance $instances {
            set cell [get_cells -quiet $instance]
            if {![llength $cell] || [get_property $cell ref_name] ne "mfd_slice" || ![get_property $cell is_hierarchical]} {
                fail "$instance is not a linked netlist of mfd_slice"
            }
        }
    }
    foreach instance [sta::network_leaf_instances] {
        if {[[$instance cell] liberty_cell] eq "NULL"} { fail "[get_full_name $instance] has no Liberty view" }
    }
    if {$failures} stop

    # Read the parasitics of each level
    # The slice's own parasitics go under every instance in a flat session.
    proc read_parasitics {} {
        set spef_corner $::corner_name($::corner)
        set files {}
        if {$::kind eq "flat"} {
            lappend files [list $::top_dir/parasitics/$spef_corner.spef]
            foreach instance $::instances { lappend files [list $::slice_dir/parasitics/$spef_corner.spef -path $instance] }
        } else {
            lappend files [list $::slice_dir/parasitics/$spef_corner.spef]
        }
        foreach entry $files {
            lassign $entry file
            set divider /
            set channel [open $file]
            while {[gets $channel line] >= 0} {
                if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
                if {[string match *D_NET* $line]} break
            }
            close $channel
            sta::set_path_divider $divider
            set what [expr {[llength $entry] > 1 ? "parasitics [shown $file] under [lindex $entry end]" : "parasitics [shown $file]"}]
            read_step $what [list read_spef {*}[lrange $entry 1 end] $file]
            sta::set_path_divider /
        }
    }
    puts "== $label: reading parasitics"
    read_parasitics

    # Constrain the mode as sign-off does
    # The budgets count from the mean clock arrival, which the SDC measures
    # once the tree is said to be built.
    puts "== $label: constraints of $mode"
    set ::clock_tree_built 1
    if {$kind eq "check"} {
        set ::slice_budget_corner $corner
        set ::slice_budget_file $budget_file
    }
    cd $root
    if {![read_step "constraints [shown [session_sdc $kind $mode]]" [list source [session_sdc $kind $mode]]]} stop
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # Read the parasitics again
    # A port load set after the parasitics is timed wrongly until they are read again.
    puts "== $label: reading parasitics after the port loads"
    read_parasitics

    # Allow no loaded net without parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "cannot read report_parasitic_annotation"
        stop
    }
    set loaded {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {[string match Found* $name]} break
        if {$name eq ""} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend loaded $name
            continue
        }
        set loads 0
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
        }
        $pins finish
        if {$loads} { lappend loaded $name }
    }
    fact figure unannotated [llength $loaded]
    if {[llength $loaded]} { fail "[llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]" }
    if {$partial} { fail "$partial nets partly without parasitics" }
    if {$failures} stop

    # Read back the uncertainty and the port delays as the timer holds them
    set sdc_file [session_folder $kind]/$mode.$corner.$kind.sdc
    write_sdc -no_timestamp -digits 9 $sdc_file
    set channel [open $sdc_file]
    set written [read $channel]
    close $channel
    foreach check {setup hold} {
        if {![regexp -line "^set_clock_uncertainty -$check (\\S+) clk\$" $written -> value]} {
            fail "no $check uncertainty on clk in the written constraints"
            stop
        }
        set uncertainty($check) [expr {$value * 1e-9}]
        fact uncertainty $check [format %.9f $value]
    }
    if {$kind ne "flat"} {
        set references {}
        foreach line [split $written \n] {
            if {![string match set_*put_delay* $line]} continue
            if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{?clk\}?\] -(max|min) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                      $line -> direction value side reference port]} {
                fail "cannot read the port delay line: $line"
                continue
            }
            fact delay $port $direction $side [format %.9f $value]
            dict set references $reference 1
        }
        if {[dict size $references] != 1} { fail "the port delays count from [dict size $references] reference pins, not one" }
        fact reference [lindex [dict keys $references] 0]
    }
    if {$failures} stop

    # Find the slice's clock entry
    # Both sides are measured at the first leaf pin that the slice's clk pin
    # drives, since a hierarchical pin has no arrival of its own. The wire up to
    # it is thus counted outside, as for the data pins. The antenna diode beside
    # that pin (flow/common/diodes.tcl) has no timing arcs and is passed over.
    proc clock_entry {prefix} {
        set found {}
        set pins [[sta::find_pin ${prefix}clk] connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_leaf] || ![$pin is_load] || ![string match $prefix* [get_full_name $pin]]} continue
            if {[get_property [$pin instance] ref_name] eq "sg13g2_antennanp"} continue
            lappend found $pin
        }
        $pins finish
        return $found
    }

    # Take the outside part of one path against the slice's clock entry
    # With the inside part X from the entry pin to the capturing register (with
    # its check, less the capture clock's lead inside the slice), or from the
    # clock entry to the exit pin, the slack is T - uncertainty - outside - X
    # for setup and outside + X - uncertainty for hold. The outside part so
    # keeps the top's clock reconvergence credit.
    proc outside_part {end side direction prefix early late} {
        set points [get_property $end points]
        set inside [lmap point $points {
            set name [get_full_name [$point pin]]
            expr {$prefix eq "" ? ![[$point pin] is_top_level_port] : [string match $prefix* $name]}
        }]
        set slack [$end slack]
        if {$direction eq "input"} {
            set at -1
            for {set i 1} {$i < [llength $points]} {incr i} {
                if {[lindex $inside $i] && ![lindex $inside $i-1]} { set at $i }
            }
            if {$at < 0} { return {} }
            set clock [expr {$side eq "max" ? $early : $late}]
            set margin [expr {$side eq "max" ? [$end margin] : -[$end margin]}]
            set part [expr {[$end data_arrival_time] - [[lindex $points $at] arrival] + $margin - ([$end target_clk_delay] - $clock)}]
        } else {
            set at -1
            for {set i [expr {[llength $points] - 2}]} {$i >= 0} {incr i -1} {
                if {[lindex $inside $i] && ![lindex $inside $i+1]} { set at $i }
            }
            if {$at < 0} { return {} }
            set clock [expr {$side eq "max" ? $late : $early}]
            set part [expr {[[lindex $points $at] arrival] - $clock}]
        }
        if {$side eq "max"} {
            set outside [expr {[[$end target_clk] period] - $::uncertainty(setup) - $slack - $part}]
        } else {
            set outside [expr {$slack + $::uncertainty(hold) - $part}]
        }
        return [list $outside $part]
    }

    # Measure every port bit of one slice
    # The worst path to each endpoint through the bit is taken, and of those the
    # worst slack and the worst outside part. Every clocked path through a slice
    # port is a single-cycle path of clk. A path bounded by set_max_delay has no
    # clock to count from, so only its slack is kept.
    proc measure_slice {instance} {
        set prefix [expr {$instance eq "-" ? "" : "$instance/"}]
        set entry [clock_entry $prefix]
        if {[llength $entry] != 1} {
            fail "${prefix}clk drives [llength $entry] leaf pins, not one"
            return
        }
        set vertex [lindex [$entry vertices] 0]
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path eq "NULL"} {
                fail "no clock arrives at [get_full_name $entry]"
                return
            }
            set arrival($side) [$path arrival]
        }
        fact entry $instance [get_full_name $entry] [ns $arrival(min)] [ns $arrival(max)]
        set pins [expr {$prefix eq "" ? [get_ports *] : [get_pins $instance/*]}]
        foreach pin $pins {
            set name [string range [get_full_name $pin] [string length $prefix] end]
            set direction [get_property $pin direction]
            if {$name eq "clk" || $direction ni {input output}} continue
            regsub {\[\d+\]$} $name {} group
            set through [expr {$prefix ne "" ? "-through" : ($direction eq "input" ? "-from" : "-to")}]
            foreach side {max min} {
                set worst ""
                set outside ""
                set inside -
                set from -
                set to -
                set bounded 0
                set ends [sta::find_timing_paths -path_delay $side $through $pin -group_path_count 1000000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint]
                foreach end $ends {
                    set slack [$end slack]
                    set parts {}
                    if {[$end is_path_delay]} {
                        incr bounded
                    } else {
                        set launch [get_property $end startpoint_clock]
                        set capture [$end target_clk]
                        set path_name "[get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]]"
                        if {$launch in {"" NULL} || $capture eq "NULL" || [get_name $launch] ne "clk" || [get_name $capture] ne "clk"} {
                            fail "$side path through $name from $path_name is not timed from clk to clk"
                            continue
                        }
                        set parts [outside_part $end $side $direction $prefix $arrival(min) $arrival(max)]
                        if {![llength $parts]} {
                            fail "$side path through $name from $path_name does not cross the slice boundary"
                            continue
                        }
                    }
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                        set inside [expr {[llength $parts] ? [ns [lindex $parts 1]] : "-"}]
                    }
                    if {[llength $parts]} {
                        set part [lindex $parts 0]
                        if {$outside eq "" || ($side eq "max" ? $part > $outside : $part < $outside)} {
                            set outside $part
                            set from [get_full_name [get_property $end startpoint]]
                            set to [get_full_name [$end pin]]
                        }
                    }
                }
                fact bit $instance $group $name $direction $side [llength $ends] $bounded \
                    [expr {$worst eq "" ? "-" : [ns $worst]}] [expr {$outside eq "" ? "-" : [ns $outside]}] $inside $from $to
            }
        }
    }

    puts "== $label: port paths"
    sta::worst_slack_cmd max
    if {$kind eq "flat"} {
        foreach instance $instances { measure_slice $instance }
    } else {
        measure_slice -
    }
    stop
}

# Check every input before any session starts
if {$step ni {measure check}} {
    puts "FAIL BUDGET_STEP must be measure or check"
    exit 1
}
set kinds [expr {$step eq "measure" ? {flat probe} : {check}}]
puts "== slice budgets, $step: modes $modes, corners $corners, results in [shown $work]"
set missing {}
foreach mode $modes {
    foreach corner $corners {
        if {![info exists corner_name($corner)]} {
            puts "FAIL unknown corner $corner"
            exit 1
        }
        foreach kind $kinds {
            foreach file [session_files $kind $mode $corner] { if {$file ni $missing && ![file readable $file]} { lappend missing $file } }
        }
        if {$step eq "check"} {
            foreach kind {flat probe} {
                set file $measured/$mode.$corner.$kind.tsv
                if {![file readable $file]} { lappend missing $file }
            }
        }
    }
}
foreach file $missing { puts "FAIL missing input [shown $file]" }
if {[llength $missing]} {
    puts "[expr {$step eq "measure" ? "SLICE BUDGETS FAIL" : "SLICE BUDGET CHECK FAIL"}]: [llength $missing] inputs missing"
    exit 1
}
foreach kind $kinds {
    file mkdir [session_folder $kind]
    foreach old [glob -nocomplain -directory [session_folder $kind] *.$kind.tsv *.$kind.tsv.part *.$kind.sdc *.$kind.log] { file delete $old }
}

# Run the sessions, a few at once
# Each session loads one corner alone, as sign-off does.
set queue {}
foreach mode $modes {
    foreach corner $corners {
        foreach kind $kinds { lappend queue [list $kind $mode $corner] }
    }
}
set running 0
set started [clock seconds]

proc session_output {channel log name} {
    if {[gets $channel line] >= 0} {
        puts $log $line
        if {[regexp {^(==|FAIL|  )} $line]} { puts "[format %-18s $name] $line" }
        return
    }
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    catch {close $channel}
    close $log
    incr ::running -1
    next_session
}

proc next_session {} {
    while {$::running < $::jobs && [llength $::queue]} {
        set ::queue [lassign $::queue session]
        lassign $session kind mode corner
        set log [open [session_folder $kind]/$mode.$corner.$kind.log w]
        set ::env(BUDGET_SESSION) $session
        set channel [open |[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit $::script 2>@1] r]
        unset ::env(BUDGET_SESSION)
        fconfigure $channel -blocking 0 -buffering line
        fileevent $channel readable [list session_output $channel $log "$mode $corner $kind"]
        incr ::running
    }
    if {!$::running} { set ::finished 1 }
}

next_session
vwait finished
set seconds [expr {[clock seconds] - $started}]

# Read the facts of one session
# Each port bit's figures are kept worst over the four instances: paths and
# bounded paths, worst slack, worst outside part and the instance that has it.
set problems {}
set ports {}
proc index_bit {mode corner kind instance group bit direction side paths bounded slack outside} {
    dict set ::ports $mode $corner $kind $group $bit $direction
    set key $mode,$corner,$kind,$bit,$side
    if {![info exists ::paths($key)]} {
        set ::paths($key) 0
        set ::bounded($key) 0
    }
    if {!$paths} return
    incr ::paths($key) $paths
    incr ::bounded($key) $bounded
    if {$slack ne "-" && (![info exists ::slack($key)] || $slack < $::slack($key))} { set ::slack($key) $slack }
    if {$outside ne "-" && (![info exists ::outside($key)] || ($side eq "max" ? $outside > $::outside($key) : $outside < $::outside($key)))} {
        set ::outside($key) $outside
        set ::where($key) [expr {$instance eq "-" ? $bit : "[string range $instance 2 end]/$bit"}]
    }
}
proc read_facts {file mode corner kind} {
    if {![file readable $file]} {
        lappend ::problems "$mode $corner $kind session ended without results, see [shown [file rootname $file].log]"
        return
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "end"} { lappend ::problems "$mode $corner $kind session results are incomplete" }
    foreach line $lines {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            fail { lappend ::problems "$mode $corner $kind: [lindex $fields 1]" }
            reference { set ::reference($mode,$corner,$kind) [lindex $fields 1] }
            delay {
                lassign $fields - port direction side value
                set ::delay($mode,$corner,$kind,$port,$side) $value
            }
            bit {
                lassign $fields - instance group bit direction side paths bounded slack outside
                if {[llength $fields] != 13 || $side ni {max min} || ![string is integer -strict $paths] || ![string is integer -strict $bounded]
                    || !($slack eq "-" || [string is double -strict $slack]) || !($outside eq "-" || [string is double -strict $outside])} {
                    lappend ::problems "$mode $corner $kind: cannot read the line: $line"
                    continue
                }
                index_bit $mode $corner $kind $instance $group $bit $direction $side $paths $bounded $slack $outside
            }
            figure - entry - uncertainty - end {}
            default { lappend ::problems "$mode $corner $kind: unknown line: $line" }
        }
    }
}

foreach mode $modes {
    foreach corner $corners {
        if {$step eq "measure"} {
            foreach kind {flat probe} { read_facts $work/measure/$mode.$corner.$kind.tsv $mode $corner $kind }
        } else {
            foreach kind {flat probe} { read_facts $measured/$mode.$corner.$kind.tsv $mode $corner $kind }
            read_facts $work/check/$mode.$corner.check.tsv $mode $corner check
        }
    }
}

proc table {columns rows} {
    set widths {}
    foreach column $columns { lappend widths [string length $column] }
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set text [list $rule [string trimright [join [lmap width $widths column $columns { format %-*s $width $column }] "  "]] $rule]
    foreach row $rows { lappend text [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]] }
    lappend text $rule
    return [join $text \n]
}

proc shown_ns {value} {
    if {$value eq "" || $value eq "-"} { return - }
    return [format %.3f $value]
}
proc worse {side one other} { expr {$one eq "" ? $other : $other eq "" ? $one : $side eq "max" ? max($one, $other) : min($one, $other)} }
proc least {one other} { expr {$one eq "" ? $other : $other eq "" ? $one : min($one, $other)} }
proc figure_of {name key} { expr {[info exists ::${name}($key)] ? [set ::${name}($key)] : ""} }

# Round a budget outward to 10 ps
proc outward {value side} {
    set steps [expr {$side eq "max" ? ceil($value * 100.0) : floor($value * 100.0)}]
    if {$steps == 0} { set steps 0 }
    return [format %.2f [expr {$steps / 100.0}]]
}

# Sort port bits by name and index
proc bit_order {bits} { lsort -dictionary $bits }

if {$step eq "measure"} {
    # Derive each port bit's budget
    # Two figures bound it. The outside part of the top's worst path through the
    # bit, converted from the clock entry to the reference register by the probe
    # session (planned delay less the probe's own outside part), makes the budget
    # hold the top as built. The delay at which the slice alone has the flat
    # slack (planned delay plus the probe's slack less the flat one, for -max)
    # makes the slice alone never better than flat. The budget is the worse of
    # the two, rounded outward. A bit with no flat path keeps the planned budget.
    set budgets {}
    foreach mode $modes {
        foreach corner $corners {
            if {![dict exists $ports $mode $corner flat] || ![dict exists $ports $mode $corner probe]} continue
            dict for {group members} [dict get $ports $mode $corner probe] {
                foreach bit [dict keys $members] {
                    dict set budgets $mode $corner $bit direction [dict get $members $bit]
                    foreach side {max min} {
                        set check [expr {$side eq "max" ? "setup" : "hold"}]
                        set flat_key $mode,$corner,flat,$bit,$side
                        set probe_key $mode,$corner,probe,$bit,$side
                        set planned [figure_of delay $mode,$corner,probe,$bit,$side]
                        if {$planned eq ""} {
                            lappend problems "$mode $corner: no $side delay on $bit in the planned constraints"
                            continue
                        }
                        set planned_of($mode,$corner,$bit,$side) $planned
                        if {![figure_of paths $flat_key]} {
                            dict set budgets $mode $corner $bit $side [format %.2f $planned]
                            set basis_of($mode,$corner,$bit,$side) planned
                            continue
                        }
                        set probe_slack [figure_of slack $probe_key]
                        set flat_slack [figure_of slack $flat_key]
                        if {$probe_slack eq "" || $flat_slack eq ""} {
                            lappend problems "$mode $corner $bit $check: flat timing has paths and the slice alone has none"
                            continue
                        }
                        set by_slack [expr {$side eq "max" ? $planned + $probe_slack - $flat_slack : $planned - $probe_slack + $flat_slack}]
                        set by_outside ""
                        if {[figure_of outside $flat_key] ne "" && [figure_of outside $probe_key] ne ""} {
                            set by_outside [expr {[figure_of outside $flat_key] + $planned - [figure_of outside $probe_key]}]
                        }
                        set raw [worse $side $by_slack $by_outside]
                        set basis_of($mode,$corner,$bit,$side) [expr {$by_outside ne "" && $raw == $by_outside ? "outside" : "slack"}]
                        if {[figure_of bounded $flat_key] == [figure_of paths $flat_key]} { set basis_of($mode,$corner,$bit,$side) set_max_delay }
                        dict set budgets $mode $corner $bit $side [outward $raw $side]
                    }
                }
            }
        }
    }

    # Keep each group's -min at or below its lowest -max
    # One sign-off entry holds a group in a mode at every corner, so no -min
    # may exceed the lowest -max of the group's bits and corners (rst_n reaches
    # the slice much later at slow than at fast). Such a -min is lowered to it,
    # which only tightens the slice's hold and removal checks.
    if {![llength $problems]} {
        foreach mode $modes {
            set first [lindex $corners 0]
            if {![dict exists $ports $mode $first probe]} continue
            dict for {group members} [dict get $ports $mode $first probe] {
                set lowest ""
                foreach corner $corners {
                    foreach bit [dict keys $members] { set lowest [least $lowest [dict get $budgets $mode $corner $bit max]] }
                }
                foreach corner $corners {
                    foreach bit [dict keys $members] {
                        if {[dict get $budgets $mode $corner $bit min] > $lowest} {
                            dict set budgets $mode $corner $bit min [format %.2f $lowest]
                            set basis_of($mode,$corner,$bit,min) "below -max"
                        }
                    }
                }
            }
        }
    }

    # Sum up each group for the summary
    array set summary_rows {}
    foreach mode $modes {
        foreach corner $corners {
            if {![dict exists $ports $mode $corner probe] || ![dict exists $budgets $mode $corner]} continue
            dict for {group members} [dict get $ports $mode $corner probe] {
                foreach side {max min} {
                    set check [expr {$side eq "max" ? "setup" : "hold"}]
                    foreach name {planned outside where flat alone built low high} { set row($name) "" }
                    set counts {}
                    foreach bit [dict keys $members] {
                        set direction [dict get $members $bit]
                        if {![dict exists $budgets $mode $corner $bit $side] || ![info exists planned_of($mode,$corner,$bit,$side)]} continue
                        set budget [dict get $budgets $mode $corner $bit $side]
                        set planned $planned_of($mode,$corner,$bit,$side)
                        set flat_key $mode,$corner,flat,$bit,$side
                        set probe_slack [figure_of slack $mode,$corner,probe,$bit,$side]
                        dict incr counts $basis_of($mode,$corner,$bit,$side)
                        set row(planned) [worse $side $row(planned) $planned]
                        set row(low) [least $row(low) $budget]
                        set row(high) [expr {$row(high) eq "" ? $budget : max($row(high), $budget)}]
                        set row(flat) [least $row(flat) [figure_of slack $flat_key]]
                        set part [figure_of outside $flat_key]
                        if {$part ne "" && ($row(outside) eq "" || [worse $side $row(outside) $part] != $row(outside))} {
                            set row(outside) $part
                            set row(where) [figure_of where $flat_key]
                        }
                        if {$probe_slack ne ""} {
                            set row(alone) [least $row(alone) $probe_slack]
                            set row(built) [least $row(built) [expr {$side eq "max" ? $probe_slack - ($budget - $planned) : $probe_slack + ($budget - $planned)}]]
                        }
                    }
                    set pessimism [shown_ns [expr {$row(flat) ne "" && $row(built) ne "" ? $row(flat) - $row(built) : ""}]]
                    set range [expr {$row(low) == $row(high) ? "-" : "[format %.2f $row(low)]..[format %.2f $row(high)]"}]
                    set basis [join [lmap {name count} $counts { string cat $name " " $count }] ", "]
                    lappend summary_rows($mode) [list $group [expr {$direction eq "input" ? "in" : "out"}] $corner $check \
                        [format %.2f $row(planned)] [shown_ns $row(outside)] [expr {$row(where) eq "" ? "-" : $row(where)}] \
                        [shown_ns $row(flat)] [shown_ns $row(alone)] [format %.2f [expr {$side eq "max" ? $row(high) : $row(low)}]] \
                        $range [shown_ns $row(built)] $pessimism $basis]
                }
            }
        }
    }

    # Write the budget file
    # The inputs are named by level and hashed, the SPEF files without their
    # date line, so that a sign-off run of the same layout gives the same file.
    set inputs {}
    foreach {level file} [list mfd_top $top_netlist mfd_slice $slice_netlist] {
        lappend inputs "$level netlist [string range [lindex [exec sha256sum $file] 0] 0 11]"
    }
    foreach corner $corners {
        foreach {level dir} [list mfd_top $top_dir mfd_slice $slice_dir] {
            set file $dir/parasitics/$corner_name($corner).spef
            lappend inputs "$level $corner SPEF [string range [lindex [exec grep -v {^\*DATE} $file | sha256sum] 0] 0 11]"
        }
    }
    set lines [list "# Slice port budgets as built, written by scripts/slice_budgets.tcl (make slice-budgets)" \
                   "# Measured on [join $inputs {, }] (SHA-256 prefixes, each SPEF without its date line)" "" \
                   "# Each entry gives a port's direction and its -max and -min delays in ns from the" \
                   "# mean clock arrival (at_mean_arrival clk), for one mode and corner, worst over" \
                   "# the four slice instances. Ports with no path in flat timing keep the planned budget." \
                   "set slice_budget {}"]
    foreach mode $modes {
        foreach corner $corners {
            if {![dict exists $budgets $mode $corner]} continue
            lappend lines ""
            set entries [dict get $budgets $mode $corner]
            foreach bit [bit_order [dict keys $entries]] {
                set entry [dict get $entries $bit]
                if {![dict exists $entry max] || ![dict exists $entry min]} {
                    lappend problems "$mode $corner $bit: no budget for both checks"
                    continue
                }
                lappend lines "dict set slice_budget $mode $corner [list $bit] {[dict get $entry direction] [dict get $entry max] [dict get $entry min]}"
            }
        }
    }
    set output $work/mfd_slice.built_budgets.tcl
    set channel [open $output w]
    puts $channel [join $lines \n]
    close $channel

    # Write the sign-off port entries
    # An entry must hold for every bit of its group at every corner, typical
    # taking slow's -max and fast's -min, so it gives the highest -min and the
    # lowest -max of them. Modes with equal figures share an entry. The test
    # controls keep the planned budget under "*".
    set entries {}
    if {[llength $modes] == 3 && [llength $corners] == 2} {
        set first [lindex $modes 0],[lindex $corners 0]
        dict for {group members} [dict get $ports {*}[split $first ,] probe] {
            if {$group in {scan_en test_mode}} continue
            set by_mode {}
            foreach mode $modes {
                set low ""
                set high ""
                foreach corner $corners {
                    foreach bit [dict keys $members] {
                        set entry [dict get $budgets $mode $corner $bit]
                        set low [expr {$low eq "" ? [dict get $entry min] : max($low, [dict get $entry min])}]
                        set high [least $high [dict get $entry max]]
                    }
                }
                dict lappend by_mode [list [format %.2f $low] [format %.2f $high]] $mode
            }
            set direction [dict get $members [lindex [dict keys $members] 0]]
            set pattern [expr {[llength [dict keys $members]] > 1 || [lindex [dict keys $members] 0] ne $group ? "$group*" : $group}]
            dict for {range members} $by_mode {
                lappend entries "\[\[timing.port\]\]" "name = \"$pattern\""
                if {[llength $members] < [llength $modes]} {
                    lappend entries "modes = \[[join [lmap mode $members { string cat \" $mode \" }] {, }]\]"
                }
                lappend entries "[expr {$direction eq "input" ? "input_ns" : "output_ns"}] = \[[join $range {, }]\]" \
                    "driver = \"sg13g2_buf_4\"" "load_ff = 10" ""
            }
        }
        set channel [open $work/timing_ports.toml w]
        puts -nonewline $channel [join $entries \n]
        close $channel
    } else {
        lappend problems "the sign-off entries need all three modes and both corners"
    }

    # Write the summary
    set text [list "Slice port budgets as built, from [shown $top_netlist] and [shown $slice_netlist]" ""]
    foreach mode $modes {
        if {![info exists summary_rows($mode)]} continue
        lappend text "Slice ports in $mode (ns)" "" [table {group dir corner check planned outside where flat_slack planned_slack \
            budget bits built_slack pessimism basis} [lsort -index 0 $summary_rows($mode)]] ""
    }
    lappend text "outside is the top's worst part against the clock at the slice's clock entry, and where the instance and bit\
        that has it. planned_slack and built_slack are the slice alone with the planned budgets and, predicted, with the\
        budgets as built. budget is the worst bit's, and bits the range over the group. basis counts the bits whose budget\
        is set by the converted outside part, by the flat slack, by a set_max_delay bound alone, kept as planned, or lowered to the\
        group's lowest -max." ""
    set summary_file $work/summary.rst
    set channel [open $summary_file w]
    puts $channel [join $text \n]
    close $channel
    puts [join $text \n]
    puts "Budgets in [shown $output], sign-off entries in [shown $work/timing_ports.toml], summary in [shown $summary_file] after $seconds s"
    set problems [lsort -unique $problems]
    foreach problem $problems { puts "FAIL $problem" }
    puts [expr {[llength $problems] ? "SLICE BUDGETS FAIL" : "SLICE BUDGETS WRITTEN"}]
    exit [expr {[llength $problems] > 0}]
}

# Compare the slice alone with flat timing
# For every group, mode, check and corner, the worst slack of the slice alone
# with the budgets as built must be at most the worst flat slack through the
# group in any instance. Slacks are compared to 1 fs. The check session must
# also have applied exactly the budget file's delays from the probe's reference
# register.
set slice_budget {}
if {[catch { source $budget_file } message]} {
    puts "FAIL cannot read [shown $budget_file]: $message"
    exit 1
}
set rows {}
set optimistic 0
foreach mode $modes {
    foreach corner $corners {
        if {![dict exists $ports $mode $corner check] || ![dict exists $ports $mode $corner flat]} continue
        if {[figure_of reference $mode,$corner,probe] ne [figure_of reference $mode,$corner,check]} {
            lappend problems "$mode $corner: the budgets count from [figure_of reference $mode,$corner,check], the measurement from [figure_of reference $mode,$corner,probe]"
        }
        dict for {group members} [dict get $ports $mode $corner check] {
            foreach side {max min} {
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                set flat_slack ""
                set alone_slack ""
                set flat_paths 0
                set alone_paths 0
                set budget ""
                foreach bit [dict keys $members] {
                    if {![dict exists $slice_budget $mode $corner $bit]} {
                        lappend problems "$mode $corner $bit: not in [shown $budget_file]"
                        continue
                    }
                    set value [lindex [dict get $slice_budget $mode $corner $bit] [expr {$side eq "max" ? 1 : 2}]]
                    set budget [worse $side $budget $value]
                    set applied [figure_of delay $mode,$corner,check,$bit,$side]
                    if {$applied eq "" || abs($applied - $value) > 1e-6} {
                        lappend problems "$mode $corner $bit: the $side delay applied is not the budget file's $value"
                    }
                    incr flat_paths [figure_of paths $mode,$corner,flat,$bit,$side]
                    incr alone_paths [figure_of paths $mode,$corner,check,$bit,$side]
                    set flat_slack [least $flat_slack [figure_of slack $mode,$corner,flat,$bit,$side]]
                    set alone_slack [least $alone_slack [figure_of slack $mode,$corner,check,$bit,$side]]
                }
                if {!$flat_paths} {
                    set verdict "no flat path"
                } elseif {!$alone_paths || $alone_slack eq ""} {
                    set verdict "FAIL, no path alone"
                    lappend problems "$mode $corner $group $check: flat timing has paths and the slice alone has none"
                } elseif {$alone_slack > $flat_slack + 1e-6} {
                    set verdict "FAIL, optimistic"
                    incr optimistic
                    lappend problems "$mode $corner $group $check: slack alone [format %.3f $alone_slack] ns is above the flat [format %.3f $flat_slack] ns"
                } else {
                    set verdict ok
                }
                set pessimism [shown_ns [expr {$flat_paths && $alone_slack ne "" ? $flat_slack - $alone_slack : ""}]]
                lappend rows [list $mode $corner $group $check [format %.2f $budget] [shown_ns $flat_slack] [shown_ns $alone_slack] $pessimism $verdict]
            }
        }
    }
}
set text [list "Slice alone with [shown $budget_file] against flat timing in [shown $measured]" ""]
lappend text [table {mode corner group check budget flat_slack alone_slack pessimism verdict} $rows] ""
lappend text "budget is the group's worst bit, and pessimism the flat slack less the slack alone."
set problems [lsort -unique $problems]
set verdict [expr {[llength $problems] ? "SLICE BUDGET CHECK FAIL" : "SLICE BUDGET CHECK PASS"}]
lappend text "$verdict, with [llength $problems] problems and $optimistic optimistic groups."
set channel [open $work/check.rst w]
puts $channel [join $text \n]
close $channel
puts [join $text \n]
foreach problem $problems { puts "FAIL $problem" }
puts "Comparison in [shown $work/check.rst] after $seconds s"
puts $verdict
exit [expr {[llength $problems] > 0}]
