# Shapes of an ECO's patch for the layout picture

# Draw the cells around the patch: kept cells in blue, added cells as red
# marks and the places of removed cells as hatched marks, each mark 8 um wide
# so that a single cell shows at this scale. The window is the box of both
# with a margin. flow/common/picture.py draws the shapes.
read_db $::env(INPUT)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START)
set start_block [[$start_db getChip] getBlock]

proc picture_mark {file kind inst} {
  lassign [$inst getLocation] x y
  set half [ord::microns_to_dbu 4]
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [expr {$x - $half}]] [ord::dbu_to_microns [expr {$y - $half}]] \
    [ord::dbu_to_microns [expr {$x + $half}]] [ord::dbu_to_microns [expr {$y + $half}]]]
}

proc picture_box {file kind box} {
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Find the added and removed cells
set added {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && [$start_block findInst [$inst getName]] eq "NULL"} {
    lappend added $inst
  }
}
set removed {}
foreach inst [$start_block getInsts] {
  if {![[$inst getMaster] isFiller] && [$block findInst [$inst getName]] eq "NULL"} {
    lappend removed $inst
  }
}
puts "patch picture: [llength $added] cells added, [llength $removed] removed"

# Frame the patch
set margin [ord::microns_to_dbu 40]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst [concat $added $removed] {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] - $margin)}]
  set y0 [expr {min($y0, [$box yMin] - $margin)}]
  set x1 [expr {max($x1, [$box xMax] + $margin)}]
  set y1 [expr {max($y1, [$box yMax] + $margin)}]
}
set x0 [expr {int($x0)}]
set y0 [expr {int($y0)}]
set x1 [expr {int($x1)}]
set y1 [expr {int($y1)}]

# Write the shapes
set picture [open $::env(PICTURE_SHAPES) w]
puts $picture [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isFiller] || [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
    continue
  }
  if {[lsearch -exact $added $inst] < 0} {
    picture_box $picture cell $box
  }
}
foreach inst $removed {
  picture_mark $picture blockage $inst
}
foreach inst $added {
  picture_mark $picture TopMetal1 $inst
}
close $picture
