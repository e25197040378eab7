source [file join [file dirname [info script]] mqe_grade.sdc]
set clk_period $core_period
set reg_clk_period 4000
source [file join [file dirname [info script]] mqe_clocks.sdc]

# scan_en and test_mode are left free so that shift paths are timed here and get hold repair, bounded to one
# core period like the resets, with no hold check
set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# The scan outputs carry no port delay here. In functional mode test_mode gates scan_out, and in shift mode it
# has 3 ns at 10 ns. At eight lanes a chain ends up to 400 um from the scan pins, east of the blocks on the south
# edge, which the flow's core period with the shift budget missed (scan_out[30] -97 ps at placement).
set host_budget 380
set back_end_budget 475
set register_budget 1800
set other_budget 0
source [file join [file dirname [info script]] mqe_ports.sdc]

# A scan input reaches its chain's first flop in functional mode too, with the functional constraints' 380 ps of
# port delay. At eight lanes a chain may start in a block about 300 um from the scan pins, and without the delay
# here the flow left that path 215 ps short at sign-off (run d10), so the scan inputs get it here as well.
set scan_in_budget 380
foreach {clock ports} [list $core_clock $core_scan $register_clock $register_scan] {
    set_input_delay {*}$clock -max $scan_in_budget [get_ports -filter "direction == input" $ports]
}
