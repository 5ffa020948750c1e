#!/usr/bin/env tclsh
# Synthesized cell count

if {[llength $argv] != 1} {
  puts stderr "usage: count_cells.tcl NETLIST"
  exit 2
}

# Count instances by master
set counts [dict create]
set file [open [lindex $argv 0]]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(sg13g2_\w+|RM_IHPSG13_\w+|mfd_slice)\s+\S+\s*\($} $line -> master]} {
    dict incr counts $master
  }
}
close $file

# Split buffers and ties from the logic
set total 0
set buffers 0
set ties 0
set macros 0
dict for {master count} $counts {
  incr total $count
  if {[regexp {^sg13g2_buf_} $master]} {
    incr buffers $count
  } elseif {[regexp {^sg13g2_tie} $master]} {
    incr ties $count
  } elseif {![regexp {^sg13g2_} $master]} {
    incr macros $count
  }
}
set logic [expr {$total - $buffers - $ties}]

puts [format "%-24s %8d" "cells" $total]
puts [format "%-24s %8d" "buffers" $buffers]
puts [format "%-24s %8d" "ties" $ties]
puts [format "%-24s %8d" "macros and blocks" $macros]
puts [format "%-24s %8d" "logic cells" $logic]
