{
  "top": "fsb_link",
  "files": [
    "rtl/fsb_icg.sv",
    "rtl/fsb_sync.sv",
    "rtl/fsb_reset_sync.sv",
    "rtl/fsb_sram_sp_256x64.sv",
    "rtl/fsb_sram_1r1w_128x64.sv",
    "rtl/fsb_quad_rx_fifo.sv",
    "rtl/fsb_lane_deskew.sv",
    "rtl/fsb_lane_train.sv",
    "rtl/fsb_quad_train.sv",
    "rtl/fsb_quad_rx_crc.sv",
    "rtl/fsb_quad_framer.sv",
    "rtl/fsb_quad_rx_stripe.sv",
    "rtl/fsb_quad_tx.sv",
    "rtl/fsb_quad.sv",
    "rtl/fsb_tx_crc_pkg.sv",
    "rtl/fsb_tx_ingress.sv",
    "rtl/fsb_tx_credit.sv",
    "rtl/fsb_tx_arbiter.sv",
    "rtl/fsb_tx_replay.sv",
    "rtl/fsb_tx_header.sv",
    "rtl/fsb_tx_crc.sv",
    "rtl/fsb_tx_launch.sv",
    "rtl/fsb_tx_column.sv",
    "rtl/fsb_tx.sv",
    "rtl/fsb_rx_crc_position.sv",
    "rtl/fsb_rx_check.sv",
    "rtl/fsb_rx_column.sv",
    "rtl/fsb_rx_egress_control.sv",
    "rtl/fsb_rx_egress.sv",
    "rtl/fsb_rx_link.sv",
    "rtl/fsb_rx_free_list.sv",
    "rtl/fsb_rx_class_queue.sv",
    "rtl/fsb_rx_entry_table.sv",
    "rtl/fsb_rx_store.sv",
    "rtl/fsb_rx.sv",
    "rtl/fsb_train.sv",
    "rtl/fsb_apb_pkg.sv",
    "rtl/fsb_apb_counter.sv",
    "rtl/fsb_apb_registers.sv",
    "rtl/fsb_apb.sv",
    "rtl/fsb_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsb_link_tb",
    "files": [
      "tb/fsb_tb_pkg.sv",
      "tb/fsb_peer.sv",
      "tb/fsb_link_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained_workload",
      "+test=idle",
      "+test=errors",
      "+test=training",
      "+test=backpressure",
      "+test=gating",
      "+test=resets",
      "+test=apb",
      "+test=detection",
      "+test=full_stripe",
      "+test=nak_replay",
      "+test=retrain_races"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/fsb_peer.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fsb_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fsb_link/config.mk",
    "sdc": [
      "constraints/fsb_link.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
