# Post-route ECO on the routed database

# The routed wires' extracted parasitics decide what to repair: slew and
# capacitance by buffering, setup by sizing, and hold. Only the nets whose
# pins changed are routed again, and the router clears its own markers with
# them. Antennas and fill follow in the next stage.

source $::env(FLOW_DIR)/common/open_built.tcl

# Reroute with the routing stages' layer reserves
source $flow_dir/common/grt_setup.tcl

# Time with the routed stage's extracted parasitics
source $flow_dir/common/extract.tcl
foreach corner $corners {
  read_spef -corner $corner [file rootname $input]_$corner.spef
}
report_routed "before the ECO"

# Note every cell's master, place and pin nets, to find what the repairs touch
# The pin nets show a swap of a gate's inputs, which keeps master and place.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Repair
remove_fillers
set before [cell_states]
global_route -start_incremental -allow_congestion
repair_design -slew_margin 10 -cap_margin 10

# Buffer the drivers of wires over the slew limit
# repair_design judges a wire by its own estimate, not by the extracted
# parasitics, and passed over gates that drive a detour around the lower
# bank. After the ECO of run G1, 25 pins were still over the slew limit, up to
# 4.07 ns on an o21ai_1's wire. Each driver of such a wire gets an
# sg13g2_buf_8 beside it that takes all of its loads.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
set slow_nets {}
foreach name [slew_violators] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "SIGNAL" && [$db_net getFirstOutput] ne "NULL"} {
    dict set slow_nets [get_full_name $net] [list $net $db_net]
  }
}
set slew_index 0
dict for {name nets} $slow_nets {
  lassign $nets net db_net
  lassign [[[$db_net getFirstOutput] getInst] getLocation] x y
  incr slew_index
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew_$slew_index -net_name eco_slew_net_$slew_index
}
puts "ECO: $slew_index drivers of over-slew wires buffered"

# Split the nets over the fanout limit that the repairs leave
source $flow_dir/common/fanout.tcl
while {[split_fanout 8]} {}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin 0.05 -repair_tns 100

# Legalize the new and resized cells alone
# Unchanged cells are locked, so the legalizer moves none of their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
source $flow_dir/common/save.tcl
write_def [file rootname $output].def

# Report the patched design
extract_routed [file rootname $output].spef
report_routed "after the ECO"
report_design_area
