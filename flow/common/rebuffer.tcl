# Rebuffer chain removal

# Remove strings of rebuffer cells
# repair_timing can string dozens of single-fanout rebuffer cells along a side
# path, which then fails setup itself. Strings of four or more rebuffer cells,
# each driving only the next, are removed whole. Shorter ones are ordinary
# repeaters on long wires.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output_net [[$inst findITerm X] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not [$output_net getITerms] [$inst findITerm X]]
    if {[llength $loads] == 1 && [llength [$output_net getBTerms]] == 0} {
      set load [[lindex $loads 0] getInst]
      if {[string match rebuffer* [$load getName]]} {
        dict set next $inst $load
        dict set has_previous $load 1
      }
    }
  }
  set names {}
  dict for {start load} $next {
    if {[dict exists $has_previous $start]} {
      continue
    }
    set chain [list $start]
    set inst $start
    while {[dict exists $next $inst]} {
      set inst [dict get $next $inst]
      lappend chain $inst
    }
    if {[llength $chain] >= 4} {
      foreach inst $chain {
        lappend names [$inst getName]
      }
    }
  }
  puts "rebuffer chains: [llength $names] cells"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
