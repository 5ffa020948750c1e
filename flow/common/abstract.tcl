# Slice abstract

source $::env(FLOW_DIR)/common/open.tcl
set corner [lindex $corners 0]
estimate_parasitics -placement

# Write the physical view once
# Occupied layers are blocked whole, so the top routes nothing through the slice.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$level.lef
}

# Write this corner's timing view
write_timing_model -library_name ${level}_$corner $output/${level}_$corner.lib
puts "== $level: wrote the $corner view"
