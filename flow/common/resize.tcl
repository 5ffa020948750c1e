# Repair after placement

source $::env(FLOW_DIR)/common/open.tcl
estimate_parasitics -placement

# Buffer the switching ports
# The test ports stay under case analysis in every functional mode, so
# buffer_ports leaves them alone.
buffer_ports -inputs -outputs

# Buffer test_mode at the top
# buffer_ports leaves it alone under case analysis, and so does repair_design
# for a net held at a constant. At the top it runs from its pin to the four
# slices and the reset synchronizers, and in run M1 its slew reached 2.80 ns
# against 2.507 ns at sign-off. It gets a buffer at its pin, and the
# resizer's repair of one net, which does not ask whether the net is held,
# buffers the wire behind it (2 buffers in the scratch run, no slew left).
if {$level eq "mfd_top"} {
  set box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets test_mode] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name test_mode_buf -net_name test_mode_buffered
  rsz::repair_net_cmd [get_nets test_mode_buffered*] 0 20 20
}

# Repair slew, capacitance and fanout with a margin
# Repaired to the bare limits, routed wires ended up to 6% over the slew limit
# and 36% over the capacitance limit at sign-off (run G3), so every repair
# stage keeps 20% below both limits.
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
estimate_parasitics -placement

# Repair setup with ideal clocks
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the new cells' supplies
global_connect

# Report the placed design
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $flow_dir/common/save.tcl
