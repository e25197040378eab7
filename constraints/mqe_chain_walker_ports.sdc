set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# chain-bank writes and segment reports from landing in the west strip
set landing_inputs [get_ports {write_* started_* landed_*}]
set_input_delay {*}$core_clock -max $landing_budget $landing_inputs
set_input_delay {*}$core_clock -min 0 $landing_inputs

# handoff from the lane's frame walker beside the pool
set handoff_inputs [get_ports -filter "direction == input" handoff_*]
set_input_delay {*}$core_clock -max $handoff_budget $handoff_inputs
set_input_delay {*}$core_clock -min 0 $handoff_inputs
set_output_delay {*}$core_clock -max $handoff_ready_budget [get_ports handoff_ready]
set_output_delay {*}$core_clock -min 0 [get_ports handoff_ready]

# segment reads: the read arbiter answers read_valid with read_ready in the same cycle
set_output_delay {*}$core_clock -max $read_out_budget [get_ports {read_valid read_address* read_length* read_context*}]
set_output_delay {*}$core_clock -min 0 [get_ports {read_valid read_address* read_length* read_context*}]
set_input_delay {*}$core_clock -max $read_ready_budget [get_ports read_ready]
set_input_delay {*}$core_clock -min 0 [get_ports read_ready]

# elements to the dispatch merge, which answers out_valid with out_pop in the same cycle
set_output_delay {*}$core_clock -max $out_budget [get_ports {out_valid out_entry*}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_entry*}]
set_input_delay {*}$core_clock -max $out_pop_budget [get_ports out_pop]
set_input_delay {*}$core_clock -min 0 [get_ports out_pop]

# the core reset comes from the top's reset synchronizer
set_input_delay {*}$core_clock -max $reset_budget [get_ports reset_n]
set_input_delay {*}$core_clock -min 0 [get_ports reset_n]

# scan chains
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
