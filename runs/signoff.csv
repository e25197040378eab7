name,figure,value
mqe,bench_chained_interval,104.5
mqe,bench_idle_latency,7
mqe,bench_interleaved_interval,34.997
mqe,bench_lanes,3
mqe,bench_unchained_interval,4
mqe,cell_area_um2,13679.7
mqe,chained_interval_ratio,0.979688
mqe,core_area_um2,72354
mqe,die_area_um2,74871.7
mqe,die_aspect,1.49032
mqe,excepted_endpoints,7344
mqe,exceptions,10
mqe,hold_slack_ns,0.004513
mqe,max_delays_ns,0.952
mqe,period_ns,0.952
mqe,power_mw,185.048
mqe,setup_slack_ns,0.068292
mqe,synth_cells,77923
mqe,timed_endpoints,81738
mqe,wire_length_um,1.26233e+06
mqe8,bench_chained_interval,39.767
mqe8,bench_idle_latency,7
mqe8,bench_interleaved_interval,13.324
mqe8,bench_lanes,8
mqe8,bench_unchained_interval,4
mqe8,cell_area_um2,14969.3
mqe8,chained_interval_ratio,0.994175
mqe8,core_area_um2,124641
mqe8,die_area_um2,127774
mqe8,die_aspect,1.49991
mqe8,excepted_endpoints,13774
mqe8,exceptions,10
mqe8,hold_slack_ns,-0.014074
mqe8,max_delays_ns,0.952
mqe8,period_ns,0.952
mqe8,power_mw,262.756
mqe8,setup_slack_ns,-0.122815
mqe8,synth_cells,76391
mqe8,timed_endpoints,80306
mqe8,wire_length_um,2.10159e+06
mqe_chain_walker,bench_chained_interval,104.5
mqe_chain_walker,bench_idle_latency,7
mqe_chain_walker,bench_interleaved_interval,34.997
mqe_chain_walker,bench_lanes,3
mqe_chain_walker,bench_unchained_interval,4
mqe_chain_walker,cell_area_um2,809.277
mqe_chain_walker,core_area_um2,5030.1
mqe_chain_walker,die_area_um2,5209.14
mqe_chain_walker,excepted_endpoints,0
mqe_chain_walker,exceptions,2
mqe_chain_walker,hold_slack_ns,0.006465
mqe_chain_walker,period_ns,0.952
mqe_chain_walker,power_mw,13.3665
mqe_chain_walker,setup_slack_ns,0.019198
mqe_chain_walker,synth_cells,4426
mqe_chain_walker,timed_endpoints,5274
mqe_chain_walker,wire_length_um,60597.5
mqe_eco,bench_chained_interval,104.5
mqe_eco,bench_idle_latency,7
mqe_eco,bench_interleaved_interval,34.997
mqe_eco,bench_lanes,3
mqe_eco,bench_unchained_interval,4
mqe_eco,cell_area_um2,13679.7
mqe_eco,chained_interval_ratio,0.979688
mqe_eco,core_area_um2,72354
mqe_eco,die_area_um2,74871.7
mqe_eco,die_aspect,1.49032
mqe_eco,eco_base_cells_changed,0
mqe_eco,eco_cells_added_or_moved,0
mqe_eco,excepted_endpoints,7344
mqe_eco,exceptions,10
mqe_eco,hold_slack_ns,0.00452
mqe_eco,max_delays_ns,0.952
mqe_eco,period_ns,0.952
mqe_eco,power_mw,185.053
mqe_eco,setup_slack_ns,0.068292
mqe_eco,synth_cells,78535
mqe_eco,timed_endpoints,81738
mqe_eco,wire_length_um,1.26434e+06
mqe_fast,bench_chained_interval,104.5
mqe_fast,bench_idle_latency,7
mqe_fast,bench_interleaved_interval,34.997
mqe_fast,bench_lanes,3
mqe_fast,bench_unchained_interval,4
mqe_fast,cell_area_um2,13844.2
mqe_fast,chained_interval_ratio,0.979688
mqe_fast,core_area_um2,72354
mqe_fast,die_area_um2,74871.7
mqe_fast,die_aspect,1.49032
mqe_fast,excepted_endpoints,7344
mqe_fast,exceptions,10
mqe_fast,hold_slack_ns,0.004282
mqe_fast,max_delays_ns,0.833
mqe_fast,period_ns,0.833
mqe_fast,power_mw,201.069
mqe_fast,setup_slack_ns,0.036044
mqe_fast,synth_cells,78134
mqe_fast,timed_endpoints,81738
mqe_fast,wire_length_um,1.25934e+06
mqe_fast_eco,bench_chained_interval,104.5
mqe_fast_eco,bench_idle_latency,7
mqe_fast_eco,bench_interleaved_interval,34.997
mqe_fast_eco,bench_lanes,3
mqe_fast_eco,bench_unchained_interval,4
mqe_fast_eco,cell_area_um2,13844.2
mqe_fast_eco,chained_interval_ratio,0.979688
mqe_fast_eco,core_area_um2,72354
mqe_fast_eco,die_area_um2,74871.7
mqe_fast_eco,die_aspect,1.49032
mqe_fast_eco,eco_base_cells_changed,0
mqe_fast_eco,eco_cells_added_or_moved,0
mqe_fast_eco,excepted_endpoints,7344
mqe_fast_eco,exceptions,10
mqe_fast_eco,hold_slack_ns,0.004502
mqe_fast_eco,max_delays_ns,0.833
mqe_fast_eco,period_ns,0.833
mqe_fast_eco,power_mw,201.076
mqe_fast_eco,setup_slack_ns,0.026885
mqe_fast_eco,synth_cells,79308
mqe_fast_eco,timed_endpoints,81738
mqe_fast_eco,wire_length_um,1.26135e+06
