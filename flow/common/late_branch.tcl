# Give the late leaves of the register tree a branch of their own
#
# In run M1 the tree builder's branch to the west edge detoured 2.4 mm east
# and south of the root, and the spectrum receiver's port registers there got
# the clock up to 1.0 ns after the registers' mean (runs/y_clock_lift.rst).
# Here every leaf buffer whose registers all hang on it, outside any clock
# gate, and whose latest register lies more than a threshold after the mean,
# is taken off its branch and hung on a new one: a buffer at the clock pin,
# group buffers for up to 8 neighbouring leaves each, and the clock-wire
# repair between them. The new branch arrives early, and buffers ahead of it
# bring each group's registers to the mean, as the SRAM branches are brought
# to their lead. The tree builder's dummy loads (inverters with no output
# net) on a leaf do not count against it: in run V2 the 4 leaves of the
# spectrum receiver's port registers that stayed 0.7 to 0.9 ns after the
# mean at the clock tree stage each carried one.
#
# Needs pin_arrival and repair_clock_wires from cts.tcl, and
# clock_cells.tcl.

# Hang instances on a new clock buffer placed at their centre
# The buffer drives a new net with the instances' A pins and takes its input
# from the parent net.
proc late_hang {parent_net net_name buffer_name master insts} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set in [$inst findITerm A]
    $in disconnect
    $in connect $net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
  $buffer setPlacementStatus PLACED
}

# Whether a clock gate lies between a tree buffer and the clock pin
proc late_is_gated {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[clock_is_gate $inst]} {
      return 1
    }
    if {![regexp {^sg13g2_buf_} $master]} {
      return 0
    }
  }
  return 1
}

# Registers' clock pins on the net that a leaf buffer drives
proc late_leaf_pins {leaf} {
  set pins {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [clock_is_register [$iterm getInst]]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc late_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Compare two late leaves {x y ...} for lsort: by column of the given
# width, then by y, upwards in even columns and downwards in odd ones
proc late_order {column a b} {
  set column_a [expr {[lindex $a 0] / $column}]
  set column_b [expr {[lindex $b 0] / $column}]
  if {$column_a != $column_b} {
    return [expr {$column_a < $column_b ? -1 : 1}]
  }
  set ya [lindex $a 1]
  set yb [lindex $b 1]
  if {$column_a % 2} {
    lassign [list $yb $ya] ya yb
  }
  return [expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}]
}

proc late_branch {clock_net threshold} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set register_mean [mean_clock_arrival clk slow]

  # Find the late leaves
  set late {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pins {}
    set pure 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[clock_is_dummy_load [$iterm getInst]]} {
        continue
      }
      if {![clock_is_register [$iterm getInst]]} {
        set pure 0
        break
      }
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {!$pure || ![llength $pins]} {
      continue
    }
    # Leaves of other clocks (hclk) give no clk arrival
    set latest 0.0
    foreach pin $pins {
      if {[catch {pin_arrival $pin} arrival]} {
        set latest ""
        break
      }
      set latest [expr {max($latest, $arrival)}]
    }
    if {$latest eq ""} {
      continue
    }
    set leaf [$driver getInst]
    if {$latest > $register_mean + $threshold && ![late_is_gated $leaf]} {
      lassign [$leaf getLocation] x y
      lappend late [list $x $y $leaf $latest]
    }
  }
  puts [format "late leaves: %d after %.3f ns (mean %.3f ns)" [llength $late] \
    [expr {$register_mean + $threshold}] $register_mean]
  if {![llength $late]} {
    return {}
  }

  # Hang them on a new branch from the clock pin
  set port_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
  set branch_net [odb::dbNet_create $block clk_late]
  $branch_net setSigType CLOCK
  set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_late_root]
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $branch_net
  $root setLocation [expr {[$port_box xMax] + 12 * $dbu}] [expr {[$port_box yMax] + 8 * $dbu}]
  $root setPlacementStatus PLACED

  # Order the leaves in columns 300 um wide, up one column and down the next,
  # so that each group of 8 holds neighbours. Ordered by x alone, V2's first
  # group, at the west edge where the leaves share an x, ran 461 um in y.
  set column [expr {300 * $dbu}]
  set late [lsort -command [list late_order $column] $late]
  set groups {}
  for {set first 0} {$first < [llength $late]} {incr first 8} {
    set leaves [lmap member [lrange $late $first [expr {$first + 7}]] {lindex $member 2}]
    set index [llength $groups]
    late_hang $branch_net clk_late_$index clk_late_buf_$index sg13g2_buf_8 $leaves
    set pins {}
    foreach leaf $leaves {
      lappend pins {*}[late_leaf_pins $leaf]
    }
    lappend groups [list clk_late_buf_$index $pins]
  }

  # Keep the branch net within the fanout limit
  # Above 8 groups, middle buffers take up to 8 group buffers each.
  set group_buffers [lmap group $groups {$block findInst [lindex $group 0]}]
  if {[llength $group_buffers] > 8} {
    for {set first 0} {$first < [llength $group_buffers]} {incr first 8} {
      set index [expr {$first / 8}]
      late_hang $branch_net clk_late_mid_$index clk_late_mid_buf_$index sg13g2_buf_16 \
        [lrange $group_buffers $first [expr {$first + 7}]]
    }
  }
  puts "late branch: [llength $groups] group buffers, clock pin net loads [llength [$clock_net getITerms]]"
  detailed_placement
  estimate_parasitics -placement
  repair_clock_wires
  estimate_parasitics -placement

  # Bring each group to the registers' mean
  # The first round pads at the branch root by the smallest gap, so that the
  # groups share as much of the branch as they can.
  set index 0
  for {set round 1} {$round <= 12} {incr round} {
    set register_mean [mean_clock_arrival clk slow]
    set gaps {}
    foreach group $groups {
      lassign $group buffer pins
      lappend gaps [expr {$register_mean - [late_mean $pins]}]
    }
    set inserted 0
    if {$round == 1} {
      set gap [tcl::mathfunc::min {*}$gaps]
      for {set k 0} {$k < int(floor($gap / 0.15))} {incr k} {
        incr index
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins clk_late_root/A] \
          -buffer_name clk_late_pad_$index -net_name clk_late_pad_net_$index
        incr inserted
      }
    } else {
      foreach group $groups gap $gaps {
        lassign $group buffer pins
        if {$gap <= 0.08} {
          continue
        }
        for {set k 0} {$k < max(1, int(floor($gap / 0.15)))} {incr k} {
          incr index
          insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $buffer/A] \
            -buffer_name clk_late_pad_$index -net_name clk_late_pad_net_$index
          incr inserted
        }
      }
    }
    puts [format "late branch round %d: gaps %s ns, %d buffers added" $round \
      [join [lmap gap $gaps {format %.3f $gap}] " "] $inserted]
    if {!$inserted && $round > 1} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  return $groups
}
