# Hand-off constraints load check

set level $::env(LEVEL)
set corners $::env(CORNERS)
set log_file $::env(LOG)
file delete $log_file
puts "== $level: loading [file tail $::env(SDC)] on [file tail $::env(NETLIST)]"

# Read the handed-over views
# Everything the session prints from here goes to the log alone, which is
# judged below.
sta::redirect_file_begin $log_file
source [file join [file dirname [file normalize [info script]]] read_handoff.tcl]
set failed [catch {
  read_handoff_views $level $corners

  # Report the worst slack at each corner
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "worst setup slack %s %.3f ns" $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    puts [format "worst hold slack %s %.3f ns" $corner [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
} message]
if {$failed} {
  puts [expr {[string match Error* $message] ? $message : "Error: $message"}]
}
sta::redirect_file_end

# Judge every line of the log
# Only the slack lines are expected. A warning (such as an object that the SDC
# names and the netlist lacks), an error or any other line fails the check, and
# so does a slack line that is missing.
set problems {}
set slacks {}
if {[catch {open $log_file} log]} {
  lappend problems "no log: $log"
} else {
  foreach line [split [read $log] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^worst (setup|hold) slack (\S+) (-?[0-9]+\.[0-9]+) ns$} $line -> check corner slack]} {
      dict set slacks $check $corner $slack
      puts $line
    } elseif {[regexp {^(Warning|Error)} $line]} {
      lappend problems $line
    } else {
      lappend problems "unparsed line: $line"
    }
  }
  close $log
}
foreach check {setup hold} {
  foreach corner $corners {
    if {![dict exists $slacks $check $corner]} {
      lappend problems "no worst $check slack at $corner"
    }
  }
}

# Print the problems and the verdict
foreach problem $problems {
  puts $problem
}
if {[llength $problems]} {
  puts "== $level: FAIL, [llength $problems] problems loading [file tail $::env(SDC)]"
  exit 1
}
puts "== $level: PASS, [file tail $::env(SDC)] loads cleanly"
exit 0
