# Flow check after global placement

set read_sdc_later 1
source $::env(FLOW_DIR)/common/open.tcl
set mode $::env(CHECK_MODE)
set failures {}
set report [open $output w]

# Record one check
proc verdict {name problems {note ""}} {
  global failures report mode
  set count [llength $problems]
  set line [format "%-8s %-6s %-22s %6d %s" $::level $mode $name $count $note]
  puts $report [expr {$count ? "FAIL $line" : "pass $line"}]
  foreach problem [lrange $problems 0 19] {
    puts $report "    $problem"
  }
  if {$count} {
    lappend failures $name
  }
}

# Read the mode's constraints
# A name that matches nothing is only a warning to the timer, so it is caught here.
tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|Warning|ERROR|Error} $line]} {
    lappend unmatched [string trim $line]
  }
}
verdict "sdc names" $unmatched [file tail $::env(SDC)]

# Find unconstrained endpoints
# Until the chains are stitched, scan data pins stay open and the scan outputs
# have no path, so both are counted apart and do not fail the check. Once no
# scan data pin is open, an untimed scan output fails like any other endpoint.
tee -quiet -variable setup_log {check_setup -verbose}
set unconstrained {}
set scan_outputs {}
set other_warnings {}
set open_scan_inputs 0
set section ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: .*unconstrained endpoints} $line]} {
    set section endpoints
  } elseif {[regexp {^Warning} $line]} {
    set section other
    lappend other_warnings [string trim $line]
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section eq "endpoints"} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [string match */SCD $name] && [$pin net] eq "NULL"} {
      incr open_scan_inputs
    } elseif {[string match {scan_out\[*\]} $name]} {
      lappend scan_outputs $name
    } else {
      lappend unconstrained $name
    }
  }
}
if {$open_scan_inputs == 0} {
  lappend unconstrained {*}$scan_outputs
  set scan_outputs {}
}
verdict "unconstrained" $unconstrained \
  "($open_scan_inputs scan data pins and [llength $scan_outputs] scan outputs await stitching)"
verdict "timing setup" $other_warnings

# Check the macros
# Each lies inside the core, on the manufacturing grid and on the rows' grid,
# and overlaps no other.
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend illegal "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend illegal "$name is off the site and row grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict "macros" $illegal "([llength $macros] macros)"

# Check the supplies
# Every supply pin of every instance is on the net of its kind, and each net
# reaches all of them through the grid.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] is open"
    } elseif {[$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {tee -quiet -variable grid_log [list check_power_grid -net $net]} message]} {
    lappend unconnected "$net: $message"
    foreach line [split $grid_log "\n"] {
      if {[regexp {Unconnected|floating|not connected} $line]} {
        lappend unconnected [string trim $line]
      }
    }
  }
}
verdict "supplies" $unconnected

close $report
if {[llength $failures]} {
  puts "== $level: flow check failed in $mode: [join $failures {, }]"
  exit 1
}
puts "== $level: flow check passed in $mode"
