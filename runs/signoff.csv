name,figure,value
mfd_slice,bench_block_cycles,41814
mfd_slice,bench_mbist_cycles,20513
mfd_slice,bench_scale_cycles,5142
mfd_slice,cell_area_um2,394472
mfd_slice,core_area_um2,1.49201e+06
mfd_slice,die_area_um2,1.52205e+06
mfd_slice,excepted_endpoints,0
mfd_slice,exceptions,7
mfd_slice,hold_slack_ns,0.042594
mfd_slice,period_ns,8.474
mfd_slice,power_mw,34.736
mfd_slice,setup_slack_ns,0.049988
mfd_slice,synth_cells,28255
mfd_slice,timed_endpoints,18675
mfd_slice,wire_length_um,1.40346e+06
mfd_slice_budgets,bench_block_cycles,41814
mfd_slice_budgets,bench_mbist_cycles,20513
mfd_slice_budgets,bench_scale_cycles,5142
mfd_slice_budgets,cell_area_um2,394472
mfd_slice_budgets,core_area_um2,1.49201e+06
mfd_slice_budgets,die_area_um2,1.52205e+06
mfd_slice_budgets,excepted_endpoints,0
mfd_slice_budgets,exceptions,7
mfd_slice_budgets,hold_slack_ns,0.042594
mfd_slice_budgets,period_ns,8.474
mfd_slice_budgets,power_mw,34.736
mfd_slice_budgets,setup_slack_ns,0.056195
mfd_slice_budgets,synth_cells,28255
mfd_slice_budgets,timed_endpoints,18675
mfd_slice_budgets,wire_length_um,1.40346e+06
mfd_top,bench_block_cycles,41814
mfd_top,bench_mbist_cycles,20513
mfd_top,bench_scale_cycles,5142
mfd_top,cell_area_um2,703162
mfd_top,core_area_um2,1.02471e+07
mfd_top,die_area_um2,1.05023e+07
mfd_top,excepted_endpoints,9758
mfd_top,exceptions,13
mfd_top,hold_slack_ns,0.045484
mfd_top,max_delays_ns,48.474
mfd_top,period_ns,8.474
mfd_top,power_mw,186.974
mfd_top,setup_slack_ns,0.095208
mfd_top,synth_cells,18281
mfd_top,timed_endpoints,47229
mfd_top,wire_length_um,4.12635e+06
mfd_top_eco1,bench_block_cycles,41814
mfd_top_eco1,bench_mbist_cycles,20506
mfd_top_eco1,bench_scale_cycles,5142
mfd_top_eco1,cell_area_um2,658533
mfd_top_eco1,core_area_um2,1.02471e+07
mfd_top_eco1,die_area_um2,1.05023e+07
mfd_top_eco1,excepted_endpoints,11168
mfd_top_eco1,exceptions,13
mfd_top_eco1,hold_slack_ns,0.011598
mfd_top_eco1,max_delays_ns,48.474
mfd_top_eco1,period_ns,8.474
mfd_top_eco1,power_mw,187.22
mfd_top_eco1,setup_slack_ns,0.053027
mfd_top_eco1,synth_cells,18213
mfd_top_eco1,timed_endpoints,48496
mfd_top_eco1,wire_length_um,3.89111e+06
mfd_top_views,bench_block_cycles,41814
mfd_top_views,bench_mbist_cycles,20513
mfd_top_views,bench_scale_cycles,5142
mfd_top_views,cell_area_um2,703162
mfd_top_views,core_area_um2,1.02471e+07
mfd_top_views,die_area_um2,1.05023e+07
mfd_top_views,excepted_endpoints,9758
mfd_top_views,exceptions,13
mfd_top_views,hold_slack_ns,0.045484
mfd_top_views,max_delays_ns,48.474
mfd_top_views,period_ns,8.474
mfd_top_views,power_mw,186.974
mfd_top_views,setup_slack_ns,0.095208
mfd_top_views,synth_cells,18281
mfd_top_views,timed_endpoints,47229
mfd_top_views,wire_length_um,4.12635e+06
