# Antennas and fill

# The ECO's extracted wires serve only to pick the port budgets' reference
# register for the report at the end (open_built.tcl); nothing here is timed.
set routed_input 1
source $::env(FLOW_DIR)/common/open_built.tcl
source $flow_dir/common/grt_setup.tcl

# Repair the antennas that the router left
# A round that adds diodes routes the design again. It runs in a session of
# its own, since after the ECO's incremental global route in the same session
# the diodes' route stopped with GRT-0232.
set route_options [list -output_drc $build_dir/5_4_finish.drc.rpt -or_seed 42 -droute_end_iter 10 -verbose 1]
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "== antenna repair round $round"
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/5_4_finish.antenna.rpt

# Fill the empty sites
# Decap cells are left out, because they break Metal1 spacing rules (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

report_design_area
source $flow_dir/common/save.tcl
write_def [file rootname $output].def

# Report the finished design
source $flow_dir/common/extract.tcl
extract_routed [file rootname $output].spef
report_routed "finished"
