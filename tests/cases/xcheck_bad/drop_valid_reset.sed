# bad input of the four-state reset check, applied with sed -z -E to rtl/mqe_dispatch.sv: be_desc_valid and its copy lose their reset
s/(if \(!port_reset_n\) begin\n)[[:space:]]*be_desc_valid <= 1'b0;\n[[:space:]]*desc_held <= 1'b0;\n/\1/
