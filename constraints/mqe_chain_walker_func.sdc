source [file join [file dirname [info script]] mqe_grade.sdc]
set clk_period $core_period
source [file join [file dirname [info script]] mqe_chain_walker_clocks.sdc]

# functional mode: scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mqe_chain_walker_budgets.sdc]
source [file join [file dirname [info script]] mqe_chain_walker_ports.sdc]
