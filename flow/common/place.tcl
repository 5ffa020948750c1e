# Global placement

source $::env(FLOW_DIR)/common/open.tcl

# Place against the functional constraints
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Connect the new cells' supplies
global_connect

# Report the estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

source $flow_dir/common/save.tcl
