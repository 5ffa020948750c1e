# Top margins for the post-route ECO

# Setup and hold margins on paths captured inside a slice
# A slice's timing views are written without on-chip variation
# (mfd_slice.abstract.sdc), so a setup or hold arc at a slice input holds the
# slice's own wire to its first register and its own clock tree at their
# nominal delays, where flat timing derates them by 5%. The top's own timer
# derates the views' delay arcs, not their check arcs.
# - Setup: on scan_in[37] of run V5e, with 1.92 ns from slice 3's pin to its
#   first scan flop and 1.43 ns in slice 3's tree, the top read +0.120 ns
#   against the view and flat timing -0.048 ns: 0.168 ns. On V5e's slice,
#   scripts/view_margins.tcl puts the derates that the views leave out at
#   0.168 ns for scan_in and at most 0.130 ns for the other inputs at slow.
#   Margin 0.20 ns.
# - Hold: the same script puts them at up to 0.069 ns at fast; on V5e's top
#   the view read spw_data[10] into slice 3 at +0.111 ns and flat timing
#   +0.014 ns, 0.097 ns apart. Margin 0.10 ns.
# The ECO times the paths that a slice captures with these margins above the
# clock's own uncertainty (margins.tcl: 0.25 ns setup, 0.05 ns hold), so that
# its repairs bring them to the flat figures. A pin's uncertainty replaces the
# clock's on the paths that it captures, for setup and hold alike (set for
# setup alone, the pins' hold uncertainty read 0 on the V5e top). Sign-off
# keeps the constraints as they are; flat timing checks the result.
set slice_setup_margin 0.20
set slice_hold_margin 0.10
set slice_clock_pins [get_pins -quiet u_slice*/clk]
if {[llength $slice_clock_pins] != 4} {
  error "expected the clock pins of four slices, found [llength $slice_clock_pins]"
}
set_clock_uncertainty -setup [expr {0.25 + $slice_setup_margin}] $slice_clock_pins
set_clock_uncertainty -hold [expr {0.05 + $slice_hold_margin}] $slice_clock_pins
puts "ECO: uncertainty at the slices' clock pins [expr {0.25 + $slice_setup_margin}] ns setup, [expr {0.05 + $slice_hold_margin}] ns hold"

# Transition limit for the ECO's repairs
# The kit's limit is 2.51 ns at the slow corner, which lets a single-drive
# gate keep a long wire, and the ECO sizes without buffering. On the routed
# top of scratch run U1 the router took nets of refinement's peak words
# around the east end of replica bank 3, about 800 um for 245 um apart:
# sg13g2_nand3_1 cells, which have no larger size, drove 0.17 to 0.22 pF with
# 2.25 to 2.98 ns of slew and took about 2 ns each, and refinement's
# minus_peak and plus_peak registers missed setup by up to 2.05 ns before the
# ECO and 0.80 ns after three rounds. 21 pins lay above 1.5 ns, 187 above
# 1.0 ns and 467 above 0.8 ns. Repaired to 1.2 ns (scratch run U2), the same
# paths missed by 0.91 ns after the first round and 0.31 ns after the third,
# where useful skew had no room left; their worst now ran through an
# sg13g2_o21ai_1 and an sg13g2_nand2_2 at 0.96 to 0.98 ns of slew, about
# 0.8 ns each. The ECO therefore repairs to 0.8 ns, so that its first round
# buffers such wires; sign-off keeps the kit's limit.
set_max_transition 0.8 [current_design]
puts "ECO: transition limit 0.8 ns"

# Clock the entry being refined earlier
# The paths that the transition limit left in run U3 (-0.94 ns after the
# first round) start at u_cand_list.entry_scale[0] in 123 of the failing
# paths: the scale of the entry being refined selects the surface lane beside
# the surface banks, in the south band's west, and the selected words come
# back to refinement's peak registers in the east. The register's clock
# arrives about 0.65 ns after those registers' own (3.88 ns against 3.23 ns
# at slow), on a leaf of the candidate list. In the first round the scale
# registers therefore get a leaf buffer of their own, driven from the tree net
# whose driver is at least EARLY_LAUNCH_NS earlier than their leaf and no
# more than the setup slack at their inputs allows; hold repair follows in the
# same round.
set early_launch_ns 0.55
proc eco_level_first_round {} {
  set block [ord::get_db_block]
  set groups [dict create]
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_cand_list\.entry_scale\\?\[} [$inst getName]]} {
      continue
    }
    incr found
    if {[skew_launch_slack $inst] >= 0} {
      continue
    }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  if {!$found} {
    error "early launch: no u_cand_list.entry_scale register found"
  }
  set index 0
  dict for {leaf_name registers} $groups {
    early_launch [[ord::get_db_block] findNet $leaf_name] $registers [incr index]
  }
  puts "early launch: [dict size $groups] leaf groups of $found scale registers moved"
}

# Give registers of one leaf a leaf buffer on an earlier tree net
proc early_launch {leaf_net registers index} {
  set block [ord::get_db_block]
  set room 1e9
  set xs 0
  set ys 0
  foreach inst $registers {
    set room [expr {min($room, [get_property [get_pins [$inst getName]/D] slack_max] - 0.10)}]
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
  }
  set leaf [[$leaf_net getFirstOutput] getInst]
  set leaf_arrival [get_property [get_pins [$leaf getName]/X] arrival_max_rise]
  set advance [expr {min($::early_launch_ns, $room)}]
  if {$advance < 0.2} {
    puts [format "early launch: %.3f ns of room at the inputs below %s, left" $room [$leaf getName]]
    return
  }

  # Walk up the tree to the latest net early enough, keeping 0.12 ns for the new buffer
  set net [[$leaf findITerm A] getNet]
  set chosen ""
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      break
    }
    set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
    if {$arrival <= $leaf_arrival - $advance - 0.12} {
      set chosen $net
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$chosen eq ""} {
    puts "early launch: no tree net early enough above [$leaf getName], left"
    return
  }

  # The new leaf buffer beside the registers
  set count [llength $registers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] eco_launch_buf_$index]
  set new_net [odb::dbNet_create $block eco_launch_net_$index]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm X] connect $new_net
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation [expr {$xs / $count}] [expr {$ys / $count}]
  $buffer setPlacementStatus PLACED
  puts [format "early launch: %d registers from %s (%.3f ns) to a buffer on %s (%.3f ns), %.3f ns of input room" \
    $count [$leaf getName] $leaf_arrival [$chosen getName] $arrival $room]
}

# No single-drive buffer in the ECO's repairs
# With the 0.8 ns limit, repair_design put sg13g2_buf_1 wire buffers on long
# nets (scratch run U4): one drove 0.305 pF with 1.93 ns of slew on the path
# from slice 0's res_data[22] to the accumulator, and another 0.193 pF on a
# refinement path, 0.9 to 1.3 ns each; the top ended its second round at
# -0.91 ns. Without it (scratch run U5) the second round ended at -0.15 ns.
set_dont_use [get_lib_cells */sg13g2_buf_1]
puts "ECO: sg13g2_buf_1 not used"
