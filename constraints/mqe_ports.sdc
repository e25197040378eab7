set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" be_*]

# port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# host side
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_clock -max $host_budget $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max $host_budget $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# back-end side
set back_end_inputs [get_ports -filter "direction == input" be_*]
set back_end_outputs [get_ports -filter "direction == output" be_*]
set_input_delay {*}$core_clock -max $back_end_budget $back_end_inputs
set_input_delay {*}$core_clock -min 0 $back_end_inputs
set_output_delay {*}$core_clock -max $back_end_budget $back_end_outputs
set_output_delay {*}$core_clock -min 0 $back_end_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max $register_budget $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $register_budget $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan chains
# the last chain holds the reg_clk flops, so its two ports are timed on that clock
set register_chain 31
set core_scan {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set register_scan [list "scan_in\[$register_chain\]" "scan_out\[$register_chain\]"]
foreach {clock ports} [list $core_clock $core_scan $register_clock $register_scan] {
    set inputs [get_ports -filter "direction == input" $ports]
    set outputs [get_ports -filter "direction == output" $ports]
    set_input_delay {*}$clock -max $other_budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
    set_output_delay {*}$clock -max $other_budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
}

# resets
# rst_n and reg_rst_n change at any time. Each reaches the first stage of its reset synchronizer, and in test
# mode the bypass behind it, so it is bounded to one core period from the port instead of timed to a clock.
# The zero input delay only gives the bound a start point.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# hold has no meaning for an asynchronous input
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
