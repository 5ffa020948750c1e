# Post-route ECO on the routed database

# The routed wires' extracted parasitics decide what to repair: slew and
# capacitance by buffering, setup by sizing, and hold. Only the nets whose
# pins changed are routed again, and the router clears its own markers with
# them. Antennas and fill follow in the next stage.
#
# The repairs run in rounds. The rerouted wires can end over a limit again:
# in run V2 the top's ECO buffered two memory-test data pins' driver and
# repaired hold to +0.05 ns before its reroute, and after it the two pins
# read 0.63 ns against 0.595 ns and hold -0.10 ns. A second round on the
# rerouted wires cleared both (scratch run V2e). A further round starts
# while the extracted wires show a setup miss in the clk group, or a hold,
# slew or capacitance miss, five rounds in all at most (three up to run V5,
# whose top ended its third round with 9 memory-test data pins of replica
# banks 2 and 0 over the slew limit, up to 0.648 ns against 0.595 ns at
# sign-off, after that round's reroute). Setup is sized in
# the first round only: on V2's routed top a second round that sized for
# setup again reached +0.03 ns before its reroute of 577 nets and -0.25 ns
# after it, against -0.17 ns before the round (scratch run W1). Later
# rounds delay the clock of the registers that capture the remaining
# misses instead (useful_skew.tcl), which touches a few clock leaves.

# Time with the routed stage's extracted parasitics
set routed_input 1
source $::env(FLOW_DIR)/common/open_built.tcl

# The level's own margins for this stage, where it has any
if {[file exists $flow_dir/$level/eco_margins.tcl]} {
  source $flow_dir/$level/eco_margins.tcl
}

# Reroute with the routing stages' layer reserves
source $flow_dir/common/grt_setup.tcl

source $flow_dir/common/extract.tcl
report_routed "before the ECO"

# Note every cell's master, place and pin nets, to find what the repairs touch
# The pin nets show a swap of a gate's inputs, which keeps master and place.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Pins over a limit, by report_check_types: -max_slew or -max_capacitance
proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc worst_slack {path_delay} {
  sta::redirect_string_begin
  report_worst_slack $path_delay
  set text [sta::redirect_string_end]
  if {![regexp {worst slack (?:max|min) (\S+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

# The signal net on a pin, with its database net, or "" where it has none
proc pin_signal_net {name} {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    return ""
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net getFirstOutput] eq "NULL"} {
    return ""
  }
  return [list $net $db_net]
}

# Put an sg13g2_buf_8 beside a net's driver that takes all of its loads
proc buffer_driver {net db_net} {
  lassign [[[$db_net getFirstOutput] getInst] getLocation] x y
  incr ::slew_index
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew_$::slew_index -net_name eco_slew_net_$::slew_index
}
set ::slew_index 0

source $flow_dir/common/fanout.tcl
source $flow_dir/common/clock_cells.tcl
source $flow_dir/common/useful_skew.tcl
set route_options [list -output_drc $build_dir/5_3_eco.drc.rpt -or_seed 42 -droute_end_iter 10 -verbose 1]

for {set round 1} {$round <= 5} {incr round} {
  if {$round > 1} {
    set setup_misses [llength [skew_failing_endpoints]]
    set hold [worst_slack -min]
    set slew_over [limit_violators -max_slew]
    set cap_over [limit_violators -max_capacitance]
    set over [concat $slew_over $cap_over]
    puts "ECO round $round: setup [worst_slack -max] ns ($setup_misses clk endpoints missing), hold $hold ns, [llength $over] pins over the slew or capacitance limit"
    if {!$setup_misses && $hold >= 0 && ![llength $over]} {
      break
    }
  }

  # Repair
  remove_fillers
  set before [cell_states]
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin 10 -cap_margin 10

  # Buffer the wires over the slew and capacitance limits
  # repair_design judges a wire by its own estimate, not by the extracted
  # parasitics, and passed over gates that drive a detour around the lower
  # bank. After the ECO of run G1, 25 pins were still over the slew limit, up
  # to 4.07 ns on an o21ai_1's wire. In the first round each driver of such a
  # wire gets an sg13g2_buf_8 beside it that takes all of its loads. In later
  # rounds an input still over the slew limit is far from that buffer, at the
  # end of a rerouted wire, and gets an sg13g2_buf_4 at the pin (run V2e); a
  # driver over the slew or capacitance limit gets the sg13g2_buf_8. Later
  # rounds take the pins found before repair_design: on V2's routed top, the
  # two pins over the slew limit after the first reroute no longer showed
  # once repair_design had run, and a second round that looked for them
  # there buffered none (scratch run W1).
  set buffered 0
  if {$round == 1} {
    set slow_nets {}
    foreach name [limit_violators -max_slew] {
      set nets [pin_signal_net $name]
      if {[llength $nets]} {
        dict set slow_nets [get_full_name [lindex $nets 0]] $nets
      }
    }
    dict for {name nets} $slow_nets {
      buffer_driver {*}$nets
      incr buffered
    }
  } else {
    set drivers {}
    foreach name $over {
      set nets [pin_signal_net $name]
      if {![llength $nets]} {
        continue
      }
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "input"} {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        incr ::slew_index
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
          -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
          -buffer_name eco_slew_$::slew_index -net_name eco_slew_net_$::slew_index
        incr buffered
      } else {
        dict set drivers [get_full_name [lindex $nets 0]] $nets
      }
    }
    dict for {name nets} $drivers {
      buffer_driver {*}$nets
      incr buffered
    }
  }
  puts "ECO round $round: $buffered wires over the slew or capacitance limit buffered"

  # Split the nets over the fanout limit that the repairs leave
  while {[split_fanout 8]} {}
  # The level's own edits of the first round, where it has any (eco_margins.tcl)
  if {$round == 1 && [llength [info procs eco_level_first_round]]} {
    eco_level_first_round
  }
  if {$round == 1} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -skip_buffering
  } elseif {$setup_misses} {
    useful_skew 0.05 0.4 0.09
  }
  repair_timing -hold -hold_margin 0.05 -repair_tns 100

  # Legalize the new and resized cells alone
  # Unchanged cells are locked, so the legalizer moves none of their wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Route again every net of a cell that was added, resized or moved
  set after [cell_states]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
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
  puts "ECO round $round: [expr {[dict size $after] - [dict size [dict filter $before script {k v} {dict exists $after $k}]]}] cells added, [dict size $touched] nets to route again"
  report_worst_slack -max
  report_worst_slack -min
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_options

  # Save, then extract: extraction reorders the wires in memory (extract.tcl)
  # The next round's router then reads them back; run V2e's second round
  # routed so to 0 violations.
  source $flow_dir/common/save.tcl
  write_def [file rootname $output].def
  extract_routed [file rootname $output].spef
  report_routed "after ECO round $round"

  # Keep the best round
  # Each reroute can also lengthen wires that no repair touched: in scratch
  # run U3 the third round's reroute took the top from -0.14 ns before it to
  # -1.19 ns after it. The round with the best setup after its reroute, among
  # those with hold met, is kept, the later one of equal rounds, since it
  # mended what the earlier one left; a round worse than it ends the stage.
  set round_setup [worst_slack -max]
  set round_hold [worst_slack -min]
  set root [file rootname $output]
  if {$round_hold >= 0 && (![info exists best_setup] || $round_setup >= $best_setup)} {
    set best_setup $round_setup
    set best_round $round
    foreach suffix {.odb .def .spef _slow.spef _fast.spef} {
      if {[file exists $root$suffix]} {
        file copy -force $root$suffix $root.best$suffix
      }
    }
  } elseif {[info exists best_setup] && $round_setup < $best_setup} {
    puts [format "ECO round %d: setup %.3f ns, worse than round %d's %.3f ns; round %d is kept" \
      $round $round_setup $best_round $best_setup $best_round]
    break
  }
}
if {[info exists best_round]} {
  set root [file rootname $output]
  foreach suffix {.odb .def .spef _slow.spef _fast.spef} {
    if {[file exists $root.best$suffix]} {
      file rename -force $root.best$suffix $root$suffix
    }
  }
  puts [format "== ECO result: round %d, setup %.3f ns" $best_round $best_setup]
}
report_design_area
