# Split the nets over the kit's fanout limit
#
# The resizer's wire and slew repair does not count loads against the kit's
# limit of 8, which sign-off checks. In run M1 it left seven drivers over it:
# wire7399 and wire7525 with 27 loads each on the bit-mask pins of replica
# bank 0, four load_slew buffers with 12 and one gate with 10. Setting the
# limit in the SDC made repair_design buffer 380 nets at placement and still
# left the wire buffers at up to 32 loads (scratch run). Here each net over
# the limit gets a buffer for every group of up to 8 of its loads, taken in
# order along x and placed at the group's centre. Antenna diodes are not
# loads, as at sign-off. Nets that a port drives are left to the port buffers.

proc split_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      set box [$iterm getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y inst mterm
        lappend pins [get_pins [$inst getName]/$mterm]
        incr sum_x $x
        incr sum_y $y
      }
      incr ::fanout_split_index
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
                        [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]] \
        -buffer_name fanout_split_$::fanout_split_index -net_name fanout_split_net_$::fanout_split_index
    }
    incr split
  }
  puts "nets over the fanout limit of $limit split: $split"
  return $split
}
set ::fanout_split_index 0
