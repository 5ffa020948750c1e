# Rebuffer chain removal

# Remove strings of rebuffer cells
# repair_timing can string dozens of single-fanout rebuffer cells along a side
# path, which then fails setup itself. A rebuffer cell that drives only another
# rebuffer cell, or is driven only by one, belongs to such a string.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output_net [[$inst findITerm X] getNet]
    set input_net [[$inst findITerm A] getNet]
    if {$output_net eq "NULL" || $input_net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not [$output_net getITerms] [$inst findITerm X]]
    set driver [$input_net getFirstOutput]
    set into_rebuffer [expr {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]}]
    set from_rebuffer [expr {$driver ne "NULL" && [llength [$input_net getITerms]] == 2 && [string match rebuffer* [[$driver getInst] getName]]}]
    if {$into_rebuffer || $from_rebuffer} {
      lappend names [$inst getName]
    }
  }
  puts "rebuffer chains: [llength $names] cells"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
