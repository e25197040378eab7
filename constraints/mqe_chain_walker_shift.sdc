source [file join [file dirname [info script]] mqe_grade.sdc]
set clk_period 10000
source [file join [file dirname [info script]] mqe_chain_walker_clocks.sdc]

# shift mode: scan flops take their scan inputs and clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# Both levels share the 10 ns of the shift clock, half of it for each side of a port. A chain's segment in one
# block may feed the next block's segment directly, so scan_out is driven early and scan_in may arrive late:
# their top part between two blocks then keeps 9.0 + 4.0 - 9.97 = 3.03 ns.
foreach name {landing handoff handoff_ready read_out read_ready out out_pop reset scan} {
    set ${name}_budget 5000
}
source [file join [file dirname [info script]] mqe_chain_walker_ports.sdc]
set_input_delay {*}$core_clock -max 4000 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 9000 [get_ports scan_out*]
