# On-chip variation that a level's timing views leave out at its inputs

# The Liberty views are written without derates (flow/common/abstract.tcl),
# so a setup or hold arc at an input holds the level's own path from the pin
# to its first register, and that register's clock tree, at their nominal
# delays. A timer that derates the views' cells derates their delay arcs but
# not their check arcs. For each input this script times the worst path from
# the pin on the handed-over netlist and SPEF twice, with the SDC's derates
# and without them, and reports what the derates add inside the level: for
# setup at slow, the wire's late part and the capture clock's early part;
# for hold at fast, the wire's early part and the capture clock's late part.
# That is the margin to add at the pin when the views are timed instead of
# the netlist. The result is a table per input group (worst bit).

set level $::env(LEVEL)
set corners {slow fast}
set output $::env(OUTPUT)

source [file join [file dirname [file normalize [info script]]] read_handoff.tcl]
read_handoff_views $level $corners

# Part of the worst path from a pin inside the level: {data capture_clock}
# The port's line gives the time at the pin, the first data arrival line the
# time at the register, and the capture side's clock network delay line the
# capture clock's latency. A report without all three fails the script.
proc inside_delays {port path_delay corner} {
  sta::redirect_string_begin
  report_checks -from $port -path_delay $path_delay -corner $corner -digits 4
  set text [sta::redirect_string_end]
  if {[regexp {No paths found} $text]} {
    return {}
  }
  set pin_time ""
  set arrival ""
  set capture_clock ""
  foreach line [split $text "\n"] {
    if {$pin_time eq "" && [regexp {^\s+[-0-9.]+\s+([-0-9.]+) [v^] (\S+) \(in\)$} $line -> time name]
        && $name eq [get_full_name $port]} {
      set pin_time $time
    } elseif {$pin_time ne "" && $arrival eq "" && [regexp {^\s+([-0-9.]+)\s+data arrival time$} $line -> time]} {
      set arrival $time
    } elseif {$arrival ne "" && $capture_clock eq ""
              && [regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)$} $line -> delay]} {
      set capture_clock $delay
    }
  }
  # A path bounded by set_max_delay or set_min_delay (the resets into their
  # synchronizers) has no capture clock: only its wire counts.
  if {$capture_clock eq "" && [regexp -line {^\s+[-0-9.]+\s+[-0-9.]+\s+(max|min)_delay$} $text]} {
    set capture_clock 0.0
  }
  if {$pin_time eq "" || $arrival eq "" || $capture_clock eq ""} {
    error "unparsed path report from [get_full_name $port] at $corner:\n$text"
  }
  return [list [expr {$arrival - $pin_time}] $capture_clock]
}

# Time every input port with and without the derates
# Clock ports are left out.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend ports $port
  }
}
proc time_ports {ports} {
  set delays {}
  foreach port $ports {
    dict set delays [get_full_name $port] setup [inside_delays $port max slow]
    dict set delays [get_full_name $port] hold [inside_delays $port min fast]
  }
  return $delays
}
set derated [time_ports $ports]
unset_timing_derate
set nominal [time_ports $ports]

# Worst bit of each group
set groups {}
dict for {name checks} $derated {
  regsub {\[\d+\]$} $name {} group
  foreach check {setup hold} {
    set with [dict get $checks $check]
    set without [dict get $nominal $name $check]
    if {![llength $with] || ![llength $without]} {
      continue
    }
    lassign $with data_with clock_with
    lassign $without data_without clock_without
    # Setup: later data and earlier capture; hold: earlier data and later capture
    if {$check eq "setup"} {
      set added [expr {($data_with - $data_without) + ($clock_without - $clock_with)}]
    } else {
      set added [expr {($data_without - $data_with) + ($clock_with - $clock_without)}]
    }
    if {![dict exists $groups $group $check] || [lindex [dict get $groups $group $check] 0] < $added} {
      dict set groups $group $check [list $added $name $data_without $clock_without]
    }
  }
}
if {![dict size $groups]} {
  error "no input of $level has a timed path"
}

# Write the table
set columns {group setup_slow_ns setup_worst_bit data_nom_ns clock_nom_ns hold_fast_ns}
set widths {14 13 24 11 12 12}
proc table_line {widths values} {
  join [lmap width $widths value $values {format %-${width}s $value}] "  "
}
proc number {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}
set rule [table_line $widths [lmap width $widths {string repeat = $width}]]
set file [open $output w]
puts $file "Derates left out of the $level views at each input group, from [file tail $::env(SDC)]"
puts $file ""
puts $file $rule
puts $file [string trimright [table_line $widths $columns]]
puts $file $rule
foreach group [lsort [dict keys $groups]] {
  set setup [expr {[dict exists $groups $group setup] ? [dict get $groups $group setup] : {- - - -}}]
  set hold [expr {[dict exists $groups $group hold] ? [lindex [dict get $groups $group hold] 0] : {-}}]
  lassign $setup added bit data clock
  puts $file [string trimright [table_line $widths [list $group [number $added] $bit [number $data] [number $clock] [number $hold]]]]
}
puts $file $rule
close $file
puts "== $level: wrote [file tail $output] ([dict size $groups] input groups)"
