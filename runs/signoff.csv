name,figure,value
mfd_slice,bench_block_cycles,41814
mfd_slice,bench_mbist_cycles,20506
mfd_slice,bench_scale_cycles,5142
mfd_slice,cell_area_um2,388126
mfd_slice,core_area_um2,1.49201e+06
mfd_slice,die_area_um2,1.52205e+06
mfd_slice,excepted_endpoints,0
mfd_slice,exceptions,7
mfd_slice,hold_slack_ns,-0.241485
mfd_slice,period_ns,8.474
mfd_slice,power_mw,34.1359
mfd_slice,setup_slack_ns,-3.84258
mfd_slice,synth_cells,28346
mfd_slice,timed_endpoints,18462
mfd_slice,wire_length_um,1.45623e+06
