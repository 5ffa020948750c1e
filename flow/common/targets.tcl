# Floorplan and scan targets

set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set input $::env(INPUT)
set break_target [expr {[info exists ::env(TARGETS_BREAK)] ? $::env(TARGETS_BREAK) : ""}]
source $flow_dir/$level/targets.tcl
puts "== $level: floorplan and scan targets of [file tail $input]"

read_db $input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Record one target
proc verdict {name problems figure} {
  global failures level
  set count [llength $problems]
  puts [format "%s %-9s %-20s %s" [expr {$count ? "FAIL" : "pass"}] $level $name $figure]
  foreach problem [lrange $problems 0 9] {
    puts "    $problem"
  }
  if {$count} {
    lappend failures $name
  }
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

# Damage the database on request
# CI runs this once with a broken input to show that the check fails.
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
    set die [$block getDieArea]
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
  default {
    error "unknown TARGETS_BREAK $break_target"
  }
}

# Check the utilization
# Standard cells and macros over the core, as the specification counts it.
set core [$block getCoreArea]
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
set die [$block getDieArea]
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

# Check the keep-out
# No instance may overlap it, and routing obstructions must cover it on every
# layer below TopMetal2.
set problems {}
if {[info exists keepout_um]} {
  lassign [lmap value $keepout_um {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
  set kx0 [expr {[$die xMax] - $kx0}]
  set ky0 [expr {[$die yMax] - $ky0}]
  set kx1 [$die xMax]
  set ky1 [$die yMax]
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
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $keepout_layers &&
            [$box xMax] > $kx0 && [$box yMax] > $ky0} {
          lappend problems "[$net getName] has a [$layer getName] shape in the keep-out"
        }
      }
    }
  }
}
verdict keep-out $problems [expr {[info exists keepout_um] ? "$keepout_um um at the northeast corner" : "none at this level"}]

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

# Check the scan chains' capacity
# Every flop must be a scan flop, and the chains of this level can hold them
# all at the specification's length.
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
set longest [expr {($scan_flops + $scan_chains - 1) / $scan_chains}]
set problems $plain_flops
if {$longest > $max_chain_flops} {
  lappend problems "$scan_flops scan flops need chains of $longest, above $max_chain_flops"
}
verdict "scan chains" $problems "$scan_flops scan flops in $scan_chains chains, at most $longest each"

if {[llength $failures]} {
  puts "== $level: targets failed: $failures"
  exit 1
}
puts "== $level: every target met"
