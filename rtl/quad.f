rtl/fsb_icg.sv
rtl/fsb_sync.sv
rtl/fsb_reset_sync.sv
rtl/fsb_sram_sp_256x64.sv
rtl/fsb_sram_1r1w_128x64.sv
rtl/fsb_quad_rx_fifo.sv
rtl/fsb_lane_deskew.sv
rtl/fsb_lane_train.sv
rtl/fsb_quad_train.sv
rtl/fsb_quad_rx_crc.sv
rtl/fsb_quad_framer.sv
rtl/fsb_quad_rx_stripe.sv
rtl/fsb_quad_tx.sv
rtl/fsb_quad.sv
