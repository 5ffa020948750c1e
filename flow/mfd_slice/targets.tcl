# Slice floorplan and scan targets

set max_utilization_pct 52.0

# Pin edges
set pin_edges {* south}

# Macro orientations, by instance name order
set orientations [dict create \
  RM_IHPSG13_2P_512x32_c2_bm_bist {R0 MX} \
  RM_IHPSG13_1P_512x32_c2_bm_bist {R0}]

# Layers
set signal_layers Metal1-Metal5
set supply_layers Metal1-TopMetal1
set allowed_grid_layers {Metal1 Metal4 Metal5 TopMetal1}
set required_grid_layers {Metal1 Metal5 TopMetal1}

# Scan
# The slice holds no synchronizer: its reset comes synchronized from the top.
set scan_chains 12
set scan_ports 12
set max_chain_flops 500
set synchronizer_first_stages {}
