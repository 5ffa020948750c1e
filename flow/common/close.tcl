# Closing ECO on the finished database
#
# The ECO stage (eco.tcl) reroutes hundreds of nets in each round, and the
# reroute moves setup by up to a few tenths of a nanosecond; antennas and fill
# follow in the finish stage, whose detailed route may leave violations that
# it does not stop on. This stage repairs what those two leave on the
# finished database, touching as few nets as it can:
# - setup below the margin: two passes of sizing and pin swaps; then the
#   launching register of a path still missing is taken off the clock lifts
#   above its leaf where its leaf's registers have the room, or given an
#   earlier leaf of its own where the level has the ECO's early launch; then
#   useful skew at the capturing leaves and gates of what still misses, as
#   in the ECO's later rounds; then a buffer beside each gate that still
#   drives a slow edge on a missing path;
# - hold, as the ECO does, and once more on the extracted wires of the
#   result where it misses there;
# - routing violations left in the input's detailed-route report: their
#   signal nets are routed again, and what is left after the timing repairs'
#   route in up to three more rounds.
# Then antennas and fill as in the finish stage.
#
# Setup repair moves no buffer of repair_timing's own: on the finished top of
# run U8 every repair_timing that could rebuffer stopped with RSZ-0074 on a
# net whose global route it could not rebuild (net6311, net1619), with the
# global routes of the routed stages or with new ones (scratch run A1).

set routed_input 1
source $::env(FLOW_DIR)/common/open_built.tcl

# The level's own ECO margins, where it has any
# Their procedures for the ECO's first round are not called here.
if {[file exists $flow_dir/$level/eco_margins.tcl]} {
  source $flow_dir/$level/eco_margins.tcl
}

# The level's hold margin on its inputs, where it has one
if {[file exists $flow_dir/$level/port_margins.tcl]} {
  source $flow_dir/$level/port_margins.tcl
}

source $flow_dir/common/grt_setup.tcl
source $flow_dir/common/extract.tcl
source $flow_dir/common/clock_cells.tcl
source $flow_dir/common/useful_skew.tcl
report_routed "before the closing ECO"

set setup_margin 0.10
set hold_margin 0.05
set slow_edge 0.25
set drc_report [file rootname $output].drc.rpt
set route_options [list -output_drc $drc_report -or_seed 42 -droute_end_iter 10 -verbose 1]

# Every cell's master, place and pin nets (as in eco.tcl)
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Signal nets named in a detailed-route report
# A report that lists a violation without a net counts as unreadable.
proc violation_nets {report} {
  set nets {}
  set count 0
  if {![file exists $report]} {
    error "no detailed-route report $report"
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # The names keep their escapes, as the database holds them, so the
      # line is split on spaces and not read as a Tcl list.
      set found 0
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
          error "$report names net $name, which the design lacks"
        }
        if {![$net isSpecial]} {
          dict set nets $name $net
          set found 1
        }
      }
      if {!$found} {
        error "$report lists a violation without a signal net: $line"
      }
    }
  }
  close $file
  return [list $count $nets]
}

# Output pins of gates with a slow edge on a path that misses the margin
# The path report's output pin lines carry fanout, capacitance, slew, delay
# and time; the first is the startpoint's. Buffers and inverters of drive 8
# and more, and hold delay cells, are left.
proc slow_gate_outputs {endpoint threshold} {
  sta::redirect_string_begin
  report_checks -path_delay max -to $endpoint -fields {slew cap fanout} -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  set first 1
  foreach line [split $text "\n"] {
    if {[regexp {^\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> slew pin cell]} {
      if {$first} {
        set first 0
      } elseif {$slew > $threshold && ![regexp {^sg13g2_((buf|inv)_(8|16)|dlygate.*)$} $cell]} {
        lappend pins $pin
      }
    } elseif {[string match "*data arrival time*" $line]} {
      break
    }
  }
  if {$first} {
    error "no path to $endpoint in: $text"
  }
  return $pins
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Clock a missing path's launching register earlier by taking its leaf off
# the clock lifts above it
# The clock tree stage lifts early branches to the registers' mean with
# chains of sg13g2_buf_2 (clock_lift.tcl). Where a setup miss starts at a
# register below such a chain, the leaf goes back onto the net above the
# chain, if every register of the leaf keeps the margin at its data input
# with the earlier clock. Hold is repaired after.
proc unlift_launch {endpoint margin} {
  set paths [find_timing_paths -to [get_pins $endpoint] -path_delay max]
  if {![llength $paths]} {
    error "no path to $endpoint"
  }
  set start [get_property [lindex $paths 0] startpoint]
  set inst [[sta::sta_to_db_pin $start] getInst]
  if {![clock_is_register $inst]} {
    return 0
  }
  set leaf_net [[$inst findITerm CLK] getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  set lifts {}
  set net [[$leaf findITerm A] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clk_lift_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend lifts $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $lifts]} {
    return 0
  }
  set top [lindex $lifts end]
  set advance [expr {[get_property [get_pins [$leaf getName]/A] arrival_max_rise]
                     - [get_property [get_pins [$top getName]/A] arrival_max_rise]}]
  set room 1e9
  foreach iterm [$leaf_net getITerms] {
    set register [$iterm getInst]
    if {[clock_is_register $register]} {
      set room [expr {min($room, [get_property [get_pins [$register getName]/D] slack_max])}]
    }
  }
  if {$room < $advance + $margin} {
    puts [format "closing ECO: %s stays below %d clock lifts (%.3f ns), %.3f ns of room at its registers" \
      [$leaf getName] [llength $lifts] $advance $room]
    return 0
  }
  set leaf_input [$leaf findITerm A]
  $leaf_input disconnect
  $leaf_input connect $net
  foreach lift $lifts {
    set output [[$lift findITerm X] getNet]
    odb::dbInst_destroy $lift
    odb::dbNet_destroy $output
  }
  puts [format "closing ECO: %s taken off %d clock lifts, %.3f ns earlier for %s (%.3f ns of room)" \
    [$leaf getName] [llength $lifts] $advance [get_full_name $start] $room]
  return 1
}

# Route the signal nets of a detailed-route report's violations again
# Each round routes the nets of the last round's violations again from
# their global routes, as long as a round leaves fewer. Wider TopMetal1
# guides near the violations left more of them on U8's finished top (1 to 4,
# scratch run A1). Returns the violations left.
set ::reroute_index 0
proc reroute_violations {report title} {
  global drc_report route_options
  lassign [violation_nets $report] violations nets
  puts "== closing ECO: $violations routing violations $title"
  for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
    destroy_wires $nets
    if {[file exists $drc_report]} {
      file copy -force $drc_report $drc_report.[incr ::reroute_index]
    }
    detailed_route {*}$route_options
    set last $violations
    lassign [violation_nets $drc_report] violations nets
    puts "== closing ECO: $violations routing violations after round $round on them"
    if {$violations >= $last} {
      break
    }
  }
  return $violations
}

proc setup_misses {margin} {
  sta::redirect_string_begin
  report_checks -path_delay max -path_group clk -group_path_count 1000 -endpoint_path_count 1 -format end -slack_max $margin
  set text [sta::redirect_string_end]
  set endpoints {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} {
      lappend endpoints [list $pin $slack]
    }
  }
  return $endpoints
}

# Worst slack of a path delay (max or min)
proc close_worst_slack {path_delay} {
  sta::redirect_string_begin
  report_worst_slack $path_delay
  set text [sta::redirect_string_end]
  if {![regexp {worst slack (?:max|min) (\S+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

# Legalize the new and resized cells alone (as in eco.tcl), route again
# every net of a cell that was added, resized or moved, and repair the
# routing violations and antennas that this leaves (as in finish.tcl)
proc route_changes {before title} {
  global block drc_report route_options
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
  destroy_wires $touched
  puts "== closing ECO: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_options

  reroute_violations $drc_report $title

  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "== antenna repair round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route {*}$route_options
  }
  check_antennas -report_file [file rootname $::output].antenna.rpt
  lassign [violation_nets $drc_report] violations nets
  puts "== closing ECO: $violations routing violations $title"
}

# Routing violations of the input first
# On U8's finished top, routing the 4 nets of its 6 violations again
# left 1 (scratch run A1, 4 threads). Routed together with the 137 nets that
# the timing repairs change, they left 13, and further rounds on those did
# not bring the count below 9.
reroute_violations [file rootname $input].drc.rpt "in the input"

# Repair
remove_fillers
set before [cell_states]
global_route -start_incremental -allow_congestion

# Sizing and pin swaps, on all misses and then on those left
# On U8's finished top the first pass left the clock-gate enable of
# candidate-list entry 7 at -0.032 ns; a second pass on it alone swapped the
# inputs of 11 gates and reached +0.033 ns before the reroute (scratch run
# A1).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -sequence sizeup,swap
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -sequence sizeup,swap
report_worst_slack -max

set unlifted 0
foreach miss [setup_misses 0.05] {
  incr unlifted [unlift_launch [lindex $miss 0] $setup_margin]
}
puts "== closing ECO: $unlifted leaves taken off their clock lifts"
report_worst_slack -max

# Clock a missing path's launching register earlier from a leaf buffer of
# its own, on a level that gives the early launch (eco_margins.tcl)
# On the finished top of run A3 every path still missing after the sizing
# (-0.27 ns, 4 endpoints) started at u_top_seq.window[1], clocked 0.26 ns
# after the candidate list's capturing registers, while the window registers
# have several ns of room at their inputs; three passes took the top to
# -0.09 ns. A register moves at most once a pass and twice in all: with the
# hold cap below, window[1] still led the misses after its first move
# (-0.025 ns). early_launch keeps 0.10 ns at its input and moves it by at
# least 0.2 ns or not at all.
# An earlier launch takes its advance off the hold slack of every path that
# the register launches. u_mag_accum.cand_delay[1], moved 0.53 ns earlier on
# A3's top, got a hold delay gate of 0.675 ns at its output, on the setup
# path it was moved for. The advance is therefore held to the hold slack of
# the launched paths less the hold margin, but at least the 0.2 ns that
# early_launch moves by, and a register whose launched paths have less than
# 0.2 ns of hold slack is left. Capped at the hold slack less the margin,
# u_top_seq.window[0] (0.211 ns) was left and its paths missed by 0.162 ns.
proc skew_launch_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set launched {}
set launch_index 0
proc offer_early_launch {} {
  global launched launch_index hold_margin block
  if {![llength [info procs early_launch]]} {
    return
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set groups [dict create]
    set caps [dict create]
    set tried [dict create]
    foreach miss [setup_misses 0.05] {
      set paths [find_timing_paths -to [get_pins [lindex $miss 0]] -path_delay max]
      if {![llength $paths]} {
        error "no path to [lindex $miss 0]"
      }
      # A path from a port has no register to move
      set start [sta::sta_to_db_pin [get_property [lindex $paths 0] startpoint]]
      if {$start eq "NULL"} {
        continue
      }
      set inst [$start getInst]
      if {![clock_is_register $inst] || [dict exists $tried [$inst getName]]
          || ([dict exists $launched [$inst getName]] && [dict get $launched [$inst getName]] >= 2)} {
        continue
      }
      dict set tried [$inst getName] 1
      dict incr launched [$inst getName]
      set hold_room [skew_launch_hold_slack $inst]
      if {$hold_room < 0.2} {
        puts [format "closing ECO: %s launches paths with %.3f ns of hold slack, left" [$inst getName] $hold_room]
        continue
      }
      set cap [expr {max(0.2, $hold_room - $hold_margin)}]
      set leaf_name [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf_name $inst
      if {![dict exists $caps $leaf_name] || $cap < [dict get $caps $leaf_name]} {
        dict set caps $leaf_name $cap
      }
    }
    if {![dict size $groups]} {
      break
    }
    set largest $::early_launch_ns
    dict for {leaf_name registers} $groups {
      set ::early_launch_ns [expr {min($largest, [dict get $caps $leaf_name])}]
      early_launch [$block findNet $leaf_name] $registers close_[incr launch_index]
    }
    set ::early_launch_ns $largest
    report_worst_slack -max
  }
}
offer_early_launch
puts "== closing ECO: [dict size $launched] launching registers offered an earlier clock"

# Delay the capturing leaves and gates of the misses left
# After the early launch and the reroute on A3's top, -0.07 ns remained, on
# paths from u_mag_accum.cand_delay[1], which the early launch had moved, and
# from u_cand_list.entry_scale[0].
if {[llength [skew_failing_endpoints]]} {
  useful_skew 0.05 0.4 0.09
}
report_worst_slack -max

set index 0
set buffered {}
foreach miss [setup_misses 0.05] {
  lassign $miss endpoint slack
  foreach pin [slow_gate_outputs $endpoint $slow_edge] {
    if {[dict exists $buffered $pin]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    lassign [$driver getLocation] x y
    incr index
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name close_buf_$index -net_name close_net_$index
    dict set buffered $pin $endpoint
    puts [format "closing ECO: buffer close_buf_%d after %s (%s at %.3f ns)" $index $pin $endpoint $slack]
  }
}
puts "== closing ECO: [dict size $buffered] slow gate outputs buffered"

repair_timing -hold -hold_margin $hold_margin -repair_tns 100
route_changes $before "after the timing repairs"

# Fill, save and time the result on its extracted wires
proc fill_save_extract {title} {
  global flow_dir output
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  report_design_area
  uplevel #0 [list source $flow_dir/common/save.tcl]
  write_def [file rootname $output].def
  extract_routed [file rootname $output].spef
  report_routed $title
}
fill_save_extract "after the closing ECO"

# Hold and setup once more on the extracted wires
# The reroute of a clock tree net that a new leaf buffer joins moves the
# arrivals of the subtrees below it: on A3's top, with the window registers'
# new leaves on clknet_4_4_0_clk_regs, a subtree's clock came 0.12 ns earlier
# and bank 3's A_DIN[33] missed hold by 0.016 ns after the hold repair,
# which had timed that net with its wires from before the reroute. The stage
# saves before it extracts, so the router reads the wires back (as the ECO's
# rounds do).
# Setup once more on the extracted wires the same way
# The pre-route estimates can hide what the reroute costs: on A3's top,
# window[1], moved 0.25 ns earlier, read as met before the reroute and led
# the misses after it at -0.025 ns, with 0.304 ns of hold slack left.
for {set round 1} {$round <= 2} {incr round} {
  set setup_miss [expr {[close_worst_slack -max] < 0}]
  set hold_miss [expr {[close_worst_slack -min] < 0}]
  if {!$setup_miss && !$hold_miss} {
    break
  }
  puts "== closing ECO: round $round on the extracted wires (setup [close_worst_slack -max] ns, hold [close_worst_slack -min] ns)"
  remove_fillers
  set before [cell_states]
  global_route -start_incremental -allow_congestion
  if {$setup_miss} {
    offer_early_launch
  }
  repair_timing -hold -hold_margin $hold_margin -repair_tns 100
  route_changes $before "after round $round on the extracted wires"
  fill_save_extract "after the closing ECO's round $round on the extracted wires"
}
