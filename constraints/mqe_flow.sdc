source [file join [file dirname [info script]] mqe_grade.sdc]
set clk_period $core_period
set reg_clk_period 4000
source [file join [file dirname [info script]] mqe_clocks.sdc]

# scan_en and test_mode are left free so that shift paths are timed here and get hold repair. Both reach
# registers on either clock, so they are bounded to one core period like the resets, not timed to one clock.
set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# both are static while the chains shift, so they have no hold check
set_false_path -hold -from [get_ports {scan_en test_mode}]

set host_budget 380
set back_end_budget 475
set register_budget 1800
set other_budget 380
source [file join [file dirname [info script]] mqe_ports.sdc]
