# Floorplan and scan targets

set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set input $::env(INPUT)
set break_target [expr {[info exists ::env(TARGETS_BREAK)] ? $::env(TARGETS_BREAK) : ""}]
source $flow_dir/$level/targets.tcl

# Take the stage that the database claims
# Routing is required only of a final database, and scan chains from the
# stitched stage on.
set stage [expr {[info exists ::env(TARGETS_STAGE)] ? $::env(TARGETS_STAGE) : "placed"}]
if {$stage ni {placed stitched final}} {
  error "unknown TARGETS_STAGE $stage"
}
puts "== $level: floorplan and scan targets of [file tail $input] as a $stage database"

read_db $input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Cells that pass a scan or clock signal straight through
set buffer_masters {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}
set clock_gate_masters {sg13g2_slgcp_*}
set lockup_masters {sg13g2_dllrq_1}

# Record one target
proc verdict {name problems figure} {
  global failures level
  set count [llength $problems]
  puts [format "%s %-9s %-20s %s" [expr {$count ? "FAIL" : "pass"}] $level $name $figure]
  foreach problem [lrange $problems 0 9] {
    puts "    $problem"
  }
  if {$count > 10} {
    puts "    and [expr {$count - 10}] more"
  }
  if {$count} {
    lappend failures $name
  }
}

# Record a target that this stage does not reach yet
proc skipped {name reason} {
  global level
  puts [format "skip %-9s %-20s %s" $level $name $reason]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc count_of {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Routing layers of a range such as Metal1-Metal5, bottom up
proc layer_range {range} {
  global tech
  lassign [split $range -] low high
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set names {}
  foreach layer [$tech getLayers] {
    set routing_level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $routing_level >= $low_level && $routing_level <= $high_level} {
      lappend names [$layer getName]
    }
  }
  return $names
}

proc routing_level {layer_name} {
  global tech
  return [[$tech findLayer $layer_name] getRoutingLevel]
}

# List a via's metal enclosures at its position
# The via's bounding box spans all its layers, so the spacing check takes the
# enclosure of each metal layer instead.
proc via_shapes {via x y} {
  global via_boxes
  set name [$via getName]
  if {![info exists via_boxes($name)]} {
    set via_boxes($name) {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend via_boxes($name) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bottom [[$via getBottomLayer] getName]
  set top [[$via getTopLayer] getName]
  set shapes {}
  foreach box $via_boxes($name) {
    lassign $box layer x0 y0 x1 y1
    lappend shapes [list enclosure $layer $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return [list $bottom $top $shapes]
}

# List a net's routing shapes
# Each shape is {kind bottom top xMin yMin xMax yMax}. A wire has one layer, a
# via spans two and is followed by its enclosures.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          lassign [via_shapes $via $x $y] bottom top enclosures
          lappend shapes [list via $bottom $top [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {*}$enclosures
        } else {
          set layer [[$shape getTechLayer] getName]
          lappend shapes [list wire $layer $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        lassign [via_shapes $via $x $y] bottom top enclosures
        lappend shapes [list via $bottom $top [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}$enclosures
      } else {
        set layer [[$box getTechLayer] getName]
        lappend shapes [list swire $layer $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Find what drives a net, through buffers and clock gates
# Returns a port name, or the name of the first other cell.
proc net_source {net} {
  global net_sources buffer_masters clock_gate_masters
  if {$net eq "NULL"} {
    return "nothing"
  }
  if {[info exists net_sources($net)]} {
    return $net_sources($net)
  }
  set source "nothing"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[matches_any $master $buffer_masters]} {
      set source [net_source [[$inst findITerm A] getNet]]
    } elseif {[matches_any $master $clock_gate_masters]} {
      set source [net_source [[$inst findITerm CLK] getNet]]
    } else {
      set source [$inst getName]
    }
  }
  set net_sources($net) $source
  return $source
}

# Find the next scan elements that a set of nets reaches, through buffers
# An element is a scan flop's SCD pin, a lock-up latch, a partition's scan
# input or a scan output port.
proc chain_next {nets} {
  global buffer_masters lockup_masters partition_master
  set found {}
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$master in $lockup_masters && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[matches_any $master $buffer_masters] && $pin eq "A"} {
        lappend found {*}[chain_next [output_nets $inst]]
      } elseif {[info exists partition_master] && $master eq $partition_master &&
                [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend found [list partition $inst $index]
      }
    }
  }
  return $found
}

# Follow one chain from its scan input port to its scan output port
# Returns the chain's own flops in order, the flops counted inside
# partitions, the problems met on the way and the kind of the last element.
# Partition chains are counted from partition_lengths when it holds them.
proc trace_chain {block index} {
  global chain_of partition_lengths
  set flops {}
  set inside 0
  set problems {}
  set last "scan_in\[$index\]"
  set previous_clock ""
  set latch_seen 0
  set last_kind port
  set bterm [$block findBTerm $last]
  if {$bterm eq "NULL"} {
    return [list {} 0 [list "there is no port $last"] port]
  }
  set nets [lmap net [list [$bterm getNet]] {expr {$net eq "NULL" ? [continue] : $net}}]
  while {1} {
    set next [chain_next $nets]
    if {[llength $next] == 0} {
      lappend problems "chain $index stops after $last"
      break
    }
    if {[llength $next] > 1} {
      lappend problems "chain $index forks after $last into [llength $next] branches"
      break
    }
    lassign [lindex $next 0] kind element partition_index
    if {$kind eq "port"} {
      if {[$element getName] ne "scan_out\[$index\]"} {
        lappend problems "chain $index ends at [$element getName]"
      }
      break
    }
    set key [expr {$kind eq "partition" ? "$element/$partition_index" : $element}]
    if {[info exists chain_of($key)]} {
      lappend problems "chain $index runs into [$element getName] of chain $chain_of($key)"
      break
    }
    set chain_of($key) $index
    set last_kind $kind
    if {$kind eq "latch"} {
      set latch_seen 1
      set nets [output_nets $element]
      set last [$element getName]
      continue
    }

    # Check each clock change for a lock-up latch
    set clock [net_source [[$element findITerm [expr {$kind eq "flop" ? "CLK" : "clk"}]] getNet]]
    if {$previous_clock ne "" && $clock ne $previous_clock && !$latch_seen} {
      lappend problems "chain $index goes from $previous_clock to $clock at [$element getName] without a lock-up latch"
    }
    set previous_clock $clock
    set latch_seen 0

    if {$kind eq "flop"} {
      lappend flops $element
      set nets [output_nets $element]
      set last [$element getName]
    } else {
      if {[info exists partition_lengths($partition_index)]} {
        incr inside $partition_lengths($partition_index)
      }
      set last "[$element getName]/scan_out\[$partition_index\]"
      set nets [lmap net [list [[$element findITerm "scan_out\[$partition_index\]"] getNet]] {expr {$net eq "NULL" ? [continue] : $net}}]
    }
  }
  return [list $flops $inside $problems $last_kind]
}

# Join chain second onto the end of chain first, for the damages
# Chain first then runs on to the second chain's scan output.
proc join_chains {first chain second} {
  global block chain_of
  array unset chain_of
  set next [lindex [trace_chain $block $second] 0]
  [$block findBTerm "scan_out\[$first\]"] disconnect
  set scan_input [[lindex $next 0] findITerm SCD]
  $scan_input disconnect
  $scan_input connect [lindex [output_nets [lindex $chain end]] 0]
  return $next
}

# Make a wire of a new net between two points, in microns
proc break_wire {name layer_name x0 y0 x1 y1 {via_name ""}} {
  global block tech dbu
  set net [odb::dbNet_create $block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer $layer_name] ROUTED
  $encoder addPoint [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]
  $encoder addPoint [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  if {$via_name ne ""} {
    $encoder addTechVia [$tech findVia $via_name]
  }
  $encoder end
  return $net
}

# Damage the database on request
# CI runs this once with each broken input to show that the check fails.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set core_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
switch -- $break_target {
  "" {}
  orientation {
    set inst [lindex [insts_of [lindex [dict keys $orientations] 0]] 0]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    puts "== deliberately turned [$inst getName] to [$inst getOrient]"
  }
  pin {
    set bterm [lindex [$block getBTerms] 0]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [expr {[$die yMax] - $height}] [$die xMax] [$die yMax]
        break
      }
    }
    puts "== deliberately moved [$bterm getName] to the northeast corner"
  }
  signal-layer {
    set above [[$tech findRoutingLayer [expr {[routing_level [lindex [layer_range $signal_layers] end]] + 1}]] getName]
    set net [break_wire targets_break_signal $above $core_x $core_y [expr {$core_x + 20.0}] $core_y]
    puts "== deliberately routed [$net getName] on $above"
  }
  supply-layer {
    set layer [$tech findRoutingLayer [expr {[routing_level [lindex [layer_range $supply_layers] end]] + 1}]]
    if {$layer eq "NULL"} {
      error "no layer lies above $supply_layers"
    }
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire $layer [$core xMin] [$core yMin] [expr {[$core xMin] + 100 * $dbu}] [expr {[$core yMin] + 5 * $dbu}] STRIPE
    puts "== deliberately put a VDD strap on [$layer getName]"
  }
  keepout-cell {
    set inst [lindex [insts_of sg13g2_buf_1] 0]
    $inst setLocation [expr {[$die xMax] - 100 * $dbu}] [expr {[$die yMax] - 100 * $dbu}]
    puts "== deliberately moved [$inst getName] into the keep-out"
  }
  keepout-route {
    set x [microns [expr {[$die xMax] - 100 * $dbu}]]
    set y [microns [expr {[$die yMax] - 100 * $dbu}]]
    set net [break_wire targets_break_keepout Metal2 $x $y [expr {$x + 20.0}] $y Via2_YX]
    puts "== deliberately routed [$net getName] on Metal2 and Via2 in the keep-out"
  }
  tm2-spacing {
    # Lay a 6 um VSS line 3 um beside a VDD line, over 100 um
    set top_metal2 [$tech findLayer TopMetal2]
    set reference {}
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_metal2 && [$box getDX] > [$box getDY]} {
          set reference [list [$box xMin] [$box yMax]]
          break
        }
      }
    }
    if {![llength $reference]} {
      set reference [list [$core xMin] [expr {[$core yMin] + 5 * $dbu}]]
      set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
      odb::dbSBox_create $swire $top_metal2 [$core xMin] [$core yMin] [expr {[$core xMin] + 100 * $dbu}] [lindex $reference 1] STRIPE
    }
    lassign $reference x y
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $swire $top_metal2 $x [expr {$y + 3 * $dbu}] [expr {$x + 100 * $dbu}] [expr {$y + 9 * $dbu}] STRIPE
    puts [format "== deliberately laid a 6 um VSS line on TopMetal2 3 um from VDD at (%.1f, %.1f)" [microns $x] [microns $y]]
  }
  scan-enable {
    set flop [lindex [insts_of sg13g2_sdfrbpq_1] 0]
    [$flop findITerm SCE] disconnect
    puts "== deliberately cut the scan enable of [$flop getName]"
  }
  chain-break {
    set flop [lindex [lindex [trace_chain $block 0] 0] 9]
    [$flop findITerm SCD] disconnect
    puts "== deliberately cut the scan input of [$flop getName] in chain 0"
  }
  chain-long {
    # Join the next chains onto chain 0 until it is too long
    set chain [lindex [trace_chain $block 0] 0]
    set joined 0
    while {[llength $chain] <= $max_chain_flops} {
      incr joined
      lappend chain {*}[join_chains [expr {$joined - 1}] $chain $joined]
    }
    puts "== deliberately joined chains 0 to $joined into one of [llength $chain] flops"
  }
  chain-mix {
    # Join a chain of the second clock onto one of the first
    set first_clock ""
    for {set index 0} {$index < $scan_ports} {incr index} {
      set chain [lindex [trace_chain $block $index] 0]
      if {![llength $chain]} {
        continue
      }
      set clock [net_source [[[lindex $chain 0] findITerm CLK] getNet]]
      if {$first_clock eq ""} {
        set first_clock $clock
        set first_index $index
        set first_chain $chain
      } elseif {$clock ne $first_clock} {
        break
      }
    }
    join_chains $first_index $first_chain $index
    puts "== deliberately joined chain $index ($clock) onto chain $first_index ($first_clock)"
  }
  chain-sync {
    # Move a synchronizer's first stage to the end of its chain
    for {set index 0} {$index < $scan_ports} {incr index} {
      set chain [lindex [trace_chain $block $index] 0]
      set position [lsearch -exact [lmap flop $chain {matches_any [string map {\\ ""} [$flop getName]] $synchronizer_first_stages}] 1]
      if {$position >= 0 && $position < [llength $chain] - 1} {
        break
      }
    }
    set flop [lindex $chain $position]
    set scan_input [$flop findITerm SCD]
    set successor_input [[lindex $chain [expr {$position + 1}]] findITerm SCD]
    $successor_input disconnect
    $successor_input connect [$scan_input getNet]
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $scan_input disconnect
    $scan_input connect [lindex [output_nets [lindex $chain end]] 0]
    $port connect [lindex [output_nets $flop] 0]
    puts "== deliberately moved [$flop getName] to the end of chain $index"
  }
  default {
    error "unknown TARGETS_BREAK $break_target"
  }
}
array unset chain_of

# Check the utilization
# Standard cells and macros over the core, as the specification counts it.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set problems {}
if {[info exists max_utilization_pct] && $utilization > $max_utilization_pct} {
  lappend problems [format "utilization %.1f%% is above %.1f%%" $utilization $max_utilization_pct]
}
verdict utilization $problems [format "%.1f%% of %.0f um2" $utilization $core_area]

# Check the outline's aspect ratio
set ratio [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {[info exists aspect_ratio] && abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
  lappend problems [format "die is %.3f:1, not %.2f:1" $ratio $aspect_ratio]
}
verdict outline $problems [format "%.1f x %.1f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $ratio]

# Check the pin edges
# Each port lies on the die edge that its pattern names.
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend problems "$name matches no edge rule"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box xMin] <= [$die xMin]} {lappend edges west}
      if {[$box xMax] >= [$die xMax]} {lappend edges east}
      if {[$box yMin] <= [$die yMin]} {lappend edges south}
      if {[$box yMax] >= [$die yMax]} {lappend edges north}
      if {$wanted ni $edges} {
        lappend problems "$name is on [expr {[llength $edges] ? $edges : {no edge}}], not $wanted"
      }
    }
  }
  incr counted
}
verdict "pin edges" $problems "$counted ports"

# Check the macro orientations
set problems {}
set counted 0
dict for {master wanted} $orientations {
  set insts [insts_of $master]
  if {[llength $insts] != [llength $wanted]} {
    lappend problems "[llength $insts] instances of $master, expected [llength $wanted]"
    continue
  }
  foreach inst $insts orient $wanted {
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] is [$inst getOrient], not $orient"
    }
    incr counted
  }
}
verdict orientation $problems "$counted macros"

# Check the channels between partitions
set problems {}
set widths {}
if {[info exists partition_master]} {
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of $partition_master]]
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [[lindex $partitions [expr {$index - 1}]] getBBox]
    set east [[lindex $partitions $index] getBBox]
    set width [microns [expr {[$east xMin] - [$west xMax]}]]
    lappend widths [format %.2f $width]
    if {$width > $max_channel_um} {
      lappend problems [format "channel %d is %.2f um wide, above %.1f um" $index $width $max_channel_um]
    }
    if {[$west yMin] != [$east yMin]} {
      lappend problems "[[lindex $partitions $index] getName] is not in the row"
    }
  }
  set order [lmap inst $partitions {$inst getName}]
  if {$order ne $partition_order} {
    lappend problems "west to east the partitions are $order"
  }
}
verdict channels $problems [expr {[llength $widths] ? "widths $widths um" : "no partitions"}]

# Collect the routing shapes of every net
# One pass serves the routing layer, keep-out and TopMetal2 checks.
set signal_allowed [layer_range $signal_layers]
set supply_allowed [layer_range $supply_layers]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set level_of([$layer getName]) [$layer getRoutingLevel]
  }
}
set top_metal2_level $level_of(TopMetal2)
if {[info exists keepout_um]} {
  lassign [lmap value $keepout_um {expr {round($value * $dbu)}}] keepout_width keepout_height
  set kx0 [expr {[$die xMax] - $keepout_width}]
  set ky0 [expr {[$die yMax] - $keepout_height}]
  set kx1 [$die xMax]
  set ky1 [$die yMax]
}
set layer_misuse [dict create]
set keepout_shapes [dict create]
set top_metal2_shapes {}
set routed_nets 0
set unrouted_nets {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set allowed [expr {$supply ? $supply_allowed : $signal_allowed}]
  set class [expr {$supply ? "supply" : "signal"}]
  if {!$supply} {
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    } elseif {![llength [$net getSWires]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted_nets [$net getName]
    }
  }
  foreach shape [net_shapes $net] {
    lassign $shape kind bottom top x0 y0 x1 y1
    if {$kind ne "enclosure"} {
      foreach layer [lsort -unique [list $bottom $top]] {
        if {$layer ni $allowed} {
          dict lappend layer_misuse "$class $kind on $layer" [$net getName]
        }
      }
    }
    if {[info exists kx0] && $kind ne "enclosure" && $level_of($bottom) < $top_metal2_level &&
        $x1 > $kx0 && $y1 > $ky0 && $x0 < $kx1 && $y0 < $ky1} {
      set what [expr {$kind eq "via" ? "$bottom to $top via" : "$bottom $kind"}]
      dict lappend keepout_shapes "[$net getName] has a $what" [list $x0 $y0]
    }
    if {$kind ne "via" && $bottom eq "TopMetal2"} {
      lappend top_metal2_shapes [list [$net getName] $x0 $y0 $x1 $y1]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getName] eq "TopMetal2"} {
        lappend top_metal2_shapes [list [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {[info exists kx0] && [$layer getRoutingLevel] < $top_metal2_level &&
          [$box xMax] > $kx0 && [$box yMax] > $ky0} {
        dict lappend keepout_shapes "port [$bterm getName] has a [$layer getName] pin" [list [$box xMin] [$box yMin]]
      }
    }
  }
}

# Check the keep-out
# No instance may overlap it, routing obstructions must cover it on every
# layer below TopMetal2, and no wire, via or pin below TopMetal2 may enter it.
set problems {}
if {[info exists keepout_um]} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $kx0 && [$box yMax] > $ky0} {
      lappend problems "[$inst getName] lies in the keep-out"
    }
  }
  foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer &&
          [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "no routing obstruction covers the keep-out on $layer"
    }
  }
  set inside 0
  dict for {what places} $keepout_shapes {
    lassign [lindex $places 0] x y
    lappend problems [format "%s in the keep-out at (%.1f, %.1f)" $what [microns $x] [microns $y]]
    incr inside [llength $places]
  }
}
verdict keep-out $problems [expr {[info exists keepout_um] ? "[join $keepout_um { x }] um at the northeast corner, $inside routing shapes inside" : "none at this level"}]

# Check the layers of the flow and the grid
# The routing layer range comes from the flow's settings, the grid's layers
# from the database.
set problems {}
if {![info exists ::env(ROUTING_LAYERS)]} {
  lappend problems "the flow names no routing layers"
} elseif {$::env(ROUTING_LAYERS) ne $signal_layers} {
  lappend problems "the flow routes $::env(ROUTING_LAYERS), not $signal_layers"
}
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $grid_layers} {
        lappend grid_layers [$layer getName]
      }
    }
  }
}
foreach layer $grid_layers {
  if {$layer ni $allowed_grid_layers} {
    lappend problems "the grid uses $layer"
  }
}
foreach layer $required_grid_layers {
  if {$layer ni $grid_layers} {
    lappend problems "the grid has no $layer"
  }
}
verdict layers $problems "signals $signal_layers, grid [lsort $grid_layers]"

# Check the layers of the routing
# Signal and clock wires and vias stay on the signal layers, supply wires and
# vias on the supply layers. A database that claims to be final must be routed.
set problems {}
dict for {what nets} $layer_misuse {
  set nets [lsort -unique $nets]
  lappend problems "[count_of [llength $nets] net] with a $what, such as [lindex $nets 0]"
}
if {$stage eq "final"} {
  if {$routed_nets == 0} {
    lappend problems "no routed nets in a final database"
  } elseif {[llength $unrouted_nets]} {
    lappend problems "[count_of [llength $unrouted_nets] net] not routed, such as [lindex $unrouted_nets 0]"
  }
}
set figure "signals [lindex $signal_allowed 0] to [lindex $signal_allowed end], supply [lindex $supply_allowed 0] to [lindex $supply_allowed end], "
append figure [expr {$routed_nets ? "[count_of $routed_nets {routed net}]" : "no routed nets"}]
verdict routing $problems $figure

# Check the TopMetal2 spacing
# The kit's TM2.bR: lines that run side by side for more than 50 um, one of
# them wider than 5 um, keep 5 um apart. Touching shapes of one net form one
# line, and touching shapes of two nets are a short. The shapes are swept in
# order of their south edge, so only neighbours are compared.
set problems {}
set top_metal2_shapes [lsort -unique $top_metal2_shapes]
set wide_limit [expr {round(5.0 * $dbu)}]
set run_limit [expr {round(50.0 * $dbu)}]
set space_limit [expr {round(5.0 * $dbu)}]
set closest {}
set active {}
set wide_count 0
foreach shape [lsort -integer -index 2 $top_metal2_shapes] {
  lassign $shape net x0 y0 x1 y1
  if {min($x1 - $x0, $y1 - $y0) > $wide_limit} {
    incr wide_count
  }
  set active [lmap other $active {expr {[lindex $other 4] + $space_limit > $y0 ? $other : [continue]}}]
  foreach other $active {
    lassign $other other_net ox0 oy0 ox1 oy1
    set gap_x [expr {max($ox0, $x0) - min($ox1, $x1)}]
    set gap_y [expr {max($oy0, $y0) - min($oy1, $y1)}]
    if {$gap_x <= 0 && $gap_y <= 0} {
      if {$net ne $other_net} {
        lappend problems [format "%s and %s touch at (%.1f, %.1f)" $other_net $net [microns $x0] [microns $y0]]
      }
      continue
    }
    if {$gap_x > 0 && $gap_y > 0} {
      continue
    }
    set gap [expr {max($gap_x, $gap_y)}]
    set run [expr {$gap_x > 0 ? -$gap_y : -$gap_x}]
    set wide [expr {min($x1 - $x0, $y1 - $y0) > $wide_limit || min($ox1 - $ox0, $oy1 - $oy0) > $wide_limit}]
    if {!$wide || $run <= $run_limit} {
      continue
    }
    if {![llength $closest] || $gap < $closest} {
      set closest $gap
    }
    if {$gap < $space_limit} {
      lappend problems [format "%s and %s lines are %.2f um apart over %.1f um at (%.1f, %.1f)" \
        $other_net $net [microns $gap] [microns $run] [microns $x0] [microns $y0]]
    }
  }
  lappend active $shape
}
set figure "[llength $top_metal2_shapes] shapes, $wide_count wider than 5 um"
if {[llength $closest]} {
  append figure [format ", closest wide lines %.2f um apart" [microns $closest]]
} elseif {$wide_count} {
  append figure ", none within 5 um of a parallel line"
}
verdict "TM2 spacing" $problems $figure

# Check the scan chains' capacity
# Every flop must be a scan flop, the chains of this level can hold them all at
# the specification's length, and every scan enable comes from scan_en.
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
set longest [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]
set problems $plain_flops
if {$longest > $max_chain_flops} {
  lappend problems "[llength $flops] scan flops need chains of $longest, above $max_chain_flops"
}
set enables {}
foreach inst [concat $flops [lmap inst [$block getInsts] {expr {[matches_any [[$inst getMaster] getName] $clock_gate_masters] ? $inst : [continue]}}]] {
  set source [net_source [[$inst findITerm SCE] getNet]]
  if {$source ne "scan_en"} {
    dict lappend enables $source [$inst getName]
  }
}
dict for {source insts} $enables {
  lappend problems "[count_of [llength $insts] {scan enable}] from $source, such as [lindex $insts 0]"
}
verdict "scan chains" $problems "[llength $flops] scan flops in $scan_chains chains, at most $longest each"

# Count the partitions' chains from their own database
# Without it, the chains at this level count only their own flops.
set partition_note ""
if {[info exists partition_master]} {
  set partition_note ", slice segments not counted"
  if {[info exists ::env(PARTITION_DB)] && $::env(PARTITION_DB) ne ""} {
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $::env(PARTITION_DB)
    set partition_block [[$partition_db getChip] getBlock]
    set lengths {}
    set partition_problems {}
    for {set index 0} {[$partition_block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
      lassign [trace_chain $partition_block $index] chain inside chain_problems
      set partition_lengths($index) [llength $chain]
      lappend lengths [llength $chain]
      lappend partition_problems {*}$chain_problems
    }
    array unset chain_of
    set partition_note ", slice chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops from [file tail $::env(PARTITION_DB)]"
  }
}

# Trace the scan chains
# Each scan_in port reaches its scan_out port through scan flops, lock-up
# latches and partitions, every scan flop lies in exactly one chain, and no
# chain ends on a synchronizer's first stage, where capture would sample an
# asynchronous input.
set stitched 0
foreach flop $flops {
  if {[[$flop findITerm SCD] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {$stage eq "placed" && !$stitched} {
  skipped "scan stitch" "chains are stitched after placement"
} else {
  set problems {}
  if {[info exists partition_problems] && [llength $partition_problems]} {
    lappend problems "the partition's chains cannot be traced: [lindex $partition_problems 0]"
  }
  if {!$stitched} {
    lappend problems "no scan flop has its scan input connected: the chains are not stitched"
  }
  set lengths {}
  set longest_chain 0
  for {set index 0} {$index < $scan_ports} {incr index} {
    lassign [trace_chain $block $index] chain inside chain_problems last_kind
    lappend problems {*}$chain_problems
    set length [expr {[llength $chain] + $inside}]
    lappend lengths $length
    if {$length > [lindex $lengths $longest_chain]} {
      set longest_chain $index
    }
    if {$length > $max_chain_flops} {
      lappend problems "chain $index holds $length flops, above $max_chain_flops"
    }
    if {$last_kind eq "flop" && [matches_any [string map {\\ ""} [[lindex $chain end] getName]] $synchronizer_first_stages]} {
      lappend problems "chain $index ends on [[lindex $chain end] getName], a synchronizer's first stage"
    }
  }
  set loose {}
  foreach flop $flops {
    if {![info exists chain_of($flop)]} {
      lappend loose [$flop getName]
    }
  }
  if {[llength $loose]} {
    lappend problems "[count_of [llength $loose] {scan flop}] in no chain, such as [lindex $loose 0]"
  }
  verdict "scan stitch" $problems "$scan_ports chains, longest $longest_chain with [lindex $lengths $longest_chain] flops$partition_note"
}

if {[llength $failures]} {
  puts "== $level: targets failed: $failures"
  exit 1
}
puts "== $level: every target met"
