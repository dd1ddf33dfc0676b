tb/vfa_tb_pkg.sv
tb/vfa_tb.sv
