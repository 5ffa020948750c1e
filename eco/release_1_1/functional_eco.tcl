# Functional ECO on the routed top

# Open the released layout with its extracted wires
set read_sdc_later 1
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)_$corner.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/$level/eco_margins.tcl
source $flow_dir/common/grt_setup.tcl
source $flow_dir/common/extract.tcl
report_routed "release layout"

package require json
set file [open $::env(CONE)]
set cone [json::json2dict [read $file]]
close $file
set prefix $::env(ECO_NAME)

# Database names escape the brackets of a synthesised register's name
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {identity} {
  global block cone
  set name [db_name [dict get $cone instances $identity]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc iterm_of {inst pin index} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm "$pin\[$index\]"]
  }
  if {$iterm eq "NULL"} {
    error "no pin $pin\[$index\] on [$inst getName]"
  }
  return $iterm
}

proc bterm_of {name index} {
  global block
  set bterm [$block findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL" && $index == 0} {
    set bterm [$block findBTerm $name]
  }
  if {$bterm eq "NULL"} {
    error "no port $name\[$index\]"
  }
  return $bterm
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Find the database net of a cone's leaf
# An input port's loads hang on its input buffer's output. A register output
# without a net gets one.
proc leaf_net {leaf} {
  global prefix
  if {[regexp {^port:(.*)\[(\d+)\]$} $leaf -> name index]} {
    set net [[bterm_of $name $index] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set buffer [[lindex $loads 0] getInst]
      set net [[$buffer findITerm X] getNet]
    }
    return $net
  }
  if {[regexp {^pin:(.*)/(\w+)\[(\d+)\]$} $leaf -> identity pin index]} {
    set iterm [iterm_of [instance $identity] $pin $index]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [new_net "${prefix}_[regsub -all {\W} $identity _]_$pin"]
    }
    return [$iterm getNet]
  }
  error "cone leaf $leaf has no database net"
}

# Note every cell's master, place and pin nets
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

proc center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Start the incremental route
remove_fillers
set before [cell_states]
global_route -start_incremental -allow_congestion
set touched {}

# Find the endpoints in the database
# An output port's endpoint is its output buffer's input.
set endpoint_pins {}
foreach endpoint [dict get $cone endpoints] {
  set key [dict get $endpoint endpoint]
  if {[regexp {^out:(.*)\[(\d+)\]$} $key -> name index]} {
    set driver [[[bterm_of $name $index] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      error "output $name\[$index\] has no output buffer"
    }
    dict set endpoint_pins $key [[$driver getInst] findITerm A]
  } elseif {[regexp {^pin:(.*)/(\w+)\[(\d+)\]$} $key -> identity pin index]} {
    if {[dict exists $cone instances $identity] && [$block findInst [db_name [dict get $cone instances $identity]]] ne "NULL"} {
      dict set endpoint_pins $key [iterm_of [instance $identity] $pin $index]
    }
  } else {
    error "unknown endpoint $key"
  }
}
set anchors [lsort -unique [lmap iterm [dict values $endpoint_pins] {$iterm getInst}]]
set patch_center [center $anchors]
puts "ECO: [dict size $endpoint_pins] endpoints in the database around ([ord::dbu_to_microns [lindex $patch_center 0]], [ord::dbu_to_microns [lindex $patch_center 1]]) um"

# Loads of a net, antenna diodes aside
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Pick the nearest net on a pin of the siblings that has room for one more load
# The kit's fanout limit is 8, for clock leaves too.
proc nearest_net {siblings pin center} {
  set best ""
  foreach inst $siblings {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [live_loads $net] >= 8} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $pin net of the siblings has room for another load"
  }
  return $best
}

# Add the new registers as scan flops beside their nearest sibling
# A new register takes the nearest clock leaf, reset and scan enable nets of
# its siblings that have room for another load, and joins the nearest
# sibling's scan chain just ahead of it.
set added_registers {}
foreach register [dict get $cone registers] {
  set name [dict get $register name]
  set nearest ""
  set siblings [lmap identity [dict get $register siblings] {instance $identity}]
  foreach inst $siblings {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $patch_center 0]) + abs($y - [lindex $patch_center 1])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set master_name [regsub {^sg13g2_df} [dict get $register master] sg13g2_sdf]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lassign [$nearest getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach pin {CLK RESET_B SCE} {
    set net [nearest_net $siblings $pin $patch_center]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  set chain_net [[$nearest findITerm SCD] getNet]
  [$nearest findITerm SCD] disconnect
  [$inst findITerm SCD] connect $chain_net
  set q_net [new_net "${prefix}_[regsub -all {\W} $name _]_q"]
  [$inst findITerm Q] connect $q_net
  [$nearest findITerm SCD] connect $q_net
  foreach net [list $chain_net $q_net] {
    dict set touched [$net getName] $net
  }
  dict set cone instances [regsub {^pin:(.*)/Q\[0\]$} [dict get $register pins Q leaf] {\1}] $name
  lappend added_registers $inst
  puts "ECO: added [$inst getName] ($master_name) beside [$nearest getName], ahead of it in its scan chain"
}

# Endpoints of the new registers
foreach endpoint [dict get $cone endpoints] {
  set key [dict get $endpoint endpoint]
  if {![dict exists $endpoint_pins $key] && [regexp {^pin:(.*)/(\w+)\[(\d+)\]$} $key -> identity pin index]} {
    dict set endpoint_pins $key [iterm_of [instance $identity] $pin $index]
  }
}

# Copy the cone's cells
set added_cells {}
foreach cell [dict get $cone cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  foreach {pin connection} [dict get $cell pins] {
    if {[dict exists $connection net]} {
      set net [new_net [dict get $connection net]]
    } else {
      set net [leaf_net [dict get $connection leaf]]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  lappend added_cells $inst
}

# Move each endpoint onto its new cone
set released {}
foreach endpoint [dict get $cone endpoints] {
  set key [dict get $endpoint endpoint]
  set iterm [dict get $endpoint_pins $key]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    dict set released [$old_net getName] $old_net
  }
  if {[dict exists $endpoint net]} {
    set net [new_net [dict get $endpoint net]]
  } else {
    set net [leaf_net [dict get $endpoint leaf]]
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# Remove the gates that no longer drive anything
# A net is dead when nothing but antenna diodes loads it. Its driver goes
# when all its outputs are dead, and the nets on its inputs are looked at
# next. Registers, macros and ports stay.
set removed {}
set queue [dict keys $released]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [live_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set dead_nets {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend dead_nets $pin_net
    } else {
      lappend queue [$pin_net getName]
      dict set touched [$pin_net getName] $pin_net
    }
  }
  lappend removed "[$inst getName] ([$master getName])"
  odb::dbInst_destroy $inst
  foreach dead_net $dead_nets {
    foreach iterm [$dead_net getITerms] {
      lappend removed "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      odb::dbInst_destroy [$iterm getInst]
    }
    dict unset touched [$dead_net getName]
    dict unset released [$dead_net getName]
    odb::dbNet_destroy $dead_net
  }
}
dict for {name net} $released {
  dict set touched $name $net
}

# Place the new cells by their connections
# Each cell goes to the middle of the placed cells on its nets, in a few
# passes so that cells inside the cone follow their neighbours.
foreach inst $added_cells {
  $inst setLocation {*}$patch_center
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [concat $added_registers $added_cells] {
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend neighbours [$other getInst]
        }
      }
    }
    if {[llength $neighbours]} {
      $inst setLocation {*}[center $neighbours]
    }
  }
}

# Split the cone's nets over the fanout limit
# The synthesised cones have nets of up to 10 loads. The split buffers take
# names after those of the release's own splits.
source $flow_dir/common/fanout.tcl
set ::fanout_split_index 0
foreach inst [$block getInsts] {
  if {[regexp {^fanout_split_(\d+)$} [$inst getName] -> index] && $index > $::fanout_split_index} {
    set ::fanout_split_index $index
  }
}
while {[split_fanout 8]} {}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Route again every net whose pins changed
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
set gained 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
    foreach iterm [$net getITerms] {
      if {![dict exists $before [[$iterm getInst] getName]]} {
        incr gained
        break
      }
    }
  }
}
set after [cell_states]
set added_names [lmap name [dict keys $after] {expr {[dict exists $before $name] ? [continue] : $name}}]
set moved 0
dict for {name state} $after {
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [lrange $state 1 2]} {
    incr moved
  }
}
puts "ECO: [llength $added_names] cells added ([llength $added_registers] registers), [llength $removed] removed, $moved moved, [dict size $touched] nets to route, $rerouted of them routed before"
puts "ECO: of the nets routed before, $gained reach a new cell and [expr {$rerouted - $gained}] only lost a removed one"
set file [open [file rootname $output].nets w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
foreach name $removed {
  puts "ECO: removed $name"
}
global_route -end_incremental -allow_congestion
set route_options [list -output_drc $build_dir/[file rootname [file tail $output]].drc.rpt -or_seed 42 -droute_end_iter 10 -verbose 1]
detailed_route {*}$route_options

# Save, then extract
source $flow_dir/common/save.tcl
write_def [file rootname $output].def
extract_routed [file rootname $output].spef
report_routed "after the functional ECO"
report_design_area
