# Lift the early branches of a built register tree
#
# At the top, in run M1, the registers near the tree's root (refinement, the
# report transmitter, the sequencer) got the clock up to 0.4 ns before the
# registers' mean at slow. Each round finds the highest tree nets whose
# registers all lie more than a tolerance below the target and puts buffers
# ahead of them; registers on a net with later neighbours get a buffer of
# their own. cts.tcl lifts to the mean, after late_branch.tcl has brought the
# latest leaves down to it.
#
# Needs pin_arrival from cts.tcl and clock_cells.tcl.

# A register's clock arrival, or "" where clk does not reach it rising
proc lift_arrival {pin} {
  if {[catch {pin_arrival $pin} arrival]} {
    if {![dict exists $::lift_unknown $pin]} {
      dict set ::lift_unknown $pin 1
      puts "lift: no rising clk arrival at $pin ($arrival)"
    }
    return ""
  }
  return $arrival
}
set ::lift_unknown {}

# Latest register arrival below a net, memoized in ::lift_latest
# Returns "" where no register hangs below.
proc lift_latest {net} {
  set key [$net getName]
  if {[dict exists $::lift_latest $key]} {
    return [dict get $::lift_latest $key]
  }
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_is_register $inst]} {
      set arrival [lift_arrival [$inst getName]/[[$iterm getMTerm] getName]]
    } else {
      set child [clock_output_net $inst]
      if {$child eq ""} {
        continue
      }
      set arrival [lift_latest $child]
    }
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  dict set ::lift_latest $key $latest
  return $latest
}

# Collect the load pins to delay below a net, as {pin gap} pairs
proc lift_collect {net target tolerance} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[clock_is_register $inst]} {
      set latest [lift_arrival $pin]
      set child ""
    } else {
      set child [clock_output_net $inst]
      if {$child eq ""} {
        continue
      }
      set latest [lift_latest $child]
    }
    if {$latest eq ""} {
      continue
    }
    if {$latest < $target - $tolerance} {
      lappend found [list $pin [expr {$target - $latest}]]
    } elseif {$child ne ""} {
      lappend found {*}[lift_collect $child $target $tolerance]
    }
  }
  return $found
}

# Delay the early branches below a clock net towards a target arrival
# Each round puts floor(gap / step) buffers, at least one, ahead of every
# branch found, and then measures again.
proc lift_early_branches {root_net target tolerance step rounds} {
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # A timing query brings the arrivals up to date after the last round
    mean_clock_arrival clk slow
    set ::lift_latest {}
    set found [lift_collect $root_net $target $tolerance]
    if {![llength $found]} {
      break
    }
    foreach item $found {
      lassign $item pin gap
      set count [expr {max(1, int(floor($gap / $step)))}]
      for {set k 0} {$k < $count} {incr k} {
        incr ::lift_index
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin] \
          -buffer_name clk_lift_$::lift_index -net_name clk_lift_net_$::lift_index
        incr inserted
      }
    }
    puts [format "lift round %d: %d branches delayed, %d buffers so far" $round [llength $found] $inserted]
    detailed_placement
    estimate_parasitics -placement
  }
  return $inserted
}
