source [file join [file dirname [info script]] mqe_grade.sdc]
set clk_period 10000
set reg_clk_period 10000
source [file join [file dirname [info script]] mqe_clocks.sdc]

# shift mode: scan flops take their scan inputs and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the resets bypass their synchronizers and act directly
set_case_analysis 1 [get_ports test_mode]

set host_budget 3000
set back_end_budget 3000
set register_budget 3000
set other_budget 3000
source [file join [file dirname [info script]] mqe_ports.sdc]
