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
# Occupied layers are blocked whole, so the top routes nothing through the slice.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$level.lef
}

# Write this corner's timing view
# The clock is propagated, so every arc includes the slice's own tree.
write_timing_model -library_name ${level}_$corner $output/${level}_$corner.lib
puts "== $level: wrote the $corner view"
