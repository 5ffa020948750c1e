# Slice views at the top

# Take the slice views' delay arcs as they stand
# Each view holds a late and an early copy of every clock-to-output arc, and
# check arcs with the slice's own derates, so the top's derates must not
# scale its cells again. Check arcs are not derated at the top.
set slice_instances [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}]
set_timing_derate -cell_delay -early 1.0 $slice_instances
set_timing_derate -cell_delay -late 1.0 $slice_instances
