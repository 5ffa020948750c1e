# Top margins for the post-route ECO

# Setup and hold margins on paths captured inside a slice
# A slice's timing views are written without on-chip variation
# (mfd_slice.abstract.sdc), so a setup or hold arc at a slice input holds the
# slice's own wire to its first register and its own clock tree at their
# nominal delays, where flat timing derates them by 5%. The top's own timer
# derates the views' delay arcs, not their check arcs.
# - Setup: on scan_in[37] of run V5e, with 1.92 ns from slice 3's pin to its
#   first scan flop and 1.43 ns in slice 3's tree, the top read +0.120 ns
#   against the view and flat timing -0.048 ns: 0.168 ns. On V5e's slice,
#   scripts/view_margins.tcl puts the derates that the views leave out at
#   0.168 ns for scan_in and at most 0.130 ns for the other inputs at slow.
#   Margin 0.20 ns.
# - Hold: the same script puts them at up to 0.069 ns at fast; on V5e's top
#   the view read spw_data[10] into slice 3 at +0.111 ns and flat timing
#   +0.014 ns, 0.097 ns apart. Margin 0.10 ns.
# The ECO times the paths that a slice captures with these margins above the
# clock's own uncertainty (margins.tcl: 0.25 ns setup, 0.05 ns hold), so that
# its repairs bring them to the flat figures. A pin's uncertainty replaces the
# clock's on the paths that it captures, for setup and hold alike (set for
# setup alone, the pins' hold uncertainty read 0 on the V5e top). Sign-off
# keeps the constraints as they are; flat timing checks the result.
set slice_setup_margin 0.20
set slice_hold_margin 0.10
set slice_clock_pins [get_pins -quiet u_slice*/clk]
if {[llength $slice_clock_pins] != 4} {
  error "expected the clock pins of four slices, found [llength $slice_clock_pins]"
}
set_clock_uncertainty -setup [expr {0.25 + $slice_setup_margin}] $slice_clock_pins
set_clock_uncertainty -hold [expr {0.05 + $slice_hold_margin}] $slice_clock_pins
puts "ECO: uncertainty at the slices' clock pins [expr {0.25 + $slice_setup_margin}] ns setup, [expr {0.05 + $slice_hold_margin}] ns hold"
