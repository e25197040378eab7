name,figure,value
mqe,bench_chained_interval,104.5
mqe,bench_idle_latency,7
mqe,bench_interleaved_interval,34.997
mqe,bench_lanes,3
mqe,bench_unchained_interval,4
mqe,cell_area_um2,13544.4
mqe,chained_interval_ratio,0.979688
mqe,core_area_um2,72354
mqe,die_area_um2,74871.7
mqe,die_aspect,1.49032
mqe,excepted_endpoints,7300
mqe,exceptions,10
mqe,hold_slack_ns,0.002644
mqe,max_delays_ns,0.952
mqe,period_ns,0.952
mqe,power_mw,184.314
mqe,setup_slack_ns,0.078376
mqe,synth_cells,78573
mqe,timed_endpoints,81588
mqe,wire_length_um,1.25958e+06
mqe_eco,bench_chained_interval,104.5
mqe_eco,bench_idle_latency,7
mqe_eco,bench_interleaved_interval,34.997
mqe_eco,bench_lanes,3
mqe_eco,bench_unchained_interval,4
mqe_eco,cell_area_um2,13547
mqe_eco,chained_interval_ratio,0.979688
mqe_eco,core_area_um2,72354
mqe_eco,die_area_um2,74871.7
mqe_eco,die_aspect,1.49032
mqe_eco,eco_cells_added_or_moved,49
mqe_eco,excepted_endpoints,7300
mqe_eco,exceptions,10
mqe_eco,hold_slack_ns,0.002657
mqe_eco,max_delays_ns,0.952
mqe_eco,period_ns,0.952
mqe_eco,power_mw,184.32
mqe_eco,setup_slack_ns,0.077031
mqe_eco,synth_cells,78198
mqe_eco,timed_endpoints,81588
mqe_eco,wire_length_um,1.2608e+06
