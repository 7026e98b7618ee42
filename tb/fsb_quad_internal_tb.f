tb/fsb_tb_pkg.sv
tb/fsb_quad_internal_tb.sv
