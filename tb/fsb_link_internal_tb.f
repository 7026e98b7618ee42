tb/fsb_tb_pkg.sv
tb/fsb_peer.sv
tb/fsb_link_internal_tb.sv
