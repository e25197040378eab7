create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their arcs are derated twice as far
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# register port to core
# reg_clk and clk are asynchronous. Each path from reg_clk to clk ends in an mqe_sync first stage (the settings
# toggle, the counter request, the register side's running flag) or in a core register that takes held data (the CONTROL and RING_BASE copy, the
# counter select) only once the synchronized toggle or request allows it. Each is bounded to one core period
# instead of being timed as a synchronous path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# core to register port
# Each path from clk to reg_clk ends in an mqe_sync first stage (the settled toggle, the counter acknowledge,
# the core running flag) or in the read data register, which takes the held counter value only after the
# synchronized acknowledge. Bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
