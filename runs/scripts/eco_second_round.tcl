# Scratch second ECO round of run V2e (runs/v_make_signoff.rst), as it ran.
# It was appended to flow/common/eco.tcl of commit 05a770f and run on V2's
# routed top (5_2_route.odb); it is not part of the flow yet.

# Second round: what the reroute brought back (scratch)
set slew_pins [slew_violators]
sta::redirect_string_begin
report_worst_slack -min
set hold_text [sta::redirect_string_end]
regexp {worst slack min (\S+)} $hold_text -> hold_worst
puts "ECO round 2: hold $hold_worst, [llength $slew_pins] slew pins"
if {$hold_worst < 0 || [llength $slew_pins]} {
  set before [cell_states]
  global_route -start_incremental -allow_congestion
  set index 0
  foreach name $slew_pins {
    set pin [get_pins $name]
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    incr index
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name eco2_slew_$index -net_name eco2_slew_net_$index
  }
  repair_timing -hold -hold_margin 0.05 -repair_tns 100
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
  puts "ECO round 2: [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_options
  source $flow_dir/common/save.tcl
  write_def [file rootname $output].def
  extract_routed [file rootname $output].spef
  report_routed "after the second round"
}
