# Top power grid

source $::env(FLOW_DIR)/common/open.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top's grid
# Level TopMetal2 straps cross the whole die and are the top's supply pins.
# Metal1, Metal5 and TopMetal2 are all level in this kit, so upright TopMetal1
# straps join them in the top's own region. The slices' TopMetal1 pins and the
# keep-out's blockage stop those straps over the slices and in the corner.
# TopMetal2 lines stay at 5 um wide, below the width that needs 5 um spacing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 60.0 -spacing 27.0 -offset 15.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -spacing 25.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the slices from TopMetal2
# Each slice brings its grid up to TopMetal1 pins.
define_pdn_grid -name slice -macro -cells mfd_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# Cross every SRAM with Metal5 straps
# The macros' VDD!, VDDARRAY! and VSS! pins stand upright on Metal4, and VDD!
# covers only the lowest 39 um, so the strap pitch stays at 15 um.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -spacing 5.5 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Keep TopMetal1 straps out of the channels between slices
# The obstructions stand only while the grid is built.
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "mfd_slice" ? $inst : [continue]}}]]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set channel_obstructions {}
for {set index 1} {$index < [llength $slices]} {incr index} {
  set west [[lindex $slices [expr {$index - 1}]] getBBox]
  set east [[lindex $slices $index] getBBox]
  lappend channel_obstructions [odb::dbObstruction_create $block $top_metal1 [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}

pdngen

foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Check both nets
# The cells are not placed yet, so only the grid and the macros are checked.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

source $flow_dir/common/save.tcl
