# Session after the clock trees

# Time against the built trees
# The port budgets count from the registers' mean clock arrival only once the
# SDC is read with the tree marked as built. They count from the register
# nearest the mean when the SDC is read (at_mean_arrival in the sign-off
# tool's SDC helper), which sign-off picks on the extracted wires. A stage on
# a routed database (routed_input set before this file is sourced) therefore
# reads its input's extracted wires first. On the finished top of scratch
# run W7, the pick without wires fell on a register whose routed clock came
# late, and the flow read spec_last to u_spec_rx.drop_count[5] at
# -0.179 ns; picked on the wires it read -0.010 ns, and sign-off -0.002 ns.
set read_sdc_later 1
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
if {[info exists routed_input]} {
  foreach corner $corners {
    read_spef -corner $corner [file rootname $input]_$corner.spef
  }
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
