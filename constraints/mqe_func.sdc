source [file join [file dirname [info script]] mqe_grade.sdc]
set clk_period $core_period
set reg_clk_period 4000
source [file join [file dirname [info script]] mqe_clocks.sdc]

# functional mode: scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# functional mode: each reset passes through its synchronizer
set_case_analysis 0 [get_ports test_mode]

set host_budget 380
set back_end_budget 475
set register_budget 1800
set other_budget 380
source [file join [file dirname [info script]] mqe_ports.sdc]
