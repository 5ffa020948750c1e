# Abstract views of a routed level

source $::env(FLOW_DIR)/common/open.tcl
set corner [lindex $corners 0]
set_propagated_clock [all_clocks]

# Extract the routed wires as the routing stages do
source $flow_dir/common/extract.tcl
extract_routed $output/${level}.spef

# Write the physical view once
# Every layer of the slice is blocked over the outline except around the
# signal pins, so the top routes nothing through the slice and reaches each pin
# from the south, as in the shape view. The top's pins lie on three edges,
# which pin_holes.py does not take, so the top keeps the bloated obstructions.
if {$corner eq "slow"} {
  if {$level eq "mfd_slice"} {
    source $flow_dir/common/block_lef.tcl
    write_block_lef $output/$level.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $output/$level.lef
  }
}

# Write this corner's timing view
# The clock is propagated, so every arc includes the level's own tree.
# test_mode is held at 0, as in the functional and memory-test modes. Left
# free, the model timed rst_n through the reset synchronizer's test bypass
# into every register's reset, and its setup arc of 4.69 ns at slow (against
# -0.48 ns with test_mode held) made the slices' rst_n the top's worst paths
# in run L1 (-0.78 ns). The views therefore leave out the paths that exist
# only with test_mode at 1, at the 25 MHz shift clock, which flat timing
# checks in the shift mode.
set_case_analysis 0 [get_ports test_mode]
write_timing_model -library_name ${level}_$corner $output/${level}_$corner.lib
puts "== $level: wrote the $corner view"
