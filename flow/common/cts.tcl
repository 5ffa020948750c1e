# Clock trees and hold repair

source $::env(FLOW_DIR)/common/open.tcl

set db [ord::get_db]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Take the SRAM clock pins off the register trees
# The SRAMs are clocked from branches of their own, built after the trees, so
# that their clock pins lead the registers around them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] eq $clock_net} {
      dict lappend sram_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "sram clock pins: [llength [concat {*}[dict values $sram_clock_pins]]] on [dict size $sram_clock_pins] macros"

# Build the register trees
# Leaves drive at most 8 sinks because of the kit's fanout limit.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -balance_levels \
  -repair_clock_nets

# Add the SRAM branches
# One root buffer at the clock port feeds a buffer beside each macro's clock
# pins, so a macro's clock arrives after the port's own wire and no register
# tree levels.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set branch_net [odb::dbNet_create $block clk_sram]
$branch_net setSigType CLOCK
set branch_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_sram_root]
[$branch_root findITerm A] connect $clock_net
[$branch_root findITerm X] connect $branch_net
$branch_root setLocation [$port_box xMin] [expr {[$port_box yMax] + 8 * [$block getDbUnitsPerMicron]}]
$branch_root setPlacementStatus PLACED

set index 0
dict for {inst pins} $sram_clock_pins {
  set net [odb::dbNet_create $block clk_sram_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clk_sram_buf_$index]
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Put the buffer on the pin edge
  set pin_box [[lindex $pins 0] getBBox]
  set macro_box [$inst getBBox]
  set gap [expr {8 * [$block getDbUnitsPerMicron]}]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$macro_box yMax] + $gap}]
  } else {
    set y [expr {[$macro_box yMin] - $gap}]
  }
  $buffer setLocation [$pin_box xMin] $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement

# Buffer clock wires over 400 um and place the new buffers
proc repair_clock_wires {} {
  repair_clock_nets -max_wire_length 400
  detailed_placement
}

# Buffer the long branch wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_wires

# Time against the built trees
# The port budgets move to the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure clock arrivals at the slow corner
source /opt/signoff/sdc.tcl
source $flow_dir/common/clock_cells.tcl
proc pin_arrival {name} {
  set vertex [lindex [[sta::get_port_pin_error pin [get_pins $name]] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e9}]
}

# Balance the gated branches
# The tree builder leaves a clock gate's registers up to 0.4 ns off the others,
# which breaks hold on the short paths between them, such as the candidate
# list's shift from slot to slot. A late gate is moved one level up the tree
# and an early one gets a buffer in front of its clock pin, until each gate's
# registers lie within 0.1 ns of the clock's mean.
set gates {}
foreach inst [$block getInsts] {
  if {[clock_is_gate $inst]} {
    lappend gates $inst
  }
}
set delay_index 0
for {set round 1} {$round <= 6} {incr round} {
  # Measure every gate's offset first
  # A timing query between a move and the next estimate stopped the
  # estimator at the top (EST-0104), so the moves wait for the measurements.
  set register_mean [mean_clock_arrival clk slow]
  set offsets {}
  foreach gate $gates {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [pin_arrival $sink]}]
    }
    dict set offsets $gate [expr {$total / [llength $sinks] - $register_mean}]
  }

  # Delay early gates, then move late gates up a level
  # The resizer's insert_buffer stopped on the estimator's state (EST-0104)
  # when it followed a move made in the database, so the delays go first.
  set moved 0
  dict for {gate offset} $offsets {
    if {$offset < -0.1} {
      incr delay_index
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name clk_balance_$delay_index -net_name clk_balance_net_$delay_index
      incr moved
      puts [format "round %d: delayed %s, %+.3f ns" $round [$gate getName] $offset]
    }
  }
  dict for {gate offset} $offsets {
    set clock_pin [$gate findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$offset > 0.1 && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set upper_net [[[$driver getInst] findITerm A] getNet]

      # Keep the upper buffer within the fanout limit of 8
      # A ninth load there failed sign-off's fanout check at the top (run E1).
      if {[llength [$upper_net getITerms]] > 8} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $upper_net
      incr moved
      puts [format "round %d: moved %s up, %+.3f ns" $round [$gate getName] $offset]
    }
  }
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Buffer the wires to the moved gates
# A gate moved up stays in place, so its new clock wire can be long. In run E1
# the candidate list's eight slot gates ended on one branch net 1,089 um
# across, and their registers' clock slew was 273 ps at the typical corner
# against sign-off's 150 ps.
repair_clock_wires
estimate_parasitics -placement

# Give each register on a branch net a leaf buffer of its own
# The tree builder leaves a register now and then on a net that also feeds
# tree buffers. In run J1 such a net ran from above the spectrum store around
# it to the store's read registers, and one of them saw a clock slew of
# 359 ps at the typical corner, against sign-off's 150 ps.
set ::leaf_index 0
proc own_leaf_buffers {} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[clock_is_register [$iterm getInst]]} {
        lappend registers $iterm
      } elseif {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    if {!$buffers} {
      continue
    }
    foreach iterm $registers {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      incr ::leaf_index
      incr added
      insert_buffer -buffer_cell sg13g2_buf_4 \
        -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_leaf_$::leaf_index -net_name clk_leaf_net_$::leaf_index
    }
  }
  puts "registers given a leaf buffer of their own: $added"
  detailed_placement
  estimate_parasitics -placement
}

# Narrow the top's register tree from both ends
# In run M1 the arrivals spread over 1.6 ns at slow: the spectrum receiver's
# port registers at the west edge, at the far end of a detoured branch, got
# the clock 1.0 ns after the mean (port skew 1.063 ns at sign-off), and
# refinement, near the root, 0.4 ns before it (setup -0.370 ns from the
# candidate list). First the late leaves move to a branch of their own,
# padded to the mean; then the early branches are delayed to the mean (run
# Y5: mean 4.007 ns, latest 4.652 ns, hold buffers 592 against 744). A lift
# to the latest arrival instead moved the port budgets' reference and broke
# clock-gate checks (run Y1).
# Registers that the tree builder left on branch nets get their leaf buffers
# first, so that the late branch can take them: in run V2 five of the
# spectrum receiver's port registers hung on such a net, and their own leaves,
# added after the late branch, put them 0.66 ns after the mean at sign-off.
# The slices' clock pins keep their offset from the registers' mean, so that
# the paths between the slices and the top keep their timing.
if {$level eq "mfd_top"} {
  source $flow_dir/common/clock_lift.tcl
  source $flow_dir/common/late_branch.tcl
  own_leaf_buffers
  late_branch $clock_net 0.4
  set register_mean [mean_clock_arrival clk slow]
  puts [format "after the late branch: register mean %.3f ns" $register_mean]

  set slice_offsets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfd_slice"} {
      dict set slice_offsets [$inst getName] [expr {[pin_arrival [$inst getName]/clk] - $register_mean}]
    }
  }
  set ::lift_latest {}
  set latest [lift_latest $clock_net]
  set target $register_mean
  puts [format "register mean %.3f ns, latest %.3f ns, lift target %.3f ns" $register_mean $latest $target]
  set ::lift_index 0
  lift_early_branches $clock_net $target 0.1 0.2 10

  for {set round 1} {$round <= 8} {incr round} {
    set register_mean [mean_clock_arrival clk slow]
    set moved 0
    dict for {name offset} $slice_offsets {
      set gap [expr {$register_mean + $offset - [pin_arrival $name/clk]}]
      if {$gap <= 0.075} {
        continue
      }
      for {set k 0} {$k < max(1, int(floor($gap / 0.2)))} {incr k} {
        incr ::lift_index
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/clk] \
          -buffer_name clk_lift_$::lift_index -net_name clk_lift_net_$::lift_index
        incr moved
      }
      puts [format "slice round %d: %s %.3f ns late of its offset" $round $name $gap]
    }
    if {!$moved} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set register_mean [mean_clock_arrival clk slow]
  set ::lift_latest {}
  puts [format "after the lift: register mean %.3f ns, latest %.3f ns, %d buffers" $register_mean [lift_latest $clock_net] $::lift_index]
  dict for {name offset} $slice_offsets {
    puts [format "slice %s offset %.3f ns, was %.3f ns" $name [expr {[pin_arrival $name/clk] - $register_mean}] $offset]
  }
}

# Trim the SRAM lead
# Where a macro's clock leads its registers by more than 1.2 ns, buffers of
# about 0.15 ns each go ahead of its branch buffer, so the lead stays near the
# planned 1.0 ns.
for {set round 1} {$round <= 12} {incr round} {
  set register_mean [mean_clock_arrival clk slow]
  set moved 0
  set index 0
  dict for {inst pins} $sram_clock_pins {
    set lead [expr {$register_mean - [pin_arrival [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]}]
    for {set step 0.0} {$lead - $step > 1.2} {set step [expr {$step + 0.15}]} {
      incr delay_index
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins clk_sram_buf_$index/A] \
        -buffer_name clk_balance_$delay_index -net_name clk_balance_net_$delay_index
      incr moved
    }
    incr index
  }
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

own_leaf_buffers


# Report the SRAM lead
set register_mean [mean_clock_arrival clk slow]
dict for {inst pins} $sram_clock_pins {
  foreach iterm $pins {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    puts [format "sram lead %-45s %.3f ns" $name [expr {$register_mean - [pin_arrival $name]}]]
  }
}
puts [format "register mean clock arrival: %.3f ns" $register_mean]

# Repair setup, then hold at both corners
# The resizer's rebuffering strings dozens of small buffers along paths that
# then fail setup, so those strings are removed, long wires are buffered by
# length instead, and setup is repaired by sizing, cloning and pin swaps only.
source $flow_dir/common/rebuffer.tcl
remove_rebuffer_chains
estimate_parasitics -placement
repair_design -max_wire_length 300 -slew_margin 20 -cap_margin 20

# Split the nets over the fanout limit that the wire repair leaves
source $flow_dir/common/fanout.tcl
while {[split_fanout 8]} {}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -skip_buffering
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Count the hold buffers
source $flow_dir/common/hold_count.tcl
report_hold_buffers

# Report the trees
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $flow_dir/common/save.tcl
