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

# Hold the detection chain north of the replica banks
# The accumulator takes the slices' results, and the candidate list,
# refinement and the report transmitter follow it to the report pins on the
# east edge, so the chain belongs in the slice interface zone and the east
# strip. Placed freely, the candidate list stood on both sides of the bank
# row, and its slots' clock branches and words crossed the eastern replica
# pair on TopMetal1, the only layer that runs north-south over the banks
# (run L1). The memory-test controller joins them, since the replica banks'
# read data leaves their pins on the north side. The region holds only
# during global placement.
set replica_banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[string match *rep_bank*.u_macro [$inst getName]] ? $inst : [continue]}}]]
if {[llength $replica_banks] != 4} {
  error "detection chain region: found [llength $replica_banks] replica banks, not 4"
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block detection_chain]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [[$block getDieArea] xMin] [expr {[[[lindex $replica_banks 0] getBBox] yMax] + 3780}] \
  [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region detection_chain]
set chain {u_mag_accum u_cand_list u_refine u_rpt_tx u_mbist_ctrl}
dict for {inst name} $unit {
  if {$name in $chain} {
    $group addInst $inst
  }
}
puts "detection chain region: [llength [$group getInsts]] cells"

# Place without the timing-driven mode
# Its rebuffering stops on this arrangement (RSZ-2008, wire step options
# empty, on the slices' reset net and then on its own fanout buffers). The
# resize stage repairs from the placed cells.
set timing_mode {}
