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

# Setup-missing endpoints of the clk group: a list of {pin slack}
# The flow-only path delay group (scan ports under the crossing bound) is
# left out: delaying a clock cannot serve it.
proc skew_failing_endpoints {} {
  sta::redirect_string_begin
  report_checks -path_delay max -path_group clk -group_path_count 1000 -endpoint_path_count 1 -format end -slack_max 0
  set text [sta::redirect_string_end]
  set endpoints {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend endpoints [list $pin $slack]
    }
  }
  return $endpoints
}

proc skew_is_register {inst} {
  return [regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]
}

# Delay the capturing leaves
#   margin     setup slack aimed for at the misses, and kept on launched paths
#   late_limit how far after the registers' mean a delayed register may lie
#   step       the delay of one sg13g2_buf_2 ahead of a leaf at slow
proc useful_skew {margin late_limit step} {
  set block [ord::get_db_block]
  set register_mean [mean_clock_arrival clk slow]

  # Group the misses by the leaf buffer that clocks them
  set need {}
  foreach endpoint [skew_failing_endpoints] {
    lassign $endpoint name slack
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    if {![skew_is_register $inst]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL"} {
      continue
    }
    set leaf [[$clock_net getFirstOutput] getInst]
    if {![regexp {^sg13g2_buf_} [[$leaf getMaster] getName]]} {
      continue
    }
    set miss [expr {$margin - $slack}]
    set key [$leaf getName]
    if {![dict exists $need $key] || [dict get $need $key] < $miss} {
      dict set need $key $miss
    }
  }

  # Delay each leaf as far as its registers allow
  set index 0
  set delayed 0
  dict for {leaf_name miss} $need {
    set leaf [$block findInst $leaf_name]
    set room 1e9
    set pure 1
    set latest 0.0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
        continue
      }
      if {![skew_is_register $inst]} {
        set pure 0
        break
      }
      set launch [get_property [get_pins [$inst getName]/Q] slack_max]
      set room [expr {min($room, $launch - $margin)}]
      set latest [expr {max($latest, [get_property [get_pins [$inst getName]/CLK] arrival_max_rise])}]
    }
    if {!$pure} {
      puts [format "useful skew: %s drives more than registers, left" $leaf_name]
      continue
    }
    set room [expr {min($room, $register_mean + $late_limit - $latest)}]
    set count [expr {int(ceil(min($miss, $room) / $step))}]
    while {$count > 0 && $count * $step > $room} {
      incr count -1
    }
    puts [format "useful skew: %s needs %.3f ns, room %.3f ns, %d buffers" $leaf_name $miss $room $count]
    if {$count <= 0} {
      continue
    }
    lassign [$leaf getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      incr index
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $leaf_name/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_skew_$index -net_name eco_skew_net_$index
    }
    incr delayed
  }
  puts "useful skew: $delayed of [dict size $need] leaves delayed, $index buffers"
}
