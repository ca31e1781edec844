name,figure,value
merlin_oit,bench_cycles,3130
merlin_oit,bench_fragment_rate,3.498
merlin_oit,bench_full_load_end_ns,2704
merlin_oit,bench_full_load_slice_rate,0.439
merlin_oit,bench_full_load_start_ns,704
merlin_oit,bench_idle_end_ns,2479
merlin_oit,bench_idle_start_ns,479
merlin_oit,bench_quarter_end_ns,5329
merlin_oit,bench_quarter_slice_rate,0.439
merlin_oit,bench_quarter_start_ns,3329
merlin_oit,bench_resolve_cycles,253
merlin_oit,cell_area_um2,7551.42
merlin_oit,core_area_um2,49684.3
merlin_oit,die_area_um2,98568.6
merlin_oit,excepted_endpoints,1248
merlin_oit,exceptions,14
merlin_oit,hold_slack_ns,0.011538
merlin_oit,max_delays_ns,11.25
merlin_oit,period_ns,1.25
merlin_oit,power_mw,76.4766
merlin_oit,setup_slack_ns,0.094761
merlin_oit,synth_cells,20468
merlin_oit,timed_endpoints,34896
merlin_oit,wire_length_um,966230
merlin_oit_1ghz,bench_cycles,3903
merlin_oit_1ghz,bench_fragment_rate,3.492
merlin_oit_1ghz,bench_full_load_end_ns,2653
merlin_oit_1ghz,bench_full_load_slice_rate,0.439
merlin_oit_1ghz,bench_full_load_start_ns,653
merlin_oit_1ghz,bench_idle_end_ns,2473
merlin_oit_1ghz,bench_idle_start_ns,473
merlin_oit_1ghz,bench_quarter_end_ns,5148
merlin_oit_1ghz,bench_quarter_slice_rate,0.439
merlin_oit_1ghz,bench_quarter_start_ns,3148
merlin_oit_1ghz,bench_resolve_cycles,253
merlin_oit_1ghz,cell_area_um2,5418.13
merlin_oit_1ghz,core_area_um2,53043.9
merlin_oit_1ghz,die_area_um2,102831
merlin_oit_1ghz,excepted_endpoints,1252
merlin_oit_1ghz,exceptions,14
merlin_oit_1ghz,hold_slack_ns,0.010791
merlin_oit_1ghz,max_delays_ns,11
merlin_oit_1ghz,period_ns,1
merlin_oit_1ghz,power_mw,94.2275
merlin_oit_1ghz,setup_slack_ns,0.051019
merlin_oit_1ghz,synth_cells,20433
merlin_oit_1ghz,timed_endpoints,34912
merlin_oit_1ghz,wire_length_um,995911
merlin_oit_eco,bench_cycles,3226
merlin_oit_eco,bench_fragment_rate,3.498
merlin_oit_eco,bench_full_load_end_ns,2704
merlin_oit_eco,bench_full_load_slice_rate,0.439
merlin_oit_eco,bench_full_load_start_ns,704
merlin_oit_eco,bench_idle_end_ns,2479
merlin_oit_eco,bench_idle_start_ns,479
merlin_oit_eco,bench_quarter_end_ns,5329
merlin_oit_eco,bench_quarter_slice_rate,0.439
merlin_oit_eco,bench_quarter_start_ns,3329
merlin_oit_eco,bench_resolve_cycles,253
merlin_oit_eco,cell_area_um2,7551.42
merlin_oit_eco,core_area_um2,49684.3
merlin_oit_eco,die_area_um2,98568.6
merlin_oit_eco,excepted_endpoints,1252
merlin_oit_eco,exceptions,14
merlin_oit_eco,hold_slack_ns,0.011538
merlin_oit_eco,max_delays_ns,11.25
merlin_oit_eco,period_ns,1.25
merlin_oit_eco,power_mw,76.49
merlin_oit_eco,setup_slack_ns,0.092611
merlin_oit_eco,synth_cells,20473
merlin_oit_eco,timed_endpoints,34912
merlin_oit_eco,wire_length_um,968043
merlin_oit_lp,bench_cycles,3226
merlin_oit_lp,bench_fragment_rate,3.498
merlin_oit_lp,bench_full_load_end_ns,2704
merlin_oit_lp,bench_full_load_slice_rate,0.439
merlin_oit_lp,bench_full_load_start_ns,704
merlin_oit_lp,bench_idle_end_ns,2479
merlin_oit_lp,bench_idle_start_ns,479
merlin_oit_lp,bench_quarter_end_ns,5329
merlin_oit_lp,bench_quarter_slice_rate,0.439
merlin_oit_lp,bench_quarter_start_ns,3329
merlin_oit_lp,bench_resolve_cycles,253
merlin_oit_lp,cell_area_um2,5886.75
merlin_oit_lp,core_area_um2,49684.3
merlin_oit_lp,die_area_um2,98568.6
merlin_oit_lp,excepted_endpoints,1252
merlin_oit_lp,exceptions,14
merlin_oit_lp,hold_slack_ns,0.012056
merlin_oit_lp,max_delays_ns,11.25
merlin_oit_lp,period_ns,1.25
merlin_oit_lp,power_mw,72.5574
merlin_oit_lp,setup_slack_ns,0.035877
merlin_oit_lp,synth_cells,20473
merlin_oit_lp,timed_endpoints,34912
merlin_oit_lp,wire_length_um,940893
merlin_slice,bench_cycles,3130
merlin_slice,bench_fragment_rate,3.498
merlin_slice,bench_full_load_end_ns,2704
merlin_slice,bench_full_load_slice_rate,0.439
merlin_slice,bench_full_load_start_ns,704
merlin_slice,bench_idle_end_ns,2479
merlin_slice,bench_idle_start_ns,479
merlin_slice,bench_quarter_end_ns,5329
merlin_slice,bench_quarter_slice_rate,0.439
merlin_slice,bench_quarter_start_ns,3329
merlin_slice,bench_resolve_cycles,253
merlin_slice,cell_area_um2,3385.46
merlin_slice,core_area_um2,4869.91
merlin_slice,die_area_um2,5056.27
merlin_slice,excepted_endpoints,0
merlin_slice,exceptions,2
merlin_slice,hold_slack_ns,0.009667
merlin_slice,period_ns,1.25
merlin_slice,power_mw,3.29279
merlin_slice,setup_slack_ns,0.034032
merlin_slice,synth_cells,17555
merlin_slice,timed_endpoints,15078
merlin_slice,wire_length_um,131770
merlin_slice_1ghz,bench_cycles,3903
merlin_slice_1ghz,bench_fragment_rate,3.492
merlin_slice_1ghz,bench_full_load_end_ns,2653
merlin_slice_1ghz,bench_full_load_slice_rate,0.439
merlin_slice_1ghz,bench_full_load_start_ns,653
merlin_slice_1ghz,bench_idle_end_ns,2473
merlin_slice_1ghz,bench_idle_start_ns,473
merlin_slice_1ghz,bench_quarter_end_ns,5148
merlin_slice_1ghz,bench_quarter_slice_rate,0.439
merlin_slice_1ghz,bench_quarter_start_ns,3148
merlin_slice_1ghz,bench_resolve_cycles,253
merlin_slice_1ghz,cell_area_um2,3459.13
merlin_slice_1ghz,core_area_um2,4959.55
merlin_slice_1ghz,die_area_um2,5147.6
merlin_slice_1ghz,excepted_endpoints,0
merlin_slice_1ghz,exceptions,2
merlin_slice_1ghz,hold_slack_ns,0.009692
merlin_slice_1ghz,period_ns,1
merlin_slice_1ghz,power_mw,4.23512
merlin_slice_1ghz,setup_slack_ns,0.029365
merlin_slice_1ghz,synth_cells,18153
merlin_slice_1ghz,timed_endpoints,15078
merlin_slice_1ghz,wire_length_um,133003
merlin_slice_lp,bench_cycles,3226
merlin_slice_lp,bench_fragment_rate,3.498
merlin_slice_lp,bench_full_load_end_ns,2704
merlin_slice_lp,bench_full_load_slice_rate,0.439
merlin_slice_lp,bench_full_load_start_ns,704
merlin_slice_lp,bench_idle_end_ns,2479
merlin_slice_lp,bench_idle_start_ns,479
merlin_slice_lp,bench_quarter_end_ns,5329
merlin_slice_lp,bench_quarter_slice_rate,0.439
merlin_slice_lp,bench_quarter_start_ns,3329
merlin_slice_lp,bench_resolve_cycles,253
merlin_slice_lp,cell_area_um2,3505.75
merlin_slice_lp,core_area_um2,4869.91
merlin_slice_lp,die_area_um2,5056.27
merlin_slice_lp,excepted_endpoints,0
merlin_slice_lp,exceptions,2
merlin_slice_lp,hold_slack_ns,0.010739
merlin_slice_lp,period_ns,1.25
merlin_slice_lp,power_mw,2.97542
merlin_slice_lp,setup_slack_ns,0.03303
merlin_slice_lp,synth_cells,18343
merlin_slice_lp,timed_endpoints,15160
merlin_slice_lp,wire_length_um,131278
