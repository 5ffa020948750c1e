# Stand-alone constraints for hand-off

# Open the final database without its constraints
set read_sdc_later 1
source $::env(FLOW_DIR)/common/open.tcl

# Read the sign-off parasitics of each corner
# The port budgets count from the register nearest the mean clock arrival at
# every corner, which the timer finds from these wires, as the sign-off does.
foreach corner $corners {
  read_spef -corner $corner [glob $::env(PARASITICS)/${corner}_*.spef]
}

# Read the mode's constraints against the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write what the timer holds, in ns and pF
# write_sdc names no units, so a set_units line goes in after its header. A
# chip timer in other units then warns instead of reading the 0.01 pF port
# load as 0.01 fF.
set_cmd_units -time ns -capacitance pF
write_sdc -no_timestamp -compatible -map_hpins -digits 6 $output
set file [open $output]
set text [read $file]
close $file
if {![regsub -line {^current_design .*$} $text "&\nset_units -time ns -capacitance pF" text]} {
  error "write_sdc wrote no current_design line to [file tail $output]"
}

# Append the level's hand-off additions as they stand
# The top's sign-off on the slice views puts 1.0 on the slice instances' cell
# delays (flow/handoff/mfd_top.views.sdc), since those views carry the
# slice's own variation; the handed-over constraints do the same. write_sdc
# leaves instance derates out, so the files are copied in after its output.
foreach extra [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}] {
  set file [open $extra]
  append text "\n# From $extra\n" [read $file]
  close $file
  puts "== $level: appended [file tail $extra]"
}
set file [open $output w]
puts -nonewline $file $text
close $file
puts "== $level: wrote [file tail $output] from [file tail $::env(SDC)]"
