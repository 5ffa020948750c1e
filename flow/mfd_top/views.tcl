# Top views

set stdcell_libs [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# Macros
# The SRAM views come from the PDK, whose 512x64 Liberty has sound output
# capacitance limits. The slice comes in as the abstract of its placed
# database, one timing view a corner.
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set slice_views $build_dir/../mfd_slice/abstract
set macro_lefs [list $sram_dir/lef/$sram_master.lef $slice_views/mfd_slice.lef]
set macro_libs [dict create \
  slow [list $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib $slice_views/mfd_slice_slow.lib] \
  fast [list $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib $slice_views/mfd_slice_fast.lib]]
