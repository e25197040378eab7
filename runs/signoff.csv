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
