# Read a level's handed-over views into a fresh timer

# The netlist (NETLIST), for each corner its Liberty files (LIBERTY_<corner>)
# and SPEF (SPEF_<corner>), and one SDC (SDC), as the hand-off gives them.
proc read_handoff_views {level corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(LIBERTY_$corner) {
      read_liberty -corner $corner $library
    }
  }
  read_verilog $::env(NETLIST)
  link_design $level
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_$corner)
  }
  read_sdc $::env(SDC)
}
