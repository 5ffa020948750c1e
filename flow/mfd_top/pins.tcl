# Top pins

source $::env(FLOW_DIR)/common/open.tcl

# Expand port patterns into sorted bit names
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    lappend names {*}$bits
  }
  return $names
}

# Spread pins evenly over one stretch of an edge
proc spread_pins {names layer edge first last} {
  global block
  set die [$block getDieArea]
  set step [expr {[llength $names] > 1 ? ($last - $first) / ([llength $names] - 1) : 0.0}]
  set pitch [expr {$layer in {Metal3 Metal5} ? 0.42 : 0.48}]
  set index 0
  foreach name $names {
    set along [expr {round(($first + $index * $step) / $pitch) * $pitch}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list 0.5 $along] -pin_size {1.0 0.2} -force_to_die_boundary
      }
      east {
        set x [expr {[ord::dbu_to_microns [$die xMax]] - 0.5}]
        place_pin -pin_name $name -layer $layer -location [list $x $along] -pin_size {1.0 0.2} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $along 0.5] -pin_size {0.2 1.0} -force_to_die_boundary
      }
    }
    incr index
  }
  puts [format "placed %d pins on the %s edge, %.2f um apart" [llength $names] $edge $step]
  return [llength $names]
}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]

# Find the band and the east strip
# The band reaches up to the slices' south edge, and the east strip lies
# between the band and the keep-out.
set band_top Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mfd_slice"} {
    set band_top [expr {min($band_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set keepout_bottom [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - 200.0}]
set placed 0

# Put the spectrum link on the west edge beside the band
incr placed [spread_pins [port_names {spec_valid spec_last spec_data* spec_ready}] Metal3 west \
  [expr {$core_y0 + 20.0}] [expr {$band_top - 20.0}]]

# Put the report link on the east edge beside the east strip
# The pins stand 10 um apart from the band upward, with the handshake first.
# Spread up to the keep-out, rpt_ready lay 1,600 um from the report
# transmitter, and its path missed setup by 1.8 ns after the clock tree
# (run F1).
set report_pins [port_names {rpt_ready rpt_valid rpt_last rpt_data*}]
set report_first [expr {$band_top + 20.0}]
incr placed [spread_pins $report_pins Metal3 east \
  $report_first [expr {min($report_first + 10.0 * ([llength $report_pins] - 1), $keepout_bottom - 20.0)}]]

# Put test, clocks and the bus on the south edge
# Scan takes the western half, the clocks and resets the middle and the bus
# the eastern half, under its interface in the south strip.
set middle [expr {($core_x0 + $core_x1) / 2}]
incr placed [spread_pins [port_names {scan_en test_mode scan_in* scan_out*}] Metal4 south \
  [expr {$core_x0 + 20.0}] [expr {$middle - 100.0}]]
incr placed [spread_pins [port_names {clk rst_n hclk hresetn}] Metal4 south \
  [expr {$middle - 30.0}] [expr {$middle + 30.0}]]
incr placed [spread_pins [port_names {ahb_*}] Metal4 south \
  [expr {$middle + 100.0}] [expr {$core_x1 - 20.0}]]

set signals [expr {[llength [$block getBTerms]] - 2}]
if {$placed != $signals} {
  error "pin groups place $placed of $signals signal ports"
}

source $flow_dir/common/save.tcl
