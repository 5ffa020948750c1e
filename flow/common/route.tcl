# Detailed routing and fill

# Time against the built trees
# The port budgets count from the registers' mean clock arrival only once the
# SDC is read with the tree marked as built.
set read_sdc_later 1
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "[file tail $input] has no global routes"
}

# Route
# The router settles within about ten rounds. Later rounds traded a few dozen
# Metal4 shorts back and forth in the slice for over an hour, so what is left
# after ten goes to the ECO stage.
set route_options [list -output_drc $build_dir/5_2_route.drc.rpt -or_seed 42 -droute_end_iter 10 -verbose 1]
detailed_route {*}$route_options -output_maze $build_dir/5_2_route.maze.log

# Repair the antennas that the router left
# A round that adds diodes routes the design again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "== antenna repair round $round"
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/5_2_route.antenna.rpt

# Fill the empty sites
# Decap cells are left out, because they break Metal1 spacing rules (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Report the routed design
report_design_area
source $flow_dir/common/save.tcl
write_def [file rootname $output].def
