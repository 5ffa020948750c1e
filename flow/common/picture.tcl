# Shapes for the layout picture

# Write one rectangle a line: kind x0 y0 x1 y1 in microns
proc picture_box {file kind box} {
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set picture [open $::env(PICTURE_SHAPES) w]
set block [ord::get_db_block]
picture_box $picture die [$block getDieArea]
picture_box $picture core [$block getCoreArea]

# List cells and macros
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    picture_box $picture macro [$inst getBBox]
  } elseif {![$master isFiller]} {
    picture_box $picture cell [$inst getBBox]
  }
}

# List blockages and the upper grid
foreach blockage [$block getBlockages] {
  picture_box $picture blockage [$blockage getBBox]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {Metal5 TopMetal1 TopMetal2}} {
        picture_box $picture $layer $wire
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        picture_box $picture pin $box
      }
    }
  }
}
close $picture
