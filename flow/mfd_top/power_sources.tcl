# Top supply points

# The chip's ring meets the top's TopMetal2 straps at the die's west and east
# edges, so each strap is fed at both ends and nowhere else.
read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set inset 2.0

set output [open $::env(OUTPUT) w]
puts $output "# Supply points of mfd_top, written by flow/mfd_top/power_sources.tcl from"
puts $output "# the power stage's database. Each TopMetal2 strap is fed at its west and east ends."
puts $output ""
puts $output "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
        continue
      }
      set y [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      set west [expr {[ord::dbu_to_microns [$die xMin]] + $inset}]
      set east [expr {[ord::dbu_to_microns [$die xMax]] - $inset}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} $west $y] [format {["TopMetal2", %.2f, %.2f]} $east $y]
    }
  }
  if {![llength $points]} {
    error "no die-wide TopMetal2 strap on $net_name"
  }
  puts $output "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "== $net_name: [llength $points] supply points"
}
close $output
