name,figure,value
ifu_dispatch,bench_dispatch_per_kcycle,6000
ifu_dispatch,bench_fetch_per_kcycle,8000
ifu_dispatch,bench_fill_write_cycles,14
ifu_dispatch,bench_redirect_cycles,7
ifu_dispatch,bench_refill_after_redirect,2
ifu_dispatch,cell_area_um2,2356.68
ifu_dispatch,core_area_um2,4676.1
ifu_dispatch,die_area_um2,4988.46
ifu_dispatch,excepted_endpoints,0
ifu_dispatch,exceptions,4
ifu_dispatch,hold_slack_ns,0.004852
ifu_dispatch,period_ns,1.176
ifu_dispatch,power_mw,2.87403
ifu_dispatch,setup_slack_ns,0.084716
ifu_dispatch,synth_cells,10726
ifu_dispatch,timed_endpoints,14338
ifu_dispatch,wire_length_um,138113
ifu_slice,bench_dispatch_per_kcycle,6000
ifu_slice,bench_fetch_per_kcycle,8000
ifu_slice,bench_fill_write_cycles,14
ifu_slice,bench_redirect_cycles,7
ifu_slice,bench_refill_after_redirect,2
ifu_slice,cell_area_um2,1853.5
ifu_slice,core_area_um2,7043.66
ifu_slice,die_area_um2,7230.75
ifu_slice,excepted_endpoints,0
ifu_slice,exceptions,4
ifu_slice,hold_slack_ns,0.004206
ifu_slice,period_ns,1.176
ifu_slice,power_mw,26.2821
ifu_slice,setup_slack_ns,0.035199
ifu_slice,synth_cells,6908
ifu_slice,timed_endpoints,14306
ifu_slice,wire_length_um,80961
ifu_slice_trial,bench_dispatch_per_kcycle,6000
ifu_slice_trial,bench_fetch_per_kcycle,8000
ifu_slice_trial,bench_fill_write_cycles,14
ifu_slice_trial,bench_redirect_cycles,7
ifu_slice_trial,bench_refill_after_redirect,2
ifu_slice_trial,cell_area_um2,1853.5
ifu_slice_trial,core_area_um2,7043.66
ifu_slice_trial,die_area_um2,7230.75
ifu_slice_trial,excepted_endpoints,0
ifu_slice_trial,exceptions,4
ifu_slice_trial,hold_slack_ns,0.004213
ifu_slice_trial,period_ns,1.176
ifu_slice_trial,power_mw,26.2828
ifu_slice_trial,setup_slack_ns,0.03381
ifu_slice_trial,synth_cells,6918
ifu_slice_trial,timed_endpoints,14306
ifu_slice_trial,wire_length_um,81030.8
ifu_top,bench_dispatch_per_kcycle,6000
ifu_top,bench_fetch_per_kcycle,8000
ifu_top,bench_fill_write_cycles,14
ifu_top,bench_redirect_cycles,7
ifu_top,bench_refill_after_redirect,2
ifu_top,cell_area_um2,1883.4
ifu_top,core_area_um2,53190.2
ifu_top,die_area_um2,53190.2
ifu_top,excepted_endpoints,0
ifu_top,exceptions,4
ifu_top,hold_slack_ns,0.006194
ifu_top,period_ns,1.176
ifu_top,power_mw,124.767
ifu_top,setup_slack_ns,0.087474
ifu_top,synth_cells,6779
ifu_top,timed_endpoints,12714
ifu_top,wire_length_um,205238
ifu_top_eco,bench_dispatch_per_kcycle,6000
ifu_top_eco,bench_fetch_per_kcycle,8000
ifu_top_eco,bench_fill_write_cycles,14
ifu_top_eco,bench_redirect_cycles,7
ifu_top_eco,bench_refill_after_redirect,2
ifu_top_eco,cell_area_um2,1802.8
ifu_top_eco,core_area_um2,53190.2
ifu_top_eco,die_area_um2,53190.2
ifu_top_eco,excepted_endpoints,0
ifu_top_eco,exceptions,4
ifu_top_eco,hold_slack_ns,0.007945
ifu_top_eco,period_ns,1.176
ifu_top_eco,power_mw,124.47
ifu_top_eco,setup_slack_ns,0.115892
ifu_top_eco,synth_cells,6583
ifu_top_eco,timed_endpoints,12534
ifu_top_eco,wire_length_um,204303
ifu_top_trial,bench_dispatch_per_kcycle,6000
ifu_top_trial,bench_fetch_per_kcycle,8000
ifu_top_trial,bench_fill_write_cycles,14
ifu_top_trial,bench_redirect_cycles,7
ifu_top_trial,bench_refill_after_redirect,2
ifu_top_trial,cell_area_um2,1811.27
ifu_top_trial,core_area_um2,53190.2
ifu_top_trial,die_area_um2,53190.2
ifu_top_trial,excepted_endpoints,0
ifu_top_trial,exceptions,4
ifu_top_trial,hold_slack_ns,0.004057
ifu_top_trial,period_ns,1.176
ifu_top_trial,power_mw,124.588
ifu_top_trial,setup_slack_ns,0.105641
ifu_top_trial,synth_cells,6569
ifu_top_trial,timed_endpoints,12538
ifu_top_trial,wire_length_um,203213
ifu_top_window,bench_dispatch_per_kcycle,6000
ifu_top_window,bench_fetch_per_kcycle,8000
ifu_top_window,bench_fill_write_cycles,14
ifu_top_window,bench_redirect_cycles,7
ifu_top_window,bench_refill_after_redirect,2
ifu_top_window,cell_area_um2,1802.8
ifu_top_window,core_area_um2,53190.2
ifu_top_window,die_area_um2,53190.2
ifu_top_window,excepted_endpoints,0
ifu_top_window,exceptions,4
ifu_top_window,hold_slack_ns,0.00811
ifu_top_window,period_ns,1.176
ifu_top_window,power_mw,124.47
ifu_top_window,setup_slack_ns,0.115892
ifu_top_window,synth_cells,6583
ifu_top_window,timed_endpoints,12534
ifu_top_window,wire_length_um,204309
