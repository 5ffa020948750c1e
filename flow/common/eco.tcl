# Post-route ECO on the routed database

# The routed wires' extracted parasitics decide what to repair: slew and
# capacitance by buffering, setup by sizing, and hold. Only the nets whose
# pins changed are routed again; the router then clears its own markers and
# the antennas, and the empty sites are filled again.

set read_sdc_later 1
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
# One extraction model serves both corners; the corners differ in the cells.
# Timing and the resizer see the extracted parasitics only once they are read
# back for each corner.
proc extract_routed {} {
  global platform_dir build_dir corners
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $build_dir/5_3_eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco.spef
  }
}
define_process_corner -ext_model_index 0 X
extract_routed
puts "== before the ECO"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# Note every cell's master and place, to find what the repairs touch
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Repair
remove_fillers
set before [cell_states]
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin 0.05 -repair_tns 100
detailed_placement
global_connect

# Route again every net of a cell that was added, resized or moved
set after [cell_states]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The router cannot read back its own wires at the macros' pins and the
# level's pins, which it left with diagonal steps (DRT-1010), so those nets
# are routed again too.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[dict size $after] - [dict size [dict filter $before script {k v} {dict exists $after $k}]]}] cells added, [dict size $touched] nets to route again"
report_worst_slack -max
report_worst_slack -min
global_route -end_incremental -allow_congestion

set route_options [list -output_drc $build_dir/5_3_eco.drc.rpt -or_seed 42 -droute_end_iter 10 -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "== antenna repair round $round"
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/5_3_eco.antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Report the patched design
extract_routed
puts "== after the ECO"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
source $flow_dir/common/save.tcl
write_def [file rootname $output].def
