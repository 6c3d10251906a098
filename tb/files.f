tb/ame_tb_pkg.sv
tb/ame_tb_ring.sv
tb/ame_tb_passthru.sv
tb/ame_tb.sv
