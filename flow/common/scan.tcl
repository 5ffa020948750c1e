# Scan flop replacement

source $::env(FLOW_DIR)/common/open.tcl

# Swap every flop for its scan twin
# This must happen before the power grid: scan_replace stops on IHP once the
# grid is built. The chains are stitched after placement.
set_dft_config -max_length 500 -clock_mixing no_mix
scan_replace

# Join the scan enables
# The enable net is as wide as the flop count, so placement and repair see it
# now. The data inputs are left for stitching.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_en_net
  }
  incr scan_flops
}
puts "scan flops: $scan_flops"

source $flow_dir/common/save.tcl
