source constraints/mqe_flow.sdc

# deliberate fault for the check: a port that the design does not have
set_input_delay 100 -clock clk [get_ports host_doorbell_data]
