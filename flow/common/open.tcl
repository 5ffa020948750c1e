# Session setup

set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set input $::env(INPUT)
set output $::env(OUTPUT)
set stage_start [clock seconds]
puts "== $level: [file tail $output] from [file tail $input]"

set_thread_count $::env(THREADS)

# Level views
source $flow_dir/$level/views.tcl

# Read the corners
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $stdcell_libs $corner]
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Read the design
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $input
  link_design $level
}
set block [ord::get_db_block]

# Read the constraints
# The flow check reads them itself, to catch names that match nothing.
if {![info exists read_sdc_later]} {
  read_sdc $::env(SDC)
}
source $platform_dir/setRC.tcl

# Keep signals to the level's layers
# A netlist has no tracks yet, so the floorplan stage sets none.
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
}
