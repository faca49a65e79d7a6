name,figure,value
ifu_dispatch,bench_dispatch_per_kcycle,6000
ifu_dispatch,bench_fetch_per_kcycle,8000
ifu_dispatch,bench_fill_write_cycles,14
ifu_dispatch,bench_redirect_cycles,7
ifu_dispatch,cell_area_um2,2358.9
ifu_dispatch,core_area_um2,4770.11
ifu_dispatch,die_area_um2,5085.5
ifu_dispatch,excepted_endpoints,0
ifu_dispatch,exceptions,4
ifu_dispatch,hold_slack_ns,0.004605
ifu_dispatch,period_ns,1.176
ifu_dispatch,power_mw,2.89298
ifu_dispatch,setup_slack_ns,0.073798
ifu_dispatch,synth_cells,10726
ifu_dispatch,timed_endpoints,14338
ifu_dispatch,wire_length_um,137682
ifu_slice,bench_dispatch_per_kcycle,6000
ifu_slice,bench_fetch_per_kcycle,8000
ifu_slice,bench_fill_write_cycles,14
ifu_slice,bench_redirect_cycles,7
ifu_slice,cell_area_um2,1829.16
ifu_slice,core_area_um2,7952.52
ifu_slice,die_area_um2,8148.94
ifu_slice,excepted_endpoints,0
ifu_slice,exceptions,4
ifu_slice,hold_slack_ns,0.005953
ifu_slice,period_ns,1.176
ifu_slice,power_mw,26.2309
ifu_slice,setup_slack_ns,0.0391
ifu_slice,synth_cells,6904
ifu_slice,timed_endpoints,14306
ifu_slice,wire_length_um,76986.9
ifu_top,bench_dispatch_per_kcycle,6000
ifu_top,bench_fetch_per_kcycle,8000
ifu_top,bench_fill_write_cycles,14
ifu_top,bench_redirect_cycles,7
ifu_top,cell_area_um2,1646.13
ifu_top,core_area_um2,54608.5
ifu_top,die_area_um2,54608.5
ifu_top,excepted_endpoints,0
ifu_top,exceptions,4
ifu_top,hold_slack_ns,0.008049
ifu_top,period_ns,1.176
ifu_top,power_mw,124.151
ifu_top,setup_slack_ns,0.154348
ifu_top,synth_cells,6491
ifu_top,timed_endpoints,12522
ifu_top,wire_length_um,164485
