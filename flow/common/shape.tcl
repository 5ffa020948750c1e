# Slice shape view

# The top's floorplan, pins and placement need only the slice's outline, pins
# and blocked layers, which are fixed once its pins are placed. The routed
# slice uses every layer from Metal1 to TopMetal1, and its abstract blocks
# each used layer whole, so this view marks all of them used and is written
# from the pin stage. The abstract stage checks that its own LEF equals it.

source $::env(FLOW_DIR)/common/open.tcl
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$core xMin] [$core yMin] [expr {[$core xMin] + 1000}] [expr {[$core yMin] + 1000}]
}
write_abstract_lef -bloat_occupied_layers $output
puts "== $level: wrote the shape view"
