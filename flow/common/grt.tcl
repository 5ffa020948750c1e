# Global routing and antenna repair

source $::env(FLOW_DIR)/common/open_built.tcl
source $flow_dir/common/grt_setup.tcl
source $flow_dir/common/diodes.tcl

# Diodes at the macros' edges (diodes.tcl)
set diode_counts [insert_edge_diodes]
puts "== edge diodes: [dict get $diode_counts sram_inputs] beside SRAM inputs,\
  [dict get $diode_counts slice_inputs] beside slice inputs,\
  [dict get $diode_counts slice_loads] beside cells that a slice drives,\
  [dict get $diode_counts port_loads] beside cells that an input port drives"
check_placement -verbose

# Route
# Each level's router is chosen in grt_setup.tcl. The little overflow left is
# for the detailed router to clear.
pin_access
route_globally $build_dir/5_1_grt.congestion.rpt

# Report the routed estimate before antenna repair
# Timing was repaired on this stage's input, on the global routes of a session
# of its own (4_3_repair): CUGR routing again in the session that repaired
# stopped on a net without guides (GRT-0076).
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
