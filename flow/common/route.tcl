# Detailed routing

source $::env(FLOW_DIR)/common/open_built.tcl
if {![grt::have_routes]} {
  error "[file tail $input] has no global routes"
}

# Route
# The router settles within about ten rounds. Later rounds traded a few dozen
# Metal4 shorts back and forth in the slice for over an hour, so what is left
# after ten goes to the ECO stage. Antennas and fill follow the ECO.
set route_options [list -output_drc $build_dir/5_2_route.drc.rpt -or_seed 42 -droute_end_iter 10 -verbose 1]
detailed_route {*}$route_options -output_maze $build_dir/5_2_route.maze.log

# Report the routed design
report_design_area
source $flow_dir/common/save.tcl
write_def [file rootname $output].def

# Extract the routed wires for the ECO stage
source $flow_dir/common/extract.tcl
extract_routed [file rootname $output].spef
report_routed "routed"
