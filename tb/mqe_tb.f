tb/mqe_tb_pkg.sv
tb/mqe_tb_host.sv
tb/mqe_tb_backend.sv
tb/mqe_tb.sv
