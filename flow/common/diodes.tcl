# Antenna diodes at the edges of the SRAMs and the hardened slices
#
# check_antennas sees inside a macro only what its LEF tells: the slice's
# abstract carries no antenna values at all, and an SRAM's LEF leaves out part
# of the wire behind each input. A net into either, or out of a slice, can
# therefore break the kit's antenna rule in the merged GDS while
# check_antennas passes. Such a fault follows the routes, so every such net
# gets an sg13g2_antennanp before global routing, whatever its route:
#  - beside each signal input of each SRAM and each slice,
#  - beside each cell input that a slice output drives,
#  - beside each cell input that an input port of the level drives, since
#    each level is hardened for the one above: its gates behind a pin are
#    then protected from its lower metal up, however the level above joins
#    the pin.
# A diode beside a pin joins its net on the lower metal there, and from that
# layer up it protects the gates on both sides of the macro's edge.

# Point just outside a macro's nearest edge to a pin
# The legaliser then takes the free site nearest to it.
proc diode_beside_pin {iterm} {
  set pin [$iterm getBBox]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [ord::microns_to_dbu 1.0]
  set distances [list \
    [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]] \
    [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]]]
  set side [lindex [lsort -integer -index 1 $distances] 0 0]
  switch $side {
    south {set y [expr {[$box yMin] - $gap - [ord::microns_to_dbu 3.78]}]}
    north {set y [expr {[$box yMax] + $gap}]}
    west {set x [expr {[$box xMin] - $gap - [ord::microns_to_dbu 1.44]}]}
    east {set x [expr {[$box xMax] + $gap}]}
  }
  return [list $x $y]
}

# Diode sites beside each cell input on a net, one for each cell
# placed: dict of the net and cell pairs served so far, in the caller's frame
proc diode_beside_loads {net placed_name} {
  upvar $placed_name placed
  set sites {}
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {[$load getIoType] ne "INPUT" || [[$cell getMaster] isBlock]
        || [[$cell getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {[dict exists $placed [$net getName],[$cell getName]]} {
      continue
    }
    dict set placed [$net getName],[$cell getName] 1
    set box [$cell getBBox]
    lappend sites [list [$box xMin] [$box yMin]]
  }
  return $sites
}

proc add_diodes {net sites} {
  global diode_index
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} {
    error "no sg13g2_antennanp in the libraries"
  }
  foreach site $sites {
    set inst [odb::dbInst_create $block $diode edge_diode_$diode_index]
    incr diode_index
    $inst setLocation {*}$site
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
  }
}

# Insert the diodes and legalise them
# Returns the counts by kind.
proc insert_edge_diodes {} {
  global diode_index
  set block [ord::get_db_block]
  set counts [dict create sram_inputs 0 slice_inputs 0 slice_loads 0 port_loads 0]
  set placed {}
  set diode_index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set sites [diode_beside_loads $net placed]
    dict incr counts port_loads [llength $sites]
    add_diodes $net $sites
  }
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master_name]} {
      set kind sram
    } elseif {$master_name eq "mfd_slice"} {
      set kind slice
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        add_diodes $net [list [diode_beside_pin $iterm]]
        dict incr counts ${kind}_inputs
      } elseif {[$iterm getIoType] eq "OUTPUT" && $kind eq "slice"} {
        set sites [diode_beside_loads $net placed]
        dict incr counts slice_loads [llength $sites]
        add_diodes $net $sites
      }
    }
  }
  global_connect
  detailed_placement
  return $counts
}
