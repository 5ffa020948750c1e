# Global routing and antenna repair

source $::env(FLOW_DIR)/common/open.tcl
set_propagated_clock [all_clocks]

# Reserve routing capacity by layer
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
set top_signal_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

# Close the SRAMs to crossing routes
# Their obstructions on Metal2 to Metal4 have small openings, through which
# the global router sends nets straight across the macro and overflows. The
# macros are closed on those layers except for a band along each edge, which
# keeps the pins reachable, so crossing nets take the channels.
set edge_band [expr {6 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set region [list [ord::dbu_to_microns [expr {[$box xMin] + $edge_band}]] [ord::dbu_to_microns [expr {[$box yMin] + $edge_band}]] \
    [ord::dbu_to_microns [expr {[$box xMax] - $edge_band}]] [ord::dbu_to_microns [expr {[$box yMax] - $edge_band}]]]
  foreach layer {Metal2 Metal3 Metal4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# Route the clock trees above Metal2
set_routing_layers -clock Metal3-Metal5

# Route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/5_1_grt.congestion.rpt -verbose

# Repair with routed parasitics
# Cells moved by legalization are routed again incrementally.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_last_gasp
source $flow_dir/common/rebuffer.tcl
if {[remove_rebuffer_chains]} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_last_gasp -skip_buffering
}
repair_timing -hold -hold_margin 0.03 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt.congestion_repair.rpt

# Repair antennas
# Each round reroutes the nets that got a diode.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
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
