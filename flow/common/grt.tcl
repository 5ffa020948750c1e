# Global routing and antenna repair

# Time against the built trees
# The port budgets count from the registers' mean clock arrival only once the
# SDC is read with the tree marked as built.
set read_sdc_later 1
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Reserve routing capacity by layer
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
set top_signal_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

# Route the clock trees above Metal2
set_routing_layers -clock Metal3-Metal5

# Route
# CUGR detours around the SRAMs. FastRoute, which searches close to each
# net's box, ran straight across the slice's lower bank, and at the top it
# sent nets on detours that cost up to 5 ns. The little overflow that CUGR
# leaves is for the detailed router to clear.
pin_access
global_route -use_cugr -allow_congestion -congestion_report_file $build_dir/5_1_grt.congestion.rpt -verbose

# Report the routed estimate before antenna repair
# Timing is repaired at the clock tree stage only. The global routes' estimate
# read 3 to 4 ns worse than placement in the first routed runs, setup repair
# on it ran for over 20 minutes without finishing its first pass, and CUGR
# routing again after repair stopped on a net without guides (GRT-0076).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3

# Repair antennas
# Each round reroutes the nets that got a diode.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
global_connect
check_placement -verbose

# Report the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $flow_dir/common/save.tcl
