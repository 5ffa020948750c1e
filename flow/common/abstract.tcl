# Slice abstract

source $::env(FLOW_DIR)/common/open.tcl
set corner [lindex $corners 0]
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $output/${level}_$corner.spef
read_spef $output/${level}_$corner.spef

# Write the physical view once
# Every layer is blocked over the outline except around the signal pins, so
# the top routes nothing through the slice and reaches each pin from the
# south (pin_holes.py, as for the shape view).
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$level.lef.raw
  exec python3 $flow_dir/common/pin_holes.py $output/$level.lef.raw $output/$level.lef \
    Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
  file delete $output/$level.lef.raw
}

# Write this corner's timing view
# The clock is propagated, so every arc includes the slice's own tree.
write_timing_model -library_name ${level}_$corner $output/${level}_$corner.lib
puts "== $level: wrote the $corner view"
