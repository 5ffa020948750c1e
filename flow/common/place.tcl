# Global placement

source $::env(FLOW_DIR)/common/open.tcl

# Hold the read registers at their macros' pins
source $flow_dir/common/read_regs.tcl
set read_registers [place_read_registers]

# Apply the level's placement regions
# The placer's own buffers would join no region, so a level with regions
# leaves buffering to the repair stage.
set timing_mode -timing_driven
set place_options {}
if {[file exists $flow_dir/$level/regions.tcl]} {
  source $flow_dir/$level/regions.tcl
}

# Place against the functional constraints
global_placement {*}$timing_mode -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$place_options

# Release the regions
# Repair and clock buffers then go wherever their nets need them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Let the legalizer move the read registers again
release_read_registers $read_registers

# Connect the new cells' supplies
global_connect

# Report the estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

source $flow_dir/common/save.tcl
