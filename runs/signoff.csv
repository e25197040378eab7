name,figure,value
mqe,bench_chained_interval,104.5
mqe,bench_idle_latency,7
mqe,bench_interleaved_interval,34.997
mqe,bench_lanes,3
mqe,bench_unchained_interval,4
mqe,cell_area_um2,13706.5
mqe,chained_interval_ratio,0.979688
mqe,core_area_um2,72354
mqe,die_area_um2,74871.7
mqe,die_aspect,1.49032
mqe,excepted_endpoints,7300
mqe,exceptions,10
mqe,hold_slack_ns,0.004291
mqe,max_delays_ns,0.952
mqe,period_ns,0.952
mqe,power_mw,184.781
mqe,setup_slack_ns,0.07738
mqe,synth_cells,78573
mqe,timed_endpoints,81714
mqe,wire_length_um,1.25688e+06
mqe_chain_walker,bench_chained_interval,104.5
mqe_chain_walker,bench_idle_latency,7
mqe_chain_walker,bench_interleaved_interval,34.997
mqe_chain_walker,bench_lanes,3
mqe_chain_walker,bench_unchained_interval,4
mqe_chain_walker,cell_area_um2,799.873
mqe_chain_walker,core_area_um2,5030.1
mqe_chain_walker,die_area_um2,5209.14
mqe_chain_walker,excepted_endpoints,0
mqe_chain_walker,exceptions,2
mqe_chain_walker,hold_slack_ns,0.005776
mqe_chain_walker,period_ns,0.952
mqe_chain_walker,power_mw,13.3708
mqe_chain_walker,setup_slack_ns,0.022113
mqe_chain_walker,synth_cells,4301
mqe_chain_walker,timed_endpoints,5274
mqe_chain_walker,wire_length_um,59824.8
mqe_eco,bench_chained_interval,104.5
mqe_eco,bench_idle_latency,7
mqe_eco,bench_interleaved_interval,34.997
mqe_eco,bench_lanes,3
mqe_eco,bench_unchained_interval,4
mqe_eco,cell_area_um2,13706.5
mqe_eco,chained_interval_ratio,0.979688
mqe_eco,core_area_um2,72354
mqe_eco,die_area_um2,74871.7
mqe_eco,die_aspect,1.49032
mqe_eco,eco_base_cells_changed,0
mqe_eco,eco_cells_added_or_moved,0
mqe_eco,excepted_endpoints,7300
mqe_eco,exceptions,10
mqe_eco,hold_slack_ns,0.004337
mqe_eco,max_delays_ns,0.952
mqe_eco,period_ns,0.952
mqe_eco,power_mw,184.788
mqe_eco,setup_slack_ns,0.076108
mqe_eco,synth_cells,78198
mqe_eco,timed_endpoints,81714
mqe_eco,wire_length_um,1.25925e+06
mqe_fast,bench_chained_interval,104.5
mqe_fast,bench_idle_latency,7
mqe_fast,bench_interleaved_interval,34.997
mqe_fast,bench_lanes,3
mqe_fast,bench_unchained_interval,4
mqe_fast,cell_area_um2,13982.8
mqe_fast,chained_interval_ratio,0.979688
mqe_fast,core_area_um2,72354
mqe_fast,die_area_um2,74871.7
mqe_fast,die_aspect,1.49032
mqe_fast,excepted_endpoints,7300
mqe_fast,exceptions,10
mqe_fast,hold_slack_ns,0.005049
mqe_fast,max_delays_ns,0.833
mqe_fast,period_ns,0.833
mqe_fast,power_mw,201.696
mqe_fast,setup_slack_ns,0.032583
mqe_fast,synth_cells,78829
mqe_fast,timed_endpoints,81714
mqe_fast,wire_length_um,1.29153e+06
mqe_fast_eco,bench_chained_interval,104.5
mqe_fast_eco,bench_idle_latency,7
mqe_fast_eco,bench_interleaved_interval,34.997
mqe_fast_eco,bench_lanes,3
mqe_fast_eco,bench_unchained_interval,4
mqe_fast_eco,cell_area_um2,13982.8
mqe_fast_eco,chained_interval_ratio,0.979688
mqe_fast_eco,core_area_um2,72354
mqe_fast_eco,die_area_um2,74871.7
mqe_fast_eco,die_aspect,1.49032
mqe_fast_eco,eco_base_cells_changed,0
mqe_fast_eco,eco_cells_added_or_moved,0
mqe_fast_eco,excepted_endpoints,7300
mqe_fast_eco,exceptions,10
mqe_fast_eco,hold_slack_ns,0.005097
mqe_fast_eco,max_delays_ns,0.833
mqe_fast_eco,period_ns,0.833
mqe_fast_eco,power_mw,201.706
mqe_fast_eco,setup_slack_ns,0.014858
mqe_fast_eco,synth_cells,78278
mqe_fast_eco,timed_endpoints,81714
mqe_fast_eco,wire_length_um,1.29379e+06
