tb/fsb_tb_pkg.sv
tb/fsb_quad_front_tb.sv
