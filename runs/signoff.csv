name,figure,value
qt_slice,bench_cycles,13072
qt_slice,bench_entry_to_record_cycles,16
qt_slice,bench_slice_updates_per_cycle,1.532
qt_slice,bench_steady_end_ns,11423.7
qt_slice,bench_steady_start_ns,8759.7
qt_slice,bench_sustained_updates_per_cycle,1.731
qt_slice,cell_area_um2,3116.94
qt_slice,core_area_um2,15994.1
qt_slice,die_area_um2,15994.1
qt_slice,excepted_endpoints,0
qt_slice,exceptions,3
qt_slice,hold_slack_ns,0.00909
qt_slice,period_ns,0.888889
qt_slice,power_mw,26.8095
qt_slice,setup_slack_ns,0.118094
qt_slice,synth_cells,14955
qt_slice,timed_endpoints,19050
qt_slice,wire_length_um,223442
qt_top,bench_cycles,13072
qt_top,bench_entry_to_record_cycles,16
qt_top,bench_slice_updates_per_cycle,1.532
qt_top,bench_steady_end_ns,11423.7
qt_top,bench_steady_start_ns,8759.7
qt_top,bench_sustained_updates_per_cycle,1.731
qt_top,cell_area_um2,8517.85
qt_top,core_area_um2,166758
qt_top,die_area_um2,168534
qt_top,excepted_endpoints,908
qt_top,exceptions,15
qt_top,hold_slack_ns,0.005262
qt_top,max_delays_ns,0.888889
qt_top,period_ns,0.888889
qt_top,power_mw,147.745
qt_top,setup_slack_ns,0.034993
qt_top,synth_cells,34932
qt_top,timed_endpoints,61232
qt_top,top_cell_power_mw,18.1502
qt_top,wire_length_um,1.00214e+06
qt_top_eco,bench_cycles,13072
qt_top_eco,bench_entry_to_record_cycles,16
qt_top_eco,bench_slice_updates_per_cycle,1.532
qt_top_eco,bench_steady_end_ns,11423.7
qt_top_eco,bench_steady_start_ns,8759.7
qt_top_eco,bench_sustained_updates_per_cycle,1.731
qt_top_eco,cell_area_um2,8540.31
qt_top_eco,core_area_um2,166758
qt_top_eco,die_area_um2,168534
qt_top_eco,eco_cells_changed,694
qt_top_eco,excepted_endpoints,908
qt_top_eco,exceptions,15
qt_top_eco,hold_slack_ns,0.005232
qt_top_eco,max_delays_ns,0.888889
qt_top_eco,period_ns,0.888889
qt_top_eco,power_mw,147.767
qt_top_eco,setup_slack_ns,0.016723
qt_top_eco,synth_cells,34932
qt_top_eco,timed_endpoints,61232
qt_top_eco,top_cell_power_mw,18.1724
qt_top_eco,wire_length_um,1.02148e+06
