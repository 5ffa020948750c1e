# Derates of views that carry their level's on-chip variation

# Scale the early delays of each view instance
# The views' delay arcs hold the level's late delays and their check arcs its
# derates, so only the early side is scaled, to 0.95 of the nominal delay
# (0.95 / 1.05). The chip's net derates stay as the top's constraints set them.
set_timing_derate -cell_delay -early 0.904762 [get_cells $view_instances]
set_timing_derate -cell_delay -late 1.0 [get_cells $view_instances]
