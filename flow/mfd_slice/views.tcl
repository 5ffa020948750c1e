# Slice views

set stdcell_libs [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]

# Macros
# The 512x32 macros are not in the platform folder, so they come from the PDK.
set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_lefs {}
set macro_libs [dict create slow {} fast {} typ {}]
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  dict lappend macro_libs slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  dict lappend macro_libs fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  dict lappend macro_libs typ $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
