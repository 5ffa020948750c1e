# Cells of a built clock tree
#
# One copy of the tests that the clock tree stage (clock_lift.tcl,
# late_branch.tcl) and the ECO's useful skew (useful_skew.tcl) apply to the
# cells on a clock net.

# Whether a cell is a register: every flop of the design is an sg13g2_dfrbp
# or, after scan insertion, an sg13g2_sdfrbp
proc clock_is_register {inst} {
  return [regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]
}

# Whether a cell is a clock gate
proc clock_is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# Whether a cell is a dummy load of the tree builder: an inverter whose
# output drives nothing
proc clock_is_dummy_load {inst} {
  if {![regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
}

# The net that a tree cell (buffer, inverter or clock gate) drives, or "" for
# a sink
proc clock_output_net {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_} $master]} {
    set net [[$inst findITerm X] getNet]
  } elseif {[regexp {^sg13g2_inv_} $master]} {
    set net [[$inst findITerm Y] getNet]
  } elseif {[clock_is_gate $inst]} {
    set net [[$inst findITerm GCLK] getNet]
  } else {
    return ""
  }
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Collect the register clock pins below a clock net, through buffers and
# inverters, not through clock gates
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]]
    } elseif {[clock_is_register $inst]} {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}
