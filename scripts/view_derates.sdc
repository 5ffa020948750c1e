# Derates of views that carry their level's on-chip variation

# Take the views' delay arcs as they stand
# Each view holds a late and an early copy of every clock-to-output arc and
# check arcs with its level's derates, so its cells take 1.0 here and its
# checks no derate. The nets keep the derates of the constraints above.
set_timing_derate -cell_delay -early 1.0 [get_cells $view_instances]
set_timing_derate -cell_delay -late 1.0 [get_cells $view_instances]
