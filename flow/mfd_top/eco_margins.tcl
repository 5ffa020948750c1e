# Top margins for the post-route ECO

# Setup margin on paths captured inside a slice
# A slice's timing views are written without on-chip variation
# (mfd_slice.abstract.sdc), so the setup arc at a slice input holds the
# slice's own wire to its first register and its own clock tree at their
# nominal delays. Flat timing derates that wire by 5% late and that tree by
# 5% early. On scan_in[37] of run V5e, with 1.92 ns from slice 3's pin to its
# first scan flop and 1.43 ns in slice 3's tree, the top read +0.120 ns
# against the view and flat timing -0.048 ns: 0.168 ns, 5% of the 3.35 ns.
# The ECO therefore times every path captured in a slice with 0.20 ns more
# setup uncertainty than the clock's own 0.25 ns (margins.tcl), so that its
# setup repair sizes those paths to the flat figure. A pin's uncertainty
# replaces the clock's on the paths that it captures, hold included (set for
# setup alone, the pins' hold uncertainty read 0 on the V5e top), so hold is
# set again at the clock's 0.05 ns. Sign-off keeps the constraints as they
# are; flat timing checks the result.
set slice_setup_margin 0.20
set slice_clock_pins [get_pins -quiet u_slice*/clk]
if {[llength $slice_clock_pins] != 4} {
  error "expected the clock pins of four slices, found [llength $slice_clock_pins]"
}
set_clock_uncertainty -setup [expr {0.25 + $slice_setup_margin}] $slice_clock_pins
set_clock_uncertainty -hold 0.05 $slice_clock_pins
puts "ECO: setup uncertainty [expr {0.25 + $slice_setup_margin}] ns at the slices' clock pins"
