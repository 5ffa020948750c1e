# Top floorplan

source $::env(FLOW_DIR)/common/open.tcl

set db [ord::get_db]
set site_width 0.48
set row_height 3.78

# Spread the tie cells
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie] 0]
}

# Strip the synthesis buffers
# Placement and repair buffer the netlist again from real distances.
remove_buffers

# Find the slices and the banks
proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set slices [insts_of mfd_slice]
set banks [insts_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set replica_banks {}
set surface_banks {}
foreach inst $banks {
  if {[string match *rep_bank* [$inst getName]]} {
    lappend replica_banks $inst
  } elseif {[string match *surf_bank* [$inst getName]]} {
    lappend surface_banks $inst
  }
}
if {[llength $slices] != 4 || [llength $replica_banks] != 4 || [llength $surface_banks] != 2} {
  error "top needs 4 slices, 4 replica and 2 surface banks, found [llength $slices], [llength $replica_banks] and [llength $surface_banks]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Size the band under the slices
# From north to south: the slice interface zone, the replica banks facing it,
# a logic channel, the surface banks facing the south strip, and the strip.
set interface_zone [expr {40 * $row_height}]
set middle_channel [expr {32 * $row_height}]
set south_strip [expr {28 * $row_height}]
set band_height [expr {$interface_zone + $bank_height + $middle_channel + $bank_height + $south_strip}]

# Take the outline fixed at RTL freeze
# The specification derives it from the slice outline and the band
# (Floorplan). The slices' row and the band must still fit its height, and
# what lies east of the fourth slice is the top's east strip.
set die_width 3969.12
set die_height 2646.00
set margin_x [expr {42 * $site_width}]
set margin_y [expr {5 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
if {$slice_height + $band_height > $core_height + 1e-6} {
  error "slices ($slice_height um) and band ($band_height um) exceed the core height $core_height um"
}
set channel [expr {round(30.0 / $site_width) * $site_width}]
set row_width [expr {4 * $slice_width + 3 * $channel}]
set east_strip [expr {$core_width - $row_width - $channel}]
puts [format "die %.2f x %.2f um, slices %.2f x %.2f um, band %.2f um, east strip %.2f um" \
  $die_width $die_height $slice_width $slice_height $band_height $east_strip]
if {$east_strip < 300.0} {
  error "the east strip is only $east_strip um wide"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite
source $flow_dir/common/tracks.tcl

# Space the TopMetal1 tracks at width plus spacing
# The kit's TopMetal1 pitch of 2.28 um is below its minimum width plus
# spacing (1.64 + 1.64 um), so two wires on neighbouring tracks break the
# spacing rule. The top routes upright over the banks on TopMetal1 alone:
# on 2.28 um tracks its detailed route kept about 1,100 TopMetal1 shorts and
# spacing errors over the eastern replica banks in every round (run T4). The
# slice routes no signal on TopMetal1.
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "TopMetal1"} {
    odb::dbTrackGrid_destroy $grid
  }
}
make_tracks TopMetal1 -x_offset 2.56 -x_pitch 3.28 -y_offset 2.56 -y_pitch 3.28

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
proc row_floor {y} {
  global core_y0 row_height
  return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}
proc site_round {x} {
  global core_x0 site_width
  return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

# Place the slices along the north edge
# All upright, west to east, with their pins on the south edge.
set slice_y [row_floor [expr {$core_y1 - $slice_height}]]
set index 0
foreach inst $slices {
  set x [site_round [expr {$core_x0 + $index * ($slice_width + $channel)}]]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
  incr index
}

# Place the replica banks facing the interface zone
# They are mirrored so that their pins face north. A wider gap between the
# second and third bank carries the routes between the zones.
set pair_gap [expr {round(40.0 / $site_width) * $site_width}]
set middle_gap [expr {round(200.0 / $site_width) * $site_width}]
set replica_width [expr {4 * $bank_width + 2 * $pair_gap + $middle_gap}]
set replica_x0 [site_round [expr {($core_x0 + $core_x1 - $replica_width) / 2}]]
set replica_y [row_floor [expr {$slice_y - $interface_zone - $bank_height}]]
set offsets [list 0.0 [expr {$bank_width + $pair_gap}] \
  [expr {2 * $bank_width + $pair_gap + $middle_gap}] [expr {3 * $bank_width + 2 * $pair_gap + $middle_gap}]]
set bank_x {}
foreach inst $replica_banks offset $offsets {
  set x [site_round [expr {$replica_x0 + $offset}]]
  lappend bank_x $x
  place_macro -macro_name [$inst getName] -location [list $x $replica_y] -orientation MX -exact
}

# Place the surface banks facing the south strip
# They stand under the western replica banks and leave the south-east to the
# bus interface and the memory-test controller.
set surface_y [expr {$core_y0 + $south_strip}]
foreach inst $surface_banks x [lrange $bank_x 0 1] {
  place_macro -macro_name [$inst getName] -location [list $x $surface_y] -orientation R0 -exact
}

# Keep the northeast corner free
# The chip's process monitor takes 200 x 200 um there: no cells, and no
# routing below TopMetal2.
set keepout [list [expr {$die_width - 200.0}] [expr {$die_height - 200.0}] $die_width $die_height]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
set blockage [odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $kx0 $ky0 $kx1 $ky1
}

# Cut the rows under the macros and the keep-out
cut_rows -halo_width_x 4.8 -halo_width_y 7.56

# Remove the rows in the channels between slices
# The channels carry routes only. A row there would reach no TopMetal1 strap,
# since the channels get none.
for {set index 1} {$index < 4} {incr index} {
  set west [[lindex $slices [expr {$index - 1}]] getBBox]
  set east [[lindex $slices $index] getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] && [$box yMin] >= [$west yMin] - 2 * [$box dy]} {
      odb::dbRow_destroy $row
    }
  }
}

source $flow_dir/common/save.tcl
