# Global routing setup, shared by the repair and routing stages

# Reserve routing capacity by layer
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
set top_signal_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Leave TopMetal1 unreduced where the top routes on it
# Its tracks are 3.28 um apart (flow/mfd_top/floorplan.tcl), so a 7.2 um
# global cell holds two of them, and any reserve above zero rounds that down
# to one. Between the power straps over the banks the detailed router lays
# about 1.6 wires a cell. With a reserve of 0.15 the global routes
# overflowed by 446 on upright edges over the eastern banks; with none, by
# 202 in all, and the detailed route fell to 289 violations in six rounds,
# where it had stood at 1,555 on 2.28 um tracks (run T5).
if {$top_signal_layer eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.0
}

# Route the clock trees above Metal2, up to the level's top signal layer
# At the top, TopMetal1 is the only upright layer over the replica and surface
# banks. With the clocks held to Metal3 to Metal5, every vertical clock wire
# took Metal4 in the gaps between the banks, which overflowed (run F3).
set_routing_layers -clock Metal3-$top_signal_layer

# Route globally
# The slice routes with CUGR: FastRoute, which searches close to each net's
# box, ran its nets straight across the lower bank while the SRAMs' interiors
# were still open (run R1). At the top CUGR left TopMetal1, the only upright
# layer over the banks, nearly unused (360 of 375,000 guides), sent nets on
# detours of up to 5 mm and ended with an overflow of 1,669, where FastRoute
# on the same placement with the SRAMs closed ended with 27 (run E1).
proc route_globally {report} {
  global level
  if {$level eq "mfd_slice"} {
    global_route -use_cugr -allow_congestion -congestion_report_file $report -verbose
  } else {
    global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $report -verbose
  }
}
