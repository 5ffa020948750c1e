# Slice power grid

source $::env(FLOW_DIR)/common/open.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# Rails on Metal1 rise straight to upright TopMetal1 straps, which are also the
# slice's supply pins. Metal5 carries power only over the SRAMs: it is the
# slice's one level signal layer above Metal3, and straps across the rows left
# rails near them without a via to TopMetal1 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 45.6 -spacing 19.8 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross every SRAM with Metal5 straps
# The macros' VDD!, VDDARRAY! and VSS! pins stand upright on Metal4, and VDD!
# covers only the lowest 39 to 47 um, so the strap pitch stays at 15 um.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -spacing 5.5 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check both nets
# The cells are not placed yet, so only the grid and the macros are checked.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

source $flow_dir/common/save.tcl
