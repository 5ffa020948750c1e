# Mending ECO on the routed database
#
# The last stage of each level. It repairs, by resizing cells in place on the
# extracted wires of its input, what the level still misses against two of
# its targets:
# - setup below the margin: the gates of the worst path are tried at each
#   other drive strength of their function, one at a time, and the change
#   that raises the worst setup slack most is kept, as long as the worst hold
#   slack and the slew and capacitance limits hold; then the next worst path,
#   until the margin is reached or no change helps;
# - utilization above the level's limit (max_utilization_pct in
#   flow/LEVEL/targets.tcl, counted as the targets check counts it): logic
#   gates with the most setup slack take a smaller drive of their function,
#   each kept only if the level's worst setup and hold slacks stay where they
#   were, until the area is under the limit by area_margin_pct.
# A resized cell keeps its nets, so the extracted wires of every other net
# still time the change; only the resized cells' own nets are routed again,
# after the cells are legalized with all others locked. Routing violations
# and antennas that this leaves are repaired as in the closing ECO. The stage
# reports the result on its extracted wires and does not judge it: sign-off
# and the targets check do.
#
# On the closed top of run F1 (-0.0013 ns at the clock-gate enable of
# candidate-list entry 7) the removal of a buffer that fed only another
# buffer read +0.028 ns on the old wires and -0.0026 ns once its new net was
# routed (scratch run F3a); resizing keeps the wires that time it.

set routed_input 1
source $::env(FLOW_DIR)/common/open_built.tcl
source $flow_dir/common/grt_setup.tcl
source $flow_dir/common/extract.tcl
if {[file exists $flow_dir/$level/targets.tcl]} {
  source $flow_dir/$level/targets.tcl
}
report_routed "before the mending ECO"

set setup_margin 0.02
set hold_margin 0.05
set area_margin_pct 0.05
set area_slack 0.5
set max_moves 20
set drc_report [file rootname $output].drc.rpt
set route_options [list -output_drc $drc_report -or_seed 42 -droute_end_iter 10 -verbose 1]

# Worst slack in ns, from the worst path of each path group
# The timer's own worst slack (sta::worst_slack_cmd) goes wrong here: on the
# slice of run F1, with the worst hold slack asked for first, a downsized
# gate and a pin's slack, it read -2.68 ns where every path report read
# +0.0565 ns (scratch run F3a).
proc worst {kind} {
  set slack 1e30
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# Every drive strength of a master's function, sg13g2_FUNCTION_DRIVE
# Flops, latches, clock gates, delay cells, diodes, fill and ties are left.
proc drive_family {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+?)_([0-9]+)$} [$master getName] -> function drive]
      || [regexp {sdf|dfr|dll|lgcp|dly|antenna|fill|decap|tie} $function]} {
    return {}
  }
  set family {}
  foreach strength {1 2 4 8 16} {
    set other [[ord::get_db] findMaster ${function}_$strength]
    if {$other ne "NULL"} {
      lappend family $other
    }
  }
  return $family
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Pins over their slew or capacitance limit
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# A cell's output net, or NULL for a clock net or none
proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        return NULL
      }
      return $iterm
    }
  }
  return NULL
}

set resized [dict create]
set limits_before [limit_violators]
set hold_floor [expr {min([worst min], $hold_margin)}]
puts [format "== mending ECO: worst setup %.4f ns, worst hold %.4f ns, %d pins over slew or capacitance limits" \
  [worst max] [worst min] [llength $limits_before]]

# Setup: resize on the worst path while it is below the margin
# The path is read to the end before any cell changes, since a change frees
# the path objects.
for {set move 1} {$move <= $max_moves && [worst max] < $setup_margin} {incr move} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        lappend cells [$iterm getInst]
      }
    }
  }
  unset path
  set base [worst max]
  set trials {}
  foreach inst $cells {
    set master [$inst getMaster]
    if {[signal_output $inst] eq "NULL"} {
      continue
    }
    foreach other [drive_family $master] {
      if {$other eq $master} {
        continue
      }
      replace_cell [$inst getName] [$other getName]
      if {[worst min] >= $hold_floor} {
        lappend trials [list [worst max] $inst $other]
      }
      replace_cell [$inst getName] [$master getName]
    }
  }
  set kept 0
  foreach trial [lsort -real -decreasing -index 0 $trials] {
    lassign $trial slack inst other
    if {$slack <= $base + 0.0005} {
      break
    }
    set master [$inst getMaster]
    replace_cell [$inst getName] [$other getName]
    if {[llength [limit_violators]] > [llength $limits_before]} {
      replace_cell [$inst getName] [$master getName]
      continue
    }
    puts [format "mending ECO: %s %s to %s for %s, worst setup %.4f to %.4f ns" \
      [$inst getName] [$master getName] [$other getName] $endpoint $base [worst max]]
    if {![dict exists $resized [$inst getName]]} {
      dict set resized [$inst getName] [$master getName]
    }
    set kept 1
    break
  }
  if {!$kept} {
    puts [format "mending ECO: no resizing on the path to %s raises the worst setup slack (%.4f ns)" $endpoint $base]
    break
  }
}
puts [format "== mending ECO: %d cells resized for setup, worst setup %.4f ns, worst hold %.4f ns" \
  [dict size $resized] [worst max] [worst min]]

# Utilization, as the targets check counts it: cells other than fill and
# taps, macros included, over the core
proc utilization_pct {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set used [expr {$used + [master_area $master]}]
    }
  }
  return [list [expr {100.0 * $used / $core_area}] $core_area]
}

if {[info exists max_utilization_pct]} {
  lassign [utilization_pct] utilization core_area
  set excess [expr {($utilization - $max_utilization_pct + $area_margin_pct) / 100.0 * $core_area}]
  puts [format "== mending ECO: utilization %.3f%% against %.1f%%, %.0f um2 to take off" \
    $utilization $max_utilization_pct [expr {max(0.0, $excess)}]]
  if {$excess > 0} {
    set setup_floor [worst max]
    set hold_floor [worst min]
    # Logic gates with a smaller drive, by the setup slack at their output
    set candidates {}
    foreach inst [$block getInsts] {
      set family [drive_family [$inst getMaster]]
      set index [lsearch $family [$inst getMaster]]
      if {$index < 1 || [regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set out_pin [signal_output $inst]
      if {$out_pin eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$out_pin getMTerm] getName]] slack_max]
      if {[string is double -strict $slack] && $slack > $area_slack} {
        lappend candidates [list $slack $inst [lindex $family [expr {$index - 1}]]]
      }
    }
    set saved 0.0
    set count 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      if {$saved >= $excess} {
        break
      }
      lassign $candidate - inst smaller
      set master [$inst getMaster]
      set out_pin [signal_output $inst]
      replace_cell [$inst getName] [$smaller getName]
      set slack [get_property [get_pins [$inst getName]/[[$out_pin getMTerm] getName]] slack_max]
      if {$slack < $area_slack || [worst max] < $setup_floor || [worst min] < $hold_floor} {
        replace_cell [$inst getName] [$master getName]
        continue
      }
      set saved [expr {$saved + [master_area $master] - [master_area $smaller]}]
      incr count
      if {![dict exists $resized [$inst getName]]} {
        dict set resized [$inst getName] [$master getName]
      }
    }
    # Undo the downsizings whose pins went over a limit
    foreach pin [limit_violators] {
      if {$pin in $limits_before} {
        continue
      }
      set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
      if {[dict exists $resized [$inst getName]]} {
        set smaller [$inst getMaster]
        replace_cell [$inst getName] [dict get $resized [$inst getName]]
        set saved [expr {$saved - ([master_area [$inst getMaster]] - [master_area $smaller])}]
        dict unset resized [$inst getName]
        incr count -1
      }
    }
    lassign [utilization_pct] utilization
    puts [format "== mending ECO: %d gates downsized, %.0f um2 off, utilization %.3f%%, worst setup %.4f ns, worst hold %.4f ns" \
      $count $saved $utilization [worst max] [worst min]]
  }
}

# Legalize the resized cells with every other cell locked, and route their
# nets again
proc violation_count {report} {
  if {![file exists $report]} {
    error "no detailed-route report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

if {[dict size $resized]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set places [dict create]
  foreach name [dict keys $resized] {
    dict set places $name [[$block findInst $name] getLocation]
  }
  global_route -start_incremental -allow_congestion
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  dict for {name master} $resized {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [dict get $places $name]} {
      puts "mending ECO: $name moved from [dict get $places $name] to [$inst getLocation]"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "== mending ECO: [dict size $resized] cells resized, [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_options
  puts "== mending ECO: [violation_count $drc_report] routing violations"
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "== antenna repair round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route {*}$route_options
    puts "== mending ECO: [violation_count $drc_report] routing violations"
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
} else {
  # Nothing to mend: the input is saved as it is, with its route report
  file copy -force [file rootname $input].drc.rpt $drc_report
  puts "== mending ECO: nothing to resize"
}
check_antennas -report_file [file rootname $output].antenna.rpt
check_placement -verbose
report_design_area
source $flow_dir/common/save.tcl
write_def [file rootname $output].def
extract_routed [file rootname $output].spef
report_routed "after the mending ECO"
puts [format "== mending ECO: worst setup %.4f ns, worst hold %.4f ns on the extracted wires" [worst max] [worst min]]
