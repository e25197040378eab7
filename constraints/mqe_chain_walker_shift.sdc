source [file join [file dirname [info script]] mqe_grade.sdc]
set clk_period 10000
source [file join [file dirname [info script]] mqe_chain_walker_clocks.sdc]

# shift mode: scan flops take their scan inputs and clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# both levels share the 10 ns of the shift clock: half of it for each side of every port
foreach name {landing handoff handoff_ready read_out read_ready out out_pop reset scan} {
    set ${name}_budget 5000
}
source [file join [file dirname [info script]] mqe_chain_walker_ports.sdc]
