# Liberty views against flat timing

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
set work [from_root [setting VIEW_CHECK_OUT build/view_check]]
set slice_dir [from_root [setting VIEW_SLICE_SIGNOFF build/signoff/mfd_slice]]
set top_dir [from_root [setting VIEW_TOP_SIGNOFF build/signoff/mfd_top_views]]
set slice_netlist [from_root [setting VIEW_SLICE_NETLIST $slice_dir/layout/final.v]]
set top_netlist [from_root [setting VIEW_TOP_NETLIST $top_dir/layout/final.v]]
set modes [setting VIEW_CHECK_MODES {func mbist shift}]
set corners [setting VIEW_CHECK_CORNERS {slow fast typ}]
set levels [setting VIEW_CHECK_LEVELS {mfd_slice mfd_top}]
set jobs [expr {min([setting VIEW_CHECK_JOBS 4], 4)}]
set extra_sdc [setting VIEW_EXTRA_SDC ""]
if {$extra_sdc ne ""} { set extra_sdc [from_root $extra_sdc] }
set instances {u_slice0 u_slice1 u_slice2 u_slice3}

# Leave out the supply pins
# write_timing_model declares them as inputs without timing, and the
# netlists have none, so they are listed and not compared.
set supplies {VDD VSS}

# Name the views of each level and corner
# Release 1.1's views are the defaults. VIEW_SLICE_LIB_<corner> and
# VIEW_TOP_LIB_<corner> name others.
proc view_lib {level corner} {
    set key [expr {$level eq "mfd_slice" ? "VIEW_SLICE_LIB_$corner" : "VIEW_TOP_LIB_$corner"}]
    set default [expr {$level eq "mfd_slice" ? "build/mfd_slice/abstract/mfd_slice_$corner.lib" : "build/mfd_top/abstract/mfd_top_$corner.lib"}]
    return [from_root [setting $key $default]]
}

# Take the pessimism bound of a level and corner, in ns, or none
# The word derived gives 0.10 of the latest clock path inside the level, from
# the view's max_clock_tree_path arcs (which carry the late derate 1.05),
# plus VIEW_BOUND_PIN_NS for the pin loads (doc/specification.rst, Release 1.2).
proc bound {level corner} {
    set key [expr {$level eq "mfd_slice" ? "VIEW_SLICE_BOUND_$corner" : "VIEW_TOP_BOUND_$corner"}]
    set value [setting $key ""]
    if {$value ne "derived"} { return $value }
    # A missing view fails as a missing input elsewhere
    if {![file readable [view_lib $level $corner]]} { return "" }
    set channel [open [view_lib $level $corner]]
    set text [read $channel]
    close $channel
    set latest 0.0
    foreach {match body} [regexp -all -inline {timing_type : max_clock_tree_path;(.*?)\}\s*\}} $text] {
        foreach number [regexp -all -inline {\d+\.\d+} $body] { if {$number > $latest} { set latest $number } }
    }
    if {$latest == 0.0} { error "[view_lib $level $corner] has no max_clock_tree_path arc to derive the bound from" }
    return [format %.3f [expr {0.10 * $latest / 1.05 + [setting VIEW_BOUND_PIN_NS 0.05]}]]
}

# Name the port bits that may have no path on either side
# Each entry is LEVEL:PORT, or LEVEL:PORT:CHECK for one check alone.
set no_path [setting VIEW_CHECK_NO_PATH ""]

# Allow half a picosecond of numerical noise between two sessions
set tolerance_ns 0.0005

# Name the corners of the cells, the parasitics and the SRAMs
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc liberty_files {corner} {
    set files [list [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::corner_name($corner).lib]
    foreach sram $::srams {
        lappend files [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$::sram_corner($corner).lib
    }
    return $files
}

# Name the results of a session
proc session_base {kind mode corner} { return $::work/sessions/$mode.$corner.$kind }
proc ports_sdc {mode corner} { return $::work/sessions/$mode.$corner.ports.sdc }

# The top's constraints as the slice view session resolved them
# The top's port delays count from the register nearest the mean clock
# arrival. Flat, that mean takes in the slices' registers and picks another
# register than with the slices as views, as the top's sign-off has them, so
# the flat session reads the constraints as the view session resolved them.
proc resolved_sdc {mode corner} { return $::work/sessions/$mode.$corner.slice_view.resolved.sdc }
proc flat_reads_resolved {} { return [expr {"mfd_slice" in $::levels}] }

# List every file that one session reads
proc session_files {kind mode corner} {
    set spef_top $::top_dir/parasitics/$::corner_name($corner).spef
    set spef_slice $::slice_dir/parasitics/$::corner_name($corner).spef
    set files [liberty_files $corner]
    switch $kind {
        slice_view { lappend files [view_lib mfd_slice $corner] $::top_netlist $spef_top [from_root flow/sdc/mfd_top.$mode.sdc] }
        slice_flat {
            lappend files $::slice_netlist $::top_netlist $spef_top $spef_slice [from_root flow/sdc/mfd_top.$mode.sdc]
            if {[flat_reads_resolved]} { lappend files [resolved_sdc $mode $corner] }
        }
        top_view { set files [list [lindex $files 0] [view_lib mfd_top $corner] [ports_sdc $mode $corner]] }
        top_flat { lappend files $::slice_netlist $::top_netlist $spef_top $spef_slice [ports_sdc $mode $corner] }
    }
    if {$kind in {slice_view top_view} && $::extra_sdc ne ""} { lappend files $::extra_sdc }
    return $files
}

# Print a time in ns
proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# Run one session in one mode and corner
if {[info exists ::env(VIEW_SESSION)]} {
    lassign $::env(VIEW_SESSION) kind mode corner
    set label "$kind $mode $corner"
    set start [clock seconds]
    set base [session_base $kind $mode $corner]
    set facts [open $base.tsv.part w]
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
        file rename -force $::base.tsv.part $::base.tsv
        puts "== $::label: [expr {[clock seconds] - $::start}] s, [expr {$::failures ? "FAIL" : "done"}]"
        exit [expr {$::failures > 0}]
    }

    # Run a reading step and treat any warning or error as an unread input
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

    # Read the cells and views
    puts "== $label: reading libraries"
    if {$kind eq "top_view"} {
        read_step "Liberty [lindex [liberty_files $corner] 0]" [list read_liberty [lindex [liberty_files $corner] 0]]
    } else {
        foreach file [liberty_files $corner] { read_step "Liberty $file" [list read_liberty $file] }
    }
    if {$kind eq "slice_view"} { read_step "view [shown [view_lib mfd_slice $corner]]" [list read_liberty [view_lib mfd_slice $corner]] }
    if {$kind eq "top_view"} { read_step "view [shown [view_lib mfd_top $corner]]" [list read_liberty [view_lib mfd_top $corner]] }
    if {$failures} stop

    # Write a wrapper around the top's view
    # Its ports are the view's own, so a port that the view lacks or adds
    # shows up as a port timed on one side only.
    if {$kind eq "top_view"} {
        set cell [sta::find_liberty_cell mfd_top]
        if {$cell eq "NULL"} {
            fail "[shown [view_lib mfd_top $corner]] has no cell mfd_top"
            stop
        }
        set declarations {}
        set connections {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            set name [$port name]
            set direction [sta::liberty_port_direction $port]
            if {$name in $::supplies} {
                fact supply u_top $name $direction
                continue
            }
            if {$direction ni {input output}} continue
            set range ""
            if {[$port is_bus]} { regexp {(\[\d+:\d+\])$} [$port bus_name] -> range }
            lappend declarations "  $direction $range $name;"
            lappend connections ".$name\($name\)"
        }
        $iterator finish
        set wrapper $base.wrapper.v
        set channel [open $wrapper w]
        puts $channel "module mfd_top_view ([join [lmap item $connections { regsub {^\.(\w+)\(.*$} $item {\1} }] {, }]);"
        puts $channel [join $declarations \n]
        puts $channel "  mfd_top u_top ([join $connections {, }]);"
        puts $channel "endmodule"
        close $channel
        read_step "wrapper [shown $wrapper]" [list read_verilog $wrapper]
        set top mfd_top_view
        set view_instances u_top
    } else {
        if {$kind ne "slice_view"} { read_step "netlist [shown $slice_netlist]" [list read_verilog $slice_netlist] }
        read_step "netlist [shown $top_netlist]" [list read_verilog $top_netlist]
        set top mfd_top
        set view_instances [expr {$kind eq "slice_view" ? $instances : {}}]
    }
    if {![read_step "link of $top" [list link_design $top]]} stop

    # Check what each view instance is linked to
    set views [expr {$kind in {slice_view top_view} ? $view_instances : {}}]
    foreach instance $views {
        set cell [get_cells -quiet $instance]
        set library [expr {[llength $cell] && [[$cell cell] liberty_cell] ne "NULL" ? [[[[$cell cell] liberty_cell] liberty_library] name] : ""}]
        if {![llength $cell] || [get_property $cell is_hierarchical] || $library ne "[get_property $cell ref_name]_$corner"} {
            fail "$instance is not linked to a view of the $corner corner"
        }
    }
    if {$kind eq "slice_flat" || $kind eq "top_flat"} {
        foreach instance $instances {
            set cell [get_cells -quiet $instance]
            if {![llength $cell] || [get_property $cell ref_name] ne "mfd_slice" || ![get_property $cell is_hierarchical]} {
                fail "$instance is not a linked netlist of mfd_slice"
            }
        }
    }
    set leaves 0
    foreach instance [sta::network_leaf_instances] {
        incr leaves
        if {[[$instance cell] liberty_cell] eq "NULL"} { fail "[get_full_name $instance] has no Liberty view" }
    }
    puts "== $label: $leaves leaf instances"
    if {$failures} stop

    # Read the parasitics of each level
    # The wrapper has none, since its nets are the ports themselves.
    proc read_parasitics {} {
        set spef_corner $::corner_name($::corner)
        set files [list [list $::top_dir/parasitics/$spef_corner.spef]]
        if {$::kind in {slice_flat top_flat}} {
            foreach instance $::instances { lappend files [list $::slice_dir/parasitics/$spef_corner.spef -path $instance] }
        }
        foreach entry $files {
            lassign $entry file
            # Take the divider from the header, since the names use it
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
    if {$kind eq "slice_view" || ($kind eq "slice_flat" && ![flat_reads_resolved])} {
        puts "== $label: reading parasitics"
        read_parasitics
    }

    # Constrain the mode
    # The top's SDC measures the mean clock arrival of the registers once the
    # tree is said to be built, so the flag is set before it is read. The port
    # constraints that need no inner pin are plain SDC.
    cd $root
    set sdc [expr {$kind in {slice_view slice_flat} ? [from_root flow/sdc/mfd_top.$mode.sdc] : [ports_sdc $mode $corner]}]
    if {$kind eq "slice_flat" && [flat_reads_resolved]} {
        # Load the clock arrival helper that the top's SDC would have loaded,
        # since the port constraints are converted with it below
        set sdc [resolved_sdc $mode $corner]
        if {![read_step "clock arrival helper" [list source /opt/signoff/sdc.tcl]]} stop
    }
    puts "== $label: constraints [shown $sdc]"
    set ::clock_tree_built 1
    if {![read_step "constraints [shown $sdc]" [list source $sdc]]} stop

    # Write the constraints as resolved for the flat session
    if {$kind eq "slice_view"} { write_sdc -no_timestamp [resolved_sdc $mode $corner] }

    # Apply again the top's constraints on hierarchical pin patterns
    # With the slices as views they reached the top's own cells alone, so the
    # resolved file lacks them inside the slices.
    if {$kind eq "slice_flat" && [flat_reads_resolved]} {
        set channel [open [from_root flow/sdc/mfd_top.$mode.sdc]]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*set_\w+ .*get_pins -hierarchical} $line]} {
                puts "== $label: inside the slices too: [string trim $line]"
                fact listed "hierarchical pins" [string trim $line] "applied again in the flat session, inside the slices too"
                if {![read_step "constraint $line" [list uplevel #0 $line]]} stop
            }
        }
        close $channel
    }
    if {$kind in {slice_view top_view} && $extra_sdc ne ""} {
        puts "== $label: view constraints [shown $extra_sdc] on $view_instances"
        if {![read_step "view constraints [shown $extra_sdc]" [list source $extra_sdc]]} stop
    }
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # Read the parasitics again
    # A port load set after the parasitics is timed wrongly until they are
    # read again. The converted port constraints, and the constraints as the
    # slice view session resolved them, ask for no clock arrival, so those
    # flat sessions read the parasitics here alone. Read twice with
    # no timing update between, the wires under the slice instances came out
    # heavier, and a scan input path 0.9 ns slower.
    if {$kind ne "top_view"} {
        puts "== $label: reading parasitics after the port loads"
        read_parasitics

        # Check the annotation
        # Only nets with a load count, as in flat timing.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set text [sta::redirect_string_end]
        if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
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
    }

    # Measure the worst slack
    puts "== $label: timing"
    foreach {side word} {max setup min hold} {
        set worst [sta::worst_slack_cmd $side]
        fact figure ${word}_ns [ns $worst]
        puts "== $label: $word worst [ns $worst] ns"
    }

    # Find the worst slack of the paths from, to or through a pin
    # It is kept to the femtosecond, so that rounding does not decide a
    # comparison between two sessions.
    proc worst {side how pin} {
        set worst ""
        foreach end [sta::find_timing_paths -path_delay $side $how $pin -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$end slack] < $worst} { set worst [$end slack] }
        }
        return [expr {$worst eq "" ? "-" : [format %.6f [expr {$worst * 1e9}]]}]
    }

    # Tell whether the timer holds a pin at a constant
    # A hierarchical pin has no value of its own, so its net's driver answers.
    proc constant {pin} {
        if {![$pin is_hierarchical]} { return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}] }
        set value X
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} { set value [sta::pin_sim_logic_value $other] }
        }
        $pins finish
        return [expr {$value in {0 1}}]
    }

    # Record every port bit of a level
    # A view's input is the end of its paths, and its output lies on them. In
    # the flat design the slice pins are hierarchical and lie on the paths.
    # Top ports are where their paths start or end.
    proc record_ports {tag instance pins} {
        foreach pin $pins {
            set name [get_full_name $pin]
            if {$instance ne "-"} { set name [string range $name [string length $instance/] end] }
            set direction [sta::pin_direction $pin]
            if {$name in $::supplies} {
                fact supply $instance $name $direction
                continue
            }
            if {$name in {clk hclk} || $direction ni {input output}} continue
            if {[$pin is_top_level_port]} {
                set how [expr {$direction eq "input" ? "-from" : "-to"}]
            } elseif {![$pin is_hierarchical] && $direction eq "input"} {
                set how -to
            } else {
                set how -through
            }
            fact $tag $instance $name $direction [worst max $how $pin] [worst min $how $pin] [constant $pin]
        }
    }

    # Check the slice ports
    if {$kind in {slice_view slice_flat} && "mfd_slice" in $levels} {
        puts "== $label: slice ports"
        foreach instance $instances { record_ports port $instance [get_pins $instance/*] }
    }

    # Check the top ports
    proc top_ports {} {
        set pins {}
        set iterator [[sta::top_instance] pin_iterator]
        while {[$iterator has_next]} { lappend pins [$iterator next] }
        $iterator finish
        return $pins
    }
    if {$kind in {top_view top_flat}} {
        puts "== $label: top ports"
        record_ports port - [top_ports]
    }
    if {$kind ne "slice_flat" || "mfd_top" ni $levels} stop

    # Write the top's port constraints without inner pins
    # The timer writes the constraints as it holds them, with the reference
    # pins that at_mean_arrival chose in this flat design. A port delay with a
    # reference pin counts from that pin's clock arrival, the late one for
    # -max and the early one for -min, for inputs and outputs alike: it delays
    # an input's launch and an output's capture, as the path reports show.
    # Each such delay becomes a plain -clock delay, with the arrival added to
    # an input delay and taken from an output delay. The top ports are timed
    # here under the original constraints, so that the second flat session
    # checks the converted ones against them at every port.
    puts "== $label: top ports under the original constraints"
    record_ports original - [top_ports]

    puts "== $label: writing the port constraints"
    set held $base.top.sdc
    write_sdc -no_timestamp -digits 6 $held
    set channel [open $held]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set lines {}
    set listed {}
    set arrivals {}
    set captured {}
    set unlatched {}
    foreach line [split $text \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string match #* $line]} continue
        regexp {^(\S+)} $line -> command
        if {$command eq "current_design"} {
            lappend listed [list left_out $line "names the design, which the wrapper session names itself"]
            continue
        }
        if {$command in {set_input_delay set_output_delay}
            && [regexp -- {-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\] ?} $line match braced bare]} {
            set reference [expr {$braced ne "" ? $braced : $bare}]
            regexp {^\S+ (\S+) (.*)$} [string map [list $match ""] $line] -> delay rest
            if {![regexp -- {-clock \[get_clocks \{?(\w+)\}?\]} $rest -> clock_name]} {
                fail "port delay with a reference pin and no clock: $line"
                continue
            }
            set edge [expr {[string first -clock_fall $rest] >= 0 ? "fall" : "rise"}]
            set sides [regexp -all -inline -- {-(?:min|max)(?= )} $rest]
            if {![llength $sides]} { set sides {-max -min} }
            set rest [regsub -all -- {-(?:min|max) } $rest ""]
            foreach flag $sides {
                set side [string range $flag 1 end]
                set key "$reference $clock_name $edge $side"
                if {![dict exists $arrivals $key]} {
                    set pin [sta::find_pin $reference]
                    set found ""
                    if {$pin ne "NULL"} {
                        dict for {entry time} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge $side] {
                            lassign $entry name - source_edge
                            if {$name eq $clock_name && $source_edge eq $edge} { set found $time }
                        }
                    }
                    if {$found eq ""} {
                        fail "no $side arrival of $clock_name at the reference pin $reference"
                        continue
                    }
                    dict set arrivals $key $found
                    fact reference $clock_name $side $reference [ns $found]
                    lappend listed [list converted "$reference $side $edge" "[ns $found] ns, the $side arrival of $clock_name"]
                }
                set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
                set total [format %.6f [expr {$delay + $sign * [dict get $arrivals $key] * 1e9}]]
                lappend lines "$command $total $flag [string trim $rest]"
                if {$command eq "set_output_delay" && [regexp -- {\[get_ports (?:\{([^\}]+)\}|(\S+?))\]$} $rest -> braced bare]} {
                    foreach port [split [string trim "$braced $bare"] " "] {
                        dict lappend captured "$clock_name $side [dict get $arrivals $key]" $port
                    }
                }
            }
            continue
        }
        if {$command in {set_max_delay set_min_delay} && [string first -ignore_clock_latency $line] >= 0} {
            lappend unlatched $line
            lappend lines $line
            continue
        }
        if {[regexp {get_(pins|cells|nets)} $line]} {
            if {$command eq "set_case_analysis"} {
                lappend listed [list left_out $line "holds an inner pin, which the view lacks, so neither session of the top ports holds it"]
                continue
            }
            fail "constraint on an inner object with no rule: $line"
            continue
        }
        lappend lines $line
    }
    # Bound the outputs of paths that ignore clock latency
    # On a path under set_max_delay or set_min_delay -ignore_clock_latency the
    # timer drops an output's reference arrival with the other clock latency,
    # while an input keeps it in its launch. Such a bound that reaches the
    # outputs of a clock through that clock gets a copy for those outputs with
    # the arrival taken off, which overrides it there.
    foreach line $unlatched {
        regexp {^(\S+) .* (\S+)$} $line -> command value
        set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
        set to ""
        if {[regexp -- { -to \[get_clocks \{?(\w+)\}?\]} $line match to]} {
            set line [string map [list $match ""] $line]
        } elseif {[regexp -- { -(to|through|rise_to|fall_to) } $line]} {
            fail "bound that ignores clock latency with no rule for its outputs: $line"
            continue
        }
        set prefix [regsub { \S+$} $line ""]
        dict for {key ports} $captured {
            lassign $key clock_name port_side arrival
            if {$port_side ne $side || ($to ne "" && $to ne $clock_name)} continue
            set added "$prefix -to \[get_ports \{[join [lsort -unique $ports] " "]\}\] [format %.6f [expr {$value - $arrival * 1e9}]]"
            lappend lines $added
            lappend listed [list added "$prefix ... [llength [lsort -unique $ports]] outputs of $clock_name" "keeps the $side bound of these outputs as the reference pin gave it"]
        }
    }

    set channel [open [ports_sdc $mode $corner].part w]
    puts $channel "# Port constraints of mfd_top in $mode at $corner, from [shown $held]"
    foreach entry $listed {
        lassign $entry what item reason
        puts $channel "# [string map {_ " "} $what]: $item ($reason)"
    }
    puts $channel [join $lines \n]
    close $channel
    foreach entry $listed {
        lassign $entry what item reason
        fact listed $what $item $reason
    }
    if {!$failures} {
        file rename -force [ports_sdc $mode $corner].part [ports_sdc $mode $corner]
        puts "== $label: wrote [file tail [ports_sdc $mode $corner]], [llength $lines] constraints, [llength $listed] listed"
    }
    stop
}

# Check every input before any session starts
puts "== view check: levels $levels, modes $modes, corners $corners, results in [shown $work]"
puts "== view check: slice views [join [lmap corner $corners { shown [view_lib mfd_slice $corner] }] {, }]"
puts "== view check: top views [join [lmap corner $corners { shown [view_lib mfd_top $corner] }] {, }]"
puts "== view check: extra view constraints [expr {$extra_sdc eq "" ? "none" : [shown $extra_sdc]}]"
foreach corner $corners {
    if {![info exists corner_name($corner)]} {
        puts "FAIL unknown corner $corner"
        puts "VIEW CHECK FAIL"
        exit 1
    }
}
foreach level $levels {
    if {$level ni {mfd_slice mfd_top}} {
        puts "FAIL unknown level $level"
        puts "VIEW CHECK FAIL"
        exit 1
    }
}
file delete -force $work/sessions
file mkdir $work/sessions

# Run the sessions, a few at once
# Each session loads one corner alone. The top's sessions wait for the
# port constraints that the slice's flat session of their mode and corner
# writes; a missing file then fails them as a missing input.
set queue {}
foreach mode $modes {
    foreach corner $corners {
        if {"mfd_slice" in $levels} { lappend queue [list slice_view $mode $corner] }
        lappend queue [list slice_flat $mode $corner]
    }
}
if {"mfd_top" in $levels} {
    foreach mode $modes {
        foreach corner $corners { lappend queue [list top_flat $mode $corner] [list top_view $mode $corner] }
    }
}
set sessions $queue
set finished_sessions {}
set running 0
set started [clock seconds]

proc session_output {channel log name session} {
    if {[gets $channel line] >= 0} {
        puts $log $line
        if {[regexp {^(==|FAIL|Error|  )} $line]} { puts "[format %-24s $name] $line" }
        return
    }
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    catch {close $channel}
    close $log
    lappend ::finished_sessions $session
    incr ::running -1
    next_session
}

proc ready {session} {
    lassign $session kind mode corner
    if {$kind eq "slice_flat" && [flat_reads_resolved]} { return [expr {[list slice_view $mode $corner] in $::finished_sessions}] }
    if {$kind ni {top_flat top_view}} { return 1 }
    return [expr {[list slice_flat $mode $corner] in $::finished_sessions}]
}

proc next_session {} {
    while {$::running < $::jobs} {
        set index -1
        foreach session $::queue {
            incr index
            if {[ready $session]} break
        }
        if {$index < 0 || ![ready [lindex $::queue $index]]} break
        set session [lindex $::queue $index]
        set ::queue [lreplace $::queue $index $index]
        lassign $session kind mode corner
        set name "$mode $corner $kind"
        set log [open [session_base $kind $mode $corner].log w]
        set ::env(VIEW_SESSION) $session
        set channel [open |[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit $::script 2>@1] r]
        unset ::env(VIEW_SESSION)
        fconfigure $channel -blocking 0 -buffering line
        fileevent $channel readable [list session_output $channel $log $name $session]
        incr ::running
    }
    if {!$::running} { set ::finished 1 }
}

next_session
vwait finished
set seconds [expr {[clock seconds] - $started}]

# Gather the facts of every session
set problems {}
foreach session $sessions {
    lassign $session kind mode corner
    set file [session_base $kind $mode $corner].tsv
    if {![file readable $file]} {
        lappend problems "$mode $corner $kind: session ended without results, see [shown [file rootname $file].log]"
        continue
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "end"} { lappend problems "$mode $corner $kind: session results are incomplete" }
    foreach line $lines {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            end {}
            figure { dict set figures $kind $mode $corner [lindex $fields 1] [lindex $fields 2] }
            fail { lappend problems "$mode $corner $kind: [lindex $fields 1]" }
            reference { lappend references [list $mode $corner {*}[lrange $fields 1 end]] }
            listed { dict set listings $mode $corner [lrange $fields 1 end] 1 }
            supply { dict set supply_pins [expr {[lindex $fields 1] eq "u_top" ? "mfd_top" : "mfd_slice"}] [lindex $fields 2] [lindex $fields 3] }
            port - original {
                lassign $fields tag instance name direction setup hold constant
                if {[llength $fields] != 7 || ![regexp {^(-|-?\d+\.\d+)$} $setup] || ![regexp {^(-|-?\d+\.\d+)$} $hold]} {
                    lappend problems "$mode $corner $kind: unparsed line: $line"
                    continue
                }
                set side [expr {[string match *_view $kind] ? "view" : "flat"}]
                set level [expr {$instance eq "-" ? "mfd_top" : "mfd_slice"}]
                if {$tag eq "original"} { set side original }
                dict set directions $level $name $direction
                foreach check {setup hold} slack [list $setup $hold] {
                    # Keep the worst bit over the four slices, and a constant only if all four hold it
                    set key [list $level $mode $corner $check $name $side]
                    if {![info exists slack_of($key)]} {
                        set slack_of($key) $slack
                        set constant_of($key) $constant
                        continue
                    }
                    if {$slack ne "-" && ($slack_of($key) eq "-" || $slack < $slack_of($key))} { set slack_of($key) $slack }
                    set constant_of($key) [expr {$constant_of($key) && $constant}]
                }
            }
            default { lappend problems "$mode $corner $kind: unparsed line: $line" }
        }
    }
}

# Write a table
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

# Print a slack in ns to the picosecond
proc shown_ns {value} { expr {$value eq "-" ? "-" : [format %.3f $value]} }

# Sort port bits by name and index
proc bit_order {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b index_b
    if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
    return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

# Judge every port bit
# The view must never be more optimistic than the flat design. A figure on
# one side only fails, and so does a bit without paths, unless both sides hold
# it at a constant or VIEW_CHECK_NO_PATH names it.
if {![info exists directions]} { set directions {} }
set failing {}
set unjudged {}
set tables {}
set optimism {}
set pessimism {}
foreach level $levels {
    set rows {}
    if {![dict exists $directions $level]} {
        lappend problems "$level: no port was timed"
        continue
    }
    set names [lsort -command bit_order [dict keys [dict get $directions $level]]]
    foreach name $names {
        regsub {\[\d+\]$} $name {} group
        foreach mode $modes {
            foreach corner $corners {
                set limit [bound $level $corner]
                if {$limit eq "" && "$level $corner" ni $unjudged} { lappend unjudged "$level $corner" }
                if {$limit ne "" && ![string is double -strict $limit]} {
                    lappend problems "$level $corner: pessimism bound '$limit' is no number of ns"
                    set limit ""
                }
                foreach check {setup hold} {
                    set view_key [list $level $mode $corner $check $name view]
                    set flat_key [list $level $mode $corner $check $name flat]
                    set view [expr {[info exists slack_of($view_key)] ? $slack_of($view_key) : "-"}]
                    set flat [expr {[info exists slack_of($flat_key)] ? $slack_of($flat_key) : "-"}]
                    set view_constant [expr {[info exists constant_of($view_key)] && $constant_of($view_key)}]
                    set flat_constant [expr {[info exists constant_of($flat_key)] && $constant_of($flat_key)}]
                    set difference -
                    if {$view ne "-" && $flat ne "-"} {
                        set gap [expr {$flat - $view}]
                        set difference [format %.3f $gap]
                        set key [list $level $mode $corner $check]
                        if {![dict exists $pessimism $key] || $gap > [lindex [dict get $pessimism $key] 0]} {
                            dict set pessimism $key [list $gap $name]
                        }
                        if {$gap < -$tolerance_ns} {
                            set verdict "FAIL optimistic"
                            dict set optimism $level $group $check $mode $corner \
                                [expr {[dict exists $optimism $level $group $check $mode $corner] ? max(-$gap, [dict get $optimism $level $group $check $mode $corner]) : -$gap}]
                        } elseif {$limit ne "" && $gap > $limit + $tolerance_ns} {
                            set verdict "FAIL over bound"
                        } else {
                            set verdict pass
                        }
                    } elseif {$view ne "-"} {
                        set verdict "FAIL view only"
                    } elseif {$flat ne "-"} {
                        set verdict "FAIL flat only"
                    } elseif {$view_constant && $flat_constant} {
                        set verdict constant
                    } elseif {![info exists slack_of($view_key)] || ![info exists slack_of($flat_key)]} {
                        set verdict "FAIL not timed"
                    } elseif {"$level:$name" in $no_path || "$level:$name:$check" in $no_path} {
                        set verdict "no path, allowed"
                    } else {
                        set verdict "FAIL no path"
                    }
                    set row [list $name $mode $corner $check [shown_ns $view] [shown_ns $flat] $difference $verdict]
                    lappend rows $row
                    if {[string match FAIL* $verdict]} { lappend failing [list $level {*}$row] }
                }
            }
        }
    }
    set columns {port mode corner check view_ns flat_ns difference_ns verdict}
    set channel [open $work/$level.txt w]
    puts $channel "Slack of the $level view against flat timing at each port bit (ns), worst bit over the slice instances"
    puts $channel ""
    puts $channel [table $columns $rows]
    close $channel
    lappend tables $level [llength $rows]
}

# Check the converted port constraints against the original ones
# The second flat session must time every top port as the first did.
set conversion_rows {}
if {"mfd_top" in $levels} {
    foreach mode $modes {
        foreach corner $corners {
            set worst_gap ""
            set count 0
            foreach check {setup hold} {
                foreach name [expr {[dict exists $directions mfd_top] ? [dict keys [dict get $directions mfd_top]] : {}}] {
                    set original_key [list mfd_top $mode $corner $check $name original]
                    set flat_key [list mfd_top $mode $corner $check $name flat]
                    if {![info exists slack_of($original_key)] || ![info exists slack_of($flat_key)]} continue
                    incr count
                    set before $slack_of($original_key)
                    set after $slack_of($flat_key)
                    if {($before eq "-") != ($after eq "-")} {
                        lappend problems "$mode $corner: $name $check is timed under one of the original and converted port constraints only"
                        continue
                    }
                    if {$before eq "-"} continue
                    set gap [expr {abs($after - $before)}]
                    if {$worst_gap eq "" || $gap > [lindex $worst_gap 0]} { set worst_gap [list $gap $name $check] }
                    if {$gap > $tolerance_ns} {
                        lappend problems "$mode $corner: $name $check slack [shown_ns $after] ns under the converted port constraints, [shown_ns $before] ns under the original ones"
                    }
                }
            }
            if {!$count} continue
            lassign $worst_gap gap name check
            lappend conversion_rows [list $mode $corner $count [format %.3f $gap] "$name $check"]
        }
    }
}

# Find the worst optimism of each port group
set rows {}
dict for {level groups} $optimism {
    foreach group [lsort [dict keys $groups]] {
        foreach check {setup hold} {
            foreach mode $modes {
                set row [list $level $group $check $mode]
                set any 0
                foreach corner $corners {
                    if {[dict exists $groups $group $check $mode $corner]} {
                        lappend row [format %.3f [dict get $groups $group $check $mode $corner]]
                        set any 1
                    } else {
                        lappend row -
                    }
                }
                if {$any} { lappend rows $row }
            }
        }
    }
}
set optimism_table [table [list level group check mode {*}[lmap corner $corners { string cat $corner _ns }]] $rows]

# Write the summary
set text [list "Liberty views against flat timing, from [shown $top_netlist] and [shown $slice_netlist]" ""]
lappend text "Views: [join [lmap level $levels { join [lmap corner $corners { shown [view_lib $level $corner] }] {, } }] {, }]"
lappend text "Extra view constraints: [expr {$extra_sdc eq "" ? "none" : [shown $extra_sdc]}]" ""
set rows {}
foreach session $sessions {
    lassign $session kind mode corner
    set row [list $kind $mode $corner]
    foreach name {setup_ns hold_ns seconds} {
        lappend row [expr {[dict exists $figures $kind $mode $corner $name] ? [dict get $figures $kind $mode $corner $name] : "-"}]
    }
    lappend rows $row
}
lappend text "Sessions" "" [table {session mode corner setup_ns hold_ns run_s} $rows] ""
lappend text "Worst optimism of the views (view slack above flat slack) by port group, check and mode (ns)" "" $optimism_table ""
set rows {}
dict for {key entry} $pessimism {
    lassign $entry gap name
    if {$gap <= $tolerance_ns} continue
    lassign $key level mode corner check
    set limit [bound $level $corner]
    lappend rows [list $level $mode $corner $check [format %.3f $gap] $name [expr {$limit eq "" ? "none" : $limit}]]
}
lappend text "Largest pessimism of the views (flat slack above view slack) by mode, corner and check (ns)" ""
lappend text [table {level mode corner check pessimism_ns port bound_ns} $rows] ""
if {[info exists references]} {
    set rows [lsort -unique $references]
    lappend text "Reference pins of the top's port delays in the flat design, with the arrival added" ""
    lappend text [table {mode corner clock side pin arrival_ns} $rows] ""
}
if {[llength $conversion_rows]} {
    lappend text "Top ports under the converted port constraints against the original ones (largest slack difference, ns)" ""
    lappend text [table {mode corner figures difference_ns where} $conversion_rows] ""
}
if {[info exists listings]} {
    set rows {}
    dict for {mode by_corner} $listings {
        dict for {corner items} $by_corner {
            dict for {item -} $items { lappend rows [list $mode $corner {*}$item] }
        }
    }
    lappend text "Constraints of the top's SDC that the port constraints change or leave out" ""
    lappend text [table {mode corner action constraint reason} $rows] ""
}
if {[info exists supply_pins]} {
    dict for {level pins} $supply_pins {
        lappend text "Supply pins of the $level view, declared as [join [lsort -unique [dict values $pins]] {, }] without timing and not compared: [join [dict keys $pins] {, }]"
    }
    lappend text ""
}
foreach {level count} $tables { lappend text "Table of $level: [shown $work/$level.txt], $count lines" }
lappend text ""
foreach item $unjudged { lappend text "Pessimism of [lindex $item 0] at [lindex $item 1] not judged: no bound given" }
file mkdir $work
set channel [open $work/summary.txt w]
puts $channel [join $text \n]
close $channel
puts ""
puts [join $text \n]

# Report the verdict
set channel [open $work/failures.txt w]
foreach problem $problems {
    puts "FAIL $problem"
    puts $channel "FAIL $problem"
}
foreach row $failing {
    lassign $row level name mode corner check view flat difference verdict
    set line "FAIL $level $name $mode $corner $check view $view flat $flat difference $difference: [string range $verdict 5 end]"
    puts $line
    puts $channel $line
}
close $channel
foreach item $unjudged { puts "NOTE pessimism of [lindex $item 0] at [lindex $item 1] not judged: no bound given" }
set verdict [expr {[llength $problems] || [llength $failing] ? "VIEW CHECK FAIL" : "VIEW CHECK PASS"}]
set channel [open $work/summary.txt a]
puts $channel "$verdict, with [llength $problems] session problems and [llength $failing] failing port lines, after $seconds s."
close $channel
puts "Results in [shown $work] after $seconds s"
puts $verdict
exit [expr {$verdict ne "VIEW CHECK PASS"}]
