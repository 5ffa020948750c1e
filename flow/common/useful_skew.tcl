# Delay the clock of registers that capture the last setup misses
#
# After routing, the top's refinement registers get the clock about 0.15 ns
# before the registers' mean and the candidate list's gated branches about
# 0.37 ns after it, although the clock tree stage balanced both to the mean
# on placement parasitics. The paths from the candidate list into refinement
# then missed setup by up to 0.37 ns in the flow's extracted figures after
# the ECO's first round (scratch run W4), mostly through the skew, and
# sizing them again in a later round cost more after its reroute than it
# gained (scratch run W1).
#
# For each leaf buffer whose registers capture a setup miss, buffers go
# ahead of the leaf to delay its clock by the worst miss and a margin, as
# far as the paths that those registers launch allow, and no further than a
# limit after the registers' mean, so that port registers stay within the
# port skew. Hold into the delayed registers is repaired after, as the ECO
# repairs hold anyway.
#
# A clock gate's enable is checked at the gate's clock pin, which lies a
# gate and a subtree ahead of the gate's registers. In run V3 the enable of
# candidate-list entry 7's gate, launched by the accumulator at 4.03 ns,
# was checked against that pin's clock at 3.19 ns on the capture path,
# while the entry's 29 registers got it at 4.11 to 4.13 ns (mean of all
# registers 3.97 ns), and missed setup by 0.110 ns at sign-off; the leaf
# delays above do not reach it. A gate that captures a miss gets the
# buffers at its clock pin instead, which delays the gate and every
# register below it: the room is bounded by the paths that those registers
# launch, by the enable's hold, and by the same limit after the mean.
#
# Needs clock_cells.tcl and mean_clock_arrival.

# Setup-missing endpoints of the clk group: a list of {pin slack}
# The flow-only path delay group (scan ports under the crossing bound) is
# left out: delaying a clock cannot serve it. So are output ports of the clk
# group, which have no clock pin to delay (spec_ready, missing after the
# first round's reroute in run A3, stopped the stage here).
proc skew_failing_endpoints {} {
  sta::redirect_string_begin
  report_checks -path_delay max -path_group clk -group_path_count 1000 -endpoint_path_count 1 -format end -slack_max 0
  set text [sta::redirect_string_end]
  set endpoints {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      if {![llength [get_pins -quiet $pin]]} {
        continue
      }
      lappend endpoints [list $pin $slack]
    }
  }
  return $endpoints
}

# Worst setup slack of the paths that a register launches, over its outputs
proc skew_launch_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Delay the capturing leaves and clock gates
#   margin     setup slack aimed for at the misses, and kept on launched paths
#   late_limit how far after the registers' mean a delayed register may lie
#   step       the delay of one sg13g2_buf_2 ahead of a leaf or gate at slow
proc useful_skew {margin late_limit step} {
  set block [ord::get_db_block]
  set register_mean [mean_clock_arrival clk slow]

  # Group the misses by the leaf buffer that clocks them, or by the gate
  # whose enable they are: {kind name} -> worst miss
  set need {}
  foreach endpoint [skew_failing_endpoints] {
    lassign $endpoint name slack
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    if {[clock_is_gate $inst]} {
      set key [list gate [$inst getName]]
    } elseif {[clock_is_register $inst]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL"} {
        continue
      }
      set leaf [[$clock_net getFirstOutput] getInst]
      if {![regexp {^sg13g2_buf_} [[$leaf getMaster] getName]]} {
        continue
      }
      set key [list leaf [$leaf getName]]
    } else {
      continue
    }
    set miss [expr {$margin - $slack}]
    if {![dict exists $need $key] || [dict get $need $key] < $miss} {
      dict set need $key $miss
    }
  }

  # Delay each leaf or gate as far as its registers allow
  set delayed 0
  set added 0
  dict for {key miss} $need {
    lassign $key kind cell_name
    set cell [$block findInst $cell_name]
    if {$kind eq "leaf"} {
      # Every load of the leaf is a register or a dummy load
      set pins {}
      set pure 1
      foreach iterm [[[$cell findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [clock_is_dummy_load [$iterm getInst]]} {
          continue
        }
        if {![clock_is_register [$iterm getInst]]} {
          set pure 0
          break
        }
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      if {!$pure} {
        puts [format "useful skew: %s drives more than registers, left" $cell_name]
        continue
      }
      set room 1e9
      set delay_pin $cell_name/A
    } else {
      # The registers below the gate, and the enable's hold
      set pins [clock_sinks [[$cell findITerm GCLK] getNet]]
      set room [expr {[get_property [get_pins $cell_name/GATE] slack_min] - $margin}]
      set delay_pin $cell_name/CLK
    }
    if {![llength $pins]} {
      puts [format "useful skew: %s clocks no register, left" $cell_name]
      continue
    }
    set latest 0.0
    foreach pin $pins {
      set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
      set room [expr {min($room, [skew_launch_slack $inst] - $margin)}]
      set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    set room [expr {min($room, $register_mean + $late_limit - $latest)}]
    set count [expr {int(ceil(min($miss, $room) / $step))}]
    while {$count > 0 && $count * $step > $room} {
      incr count -1
    }
    puts [format "useful skew: %s %s needs %.3f ns, room %.3f ns, %d buffers" $kind $cell_name $miss $room $count]
    if {$count <= 0} {
      continue
    }
    lassign [$cell getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      incr ::skew_index
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $delay_pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_skew_$::skew_index -net_name eco_skew_net_$::skew_index
    }
    incr delayed
    incr added $count
  }
  puts "useful skew: $delayed of [dict size $need] leaves and gates delayed, $added buffers"
}
set ::skew_index 0
