# Slice pins

source $::env(FLOW_DIR)/common/open.tcl

# Order the south edge by data flow
# Spectrum writes sit under the store, the replica and schedule ports beside the
# multiplier, results near the magnitude unit, then memory test and scan.
set pin_groups {
  {spw_valid spw_addr* spw_data*}
  {rep_valid rep_data*}
  {ctl_start ctl_busy rst_n clk}
  {res_valid res_data*}
  {bist_en bist_port bist_we bist_re bist_addr* bist_inv bist_bg bist_clr bist_fail*}
  {scan_en test_mode scan_in* scan_out*}
}
set ordered {}
foreach group $pin_groups {
  foreach pattern $group {
    set bits [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    lappend ordered {*}$bits
  }
}
if {[llength $ordered] != [llength [$block getBTerms]] - 2} {
  error "pin groups place [llength $ordered] of [expr {[llength [$block getBTerms]] - 2}] signal ports"
}

# Spread the pins along the south edge
# Metal4 pins leave Metal2 to the cells' pin access at the edge. Positions sit on
# the Metal4 tracks.
set core [$block getCoreArea]
set first_x [expr {[ord::dbu_to_microns [$core xMin]] + 10.0}]
set last_x [expr {[ord::dbu_to_microns [$core xMax]] - 10.0}]
set step [expr {($last_x - $first_x) / ([llength $ordered] - 1)}]
set index 0
foreach name $ordered {
  set x [expr {round(($first_x + $index * $step) / 0.48) * 0.48}]
  place_pin -pin_name $name -layer Metal4 -location [list $x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary
  incr index
}
puts [format "placed %d pins on the south edge, %.2f um apart" [llength $ordered] $step]

source $flow_dir/common/save.tcl
