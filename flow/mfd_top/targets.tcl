# Top floorplan and scan targets

set aspect_ratio 1.5

# Pin edges
set pin_edges {
  spec_* west
  rpt_* east
  * south
}

# Macro orientations, by instance name order
# The replica banks (u_rep_bank*) sort ahead of the surface banks.
set orientations [dict create \
  mfd_slice {R0 R0 R0 R0} \
  RM_IHPSG13_1P_512x64_c2_bm_bist {MX MX MX MX R0 R0}]

# Slice row
set partition_master mfd_slice
set partition_order {u_slice0 u_slice1 u_slice2 u_slice3}
set max_channel_um 40.0

# Keep-out at the northeast corner
set keepout_um {200.0 200.0}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Layers
set signal_layers Metal1-TopMetal1
set supply_layers Metal1-TopMetal2
set allowed_grid_layers {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}
set required_grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}

# Scan
# The top's own flops go into chains 48 to 59, and chains 0 to 47 pass through
# the slices. Synchronizer first stages are named after sync_bit (stage[0])
# and reset_sync (stage1), as they appear in the flat netlist without escapes.
set scan_chains 12
set scan_ports 60
set max_chain_flops 500
set synchronizer_first_stages [list \
  {*.u_sync*.stage\[0\]*} \
  {*u_*_reset_sync.stage1*}]
