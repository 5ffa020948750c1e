# Top views

set stdcell_libs [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# Macros
# The SRAM views come from the PDK, whose 512x64 Liberty has sound output
# capacitance limits. The slice's LEF is its shape view, written once its pins
# are placed and equal to its routed abstract's; its timing views come from
# the routed abstract, one a corner.
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set slice_views $build_dir/../mfd_slice/abstract
set macro_lefs [list $sram_dir/lef/$sram_master.lef $build_dir/../mfd_slice/shape/mfd_slice.lef]
set macro_libs [dict create \
  slow [list $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib $slice_views/mfd_slice_slow.lib] \
  fast [list $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib $slice_views/mfd_slice_fast.lib]]

# Leave the slice's timing out of the early stages
# The stages up to scan stitching start from the shape view, before the slice
# is routed, so the slice is a block without timing there and its ports are
# unconstrained. The stages from the clock tree on read its timing views.
if {[info exists ::env(SLICE_TIMING)] && !$::env(SLICE_TIMING)} {
  dict set macro_libs slow [lrange [dict get $macro_libs slow] 0 0]
  dict set macro_libs fast [lrange [dict get $macro_libs fast] 0 0]
  puts "slice timing views left out at this stage"
}
