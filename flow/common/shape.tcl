# Slice shape view

# The top's floorplan, pins and placement need only the slice's outline, pins
# and blocked layers, which are fixed once its pins are placed. The routed
# slice uses every layer from Metal1 to TopMetal1, so pin_holes.py blocks all
# of them over the outline, with a hole around each signal pin. The abstract
# stage writes its LEF the same way and checks that it equals this one.

source $::env(FLOW_DIR)/common/open.tcl
write_abstract_lef -bloat_occupied_layers $output.raw
exec python3 $flow_dir/common/pin_holes.py $output.raw $output Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
file delete $output.raw
puts "== $level: wrote the shape view"
