source [file join [file dirname [info script]] mqe_grade.sdc]
set clk_period $core_period
source [file join [file dirname [info script]] mqe_chain_walker_clocks.sdc]

# scan_en is left free so that shift paths are timed here and get hold repair. It is static while the chains
# shift and in functional mode, so it is bounded to one core period and has no hold check.
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

source [file join [file dirname [info script]] mqe_chain_walker_budgets.sdc]
source [file join [file dirname [info script]] mqe_chain_walker_ports.sdc]
