# Top hold margin on the clk-domain inputs
#
# The port budgets count from the register nearest the registers' mean clock
# arrival (at_mean_arrival in the SDC). The flow and sign-off time the top
# with the slices and SRAMs as macros, which that mean leaves out; flat
# timing reads the slices' netlists, so their registers join the mean. On
# run A3's layout the slices' own means at slow were 3.727 to 4.045 ns, the
# pick moved from u_mag_accum.peak_elem[23] (3.915 ns) to
# u_mag_accum.mid_key[5] (3.756 ns), and every clk-domain input's delay
# counted 0.159 ns earlier: sign-off held spec_data[18] into u_spec_rx at
# +0.088 ns and flat timing at -0.073 ns. At fast the slices' means lay 0.04
# to 0.18 ns below the top's.
#
# The closing ECO therefore repairs hold on these inputs with a minimum input
# delay of -0.20 ns in place of 0, from the same reference register, which
# covers a reference anywhere between the lowest slice mean and the top's at
# either corner. Only the paths from the ports get the margin: a hold
# uncertainty on their capturing registers' clock pins, timed on A3's closed
# top in a scratch session of run A4, also took the scan shift paths between those registers and put
# 181 endpoints below zero, against 6 this way. The reset (a crossing with
# bounds of its own), the test controls (held by case analysis in every
# signed-off mode) and the AHB-Lite inputs (hclk, whose registers are all in
# the top) are left out. Sign-off keeps the constraints as they are; flat
# timing checks the result.
set port_hold_margin 0.20
set port_hold_reference [at_mean_arrival clk]
if {[lsearch -exact $port_hold_reference -reference_pin] < 0} {
  error "port hold margin: no reference register for clk ($port_hold_reference)"
}
set_input_delay {*}$port_hold_reference -min [expr {-$port_hold_margin}] \
  [get_ports {spec_valid spec_last spec_data* rpt_ready scan_in*}]
puts "ECO: minimum input delay -$port_hold_margin ns on the clk-domain inputs"
