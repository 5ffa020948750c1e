# Hold buffer count

# Count the hold buffers, and those on macro inputs
# A buffer is on a macro input when its output reaches a macro pin directly or
# through further hold buffers, so every buffer of a chain ahead of a macro
# counts.
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set count 0
  set area 0.0
  set macro_count 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set inst_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr count
    set area [expr {$area + $inst_area}]
    set frontier [list $inst]
    set seen {}
    set reaches 0
    while {[llength $frontier] && !$reaches} {
      set next {}
      foreach buffer $frontier {
        set net [[$buffer findITerm X] getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[[$load getMaster] isBlock]} {
            set reaches 1
          } elseif {$load ne $buffer && [string match hold* [$load getName]] && ![dict exists $seen $load]} {
            dict set seen $load 1
            lappend next $load
          }
        }
      }
      set frontier $next
    }
    if {$reaches} {
      incr macro_count
      set macro_area [expr {$macro_area + $inst_area}]
    }
  }
  puts [format "hold buffers: %d (%.0f um2), %d on macro inputs (%.0f um2)" $count $area $macro_count $macro_area]
}
