# the hardened chain walker's Liberty models: functional mode, no driving cell, which the model would count into
# every arc, and no port delays, which the model does not read
source [file join [file dirname [info script]] mqe_grade.sdc]
set clk_period $core_period
source [file join [file dirname [info script]] mqe_chain_walker_clocks.sdc]
set_case_analysis 0 [get_ports scan_en]
