# Session after the clock trees

# Time against the built trees
# The port budgets count from the registers' mean clock arrival only once the
# SDC is read with the tree marked as built.
set read_sdc_later 1
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
