# Top placement regions

# Label the unnamed logic
# Flat synthesis names only the registers and clock gates, so each unnamed
# cell takes the unit that most of its neighbours on nets of up to 24 pins
# belong to, in rounds outward from the named cells.
set unit [dict create]
set unlabelled {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  if {[regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> name]} {
    dict set unit $inst $name
  } elseif {![string match -nocase "*tap*" [[$inst getMaster] getName]]} {
    lappend unlabelled $inst
  }
}
for {set round 0} {$round < 12} {incr round} {
  set found {}
  foreach inst $unlabelled {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 24} {
        continue
      }
      foreach pin $pins {
        set other [$pin getInst]
        if {$other ne $inst && [dict exists $unit $other]} {
          dict incr votes [dict get $unit $other]
        }
      }
    }
    if {[dict size $votes]} {
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {![llength $found]} {
    break
  }
  foreach {inst name} $found {
    dict set unit $inst $name
  }
  set unlabelled [lmap inst $unlabelled {expr {[dict exists $unit $inst] ? [continue] : $inst}}]
  puts "labelling round $round: [expr {[llength $found] / 2}] cells labelled, [llength $unlabelled] left"
}

# Hold the accumulator and the candidate list in the east strip
# Placed freely, the candidate list stood on both sides of the replica bank
# row, and its slots' clock branches and words crossed the eastern pair on
# TopMetal1, the only layer that runs north-south over the banks (run L1).
# In the east strip the accumulator takes the slices' results along the
# interface zone, the list takes its candidates beside it, and refinement
# gets the entries around the east end of the row. The report transmitter
# joins the list beside the report pins. Refinement takes the column below
# (run A2). The regions hold only during global placement.
set slice_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mfd_slice"} {
    set slice_east [expr {max($slice_east, [[$inst getBBox] xMax])}]
  }
}
set bank_north 0
foreach inst [$block getInsts] {
  if {[string match *rep_bank*.u_macro [$inst getName]]} {
    set bank_north [expr {max($bank_north, [[$inst getBBox] yMax])}]
  }
}
if {!$slice_east || !$bank_north} {
  error "east strip region: slices or replica banks not found"
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block east_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $slice_east [expr {$bank_north + 3780}] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_strip]
dict for {inst name} $unit {
  if {$name in {u_mag_accum u_cand_list u_rpt_tx}} {
    $group addInst $inst
  }
}
puts "east strip region: [llength [$group getInsts]] cells"

# Hold refinement and the top sequencer east of replica bank 3
# Each joins units on both sides of the replica bank row: refinement reads
# the surface banks and takes the candidate list's entries and feeds the
# report transmitter, the sequencer takes the slave's settings and drives
# the accumulator, the list and the spectrum receiver. Placed freely, both
# stood on both sides of bank 3, and about half of the 138 nets that crossed
# it on TopMetal1 had an end in one of them: up to 7 in each 30 um between
# the power straps, where the detailed route kept 269 violations (run A2).
# East of bank 3 no macro blocks a layer, so their north-south nets run
# beside the bank. The column runs from the core's south edge to the east
# strip.
set bank_east 0
foreach inst [$block getInsts] {
  if {[string match *rep_bank*.u_macro [$inst getName]]} {
    set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
  }
}
set column [odb::dbRegion_create $block east_column]
$column setRegionType INCLUSIVE
odb::dbBox_create $column [expr {$bank_east + 10 * 480}] [$core yMin] [$core xMax] [expr {$bank_north + 3780}]
set column_group [odb::dbGroup_create $column east_column]
dict for {inst name} $unit {
  if {$name in {u_refine u_top_seq}} {
    $column_group addInst $inst
  }
}
puts "east column region: [llength [$column_group getInsts]] cells"

# Place without the timing-driven mode
# Its rebuffering stops on this arrangement (RSZ-2008, wire step options
# empty, on the slices' reset net and then on its own fanout buffers). The
# resize stage repairs from the placed cells.
set timing_mode {}
