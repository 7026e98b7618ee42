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
rtl/fsb_tx_crc_pkg.sv
rtl/fsb_tx_ingress.sv
rtl/fsb_tx_credit.sv
rtl/fsb_tx_arbiter.sv
rtl/fsb_tx_replay.sv
rtl/fsb_tx_header.sv
rtl/fsb_tx_crc.sv
rtl/fsb_tx_launch.sv
rtl/fsb_tx_column.sv
rtl/fsb_tx.sv
rtl/fsb_rx_crc_position.sv
rtl/fsb_rx_check.sv
rtl/fsb_rx_column.sv
rtl/fsb_rx_egress_control.sv
rtl/fsb_rx_egress.sv
rtl/fsb_rx_link.sv
rtl/fsb_rx_free_list.sv
rtl/fsb_rx_class_queue.sv
rtl/fsb_rx_entry_table.sv
rtl/fsb_rx_store.sv
rtl/fsb_rx.sv
rtl/fsb_train.sv
rtl/fsb_apb_pkg.sv
rtl/fsb_apb_counter.sv
rtl/fsb_apb_registers.sv
rtl/fsb_apb.sv
rtl/fsb_link.sv
