// Transmit block of the link top.
// Messages wait in per-class ingress registers, split into the eight columns,
// until the slot arbiter at the centre commits them to a flit. The columns
// then pack the flit and work out their CRC partials while the centre builds
// the header and combines the CRC, and each flit leaves as two beats through
// the quads, which also keep it in their replay stripes until it is
// acknowledged. Training periods, replays and idle flits share the same
// launch slots.

module fsb_tx (
  input  logic          link_clk,
  input  logic          link_reset_n,
  input  logic          test_mode,

  input  logic          fab_tx_a_valid,
  output logic          fab_tx_a_ready,
  input  logic [127:0]  fab_tx_a_cmd,
  input  logic          fab_tx_b_valid,
  output logic          fab_tx_b_ready,
  input  logic [127:0]  fab_tx_b_cmd,
  input  logic          fab_tx_c_valid,
  output logic          fab_tx_c_ready,
  input  logic [127:0]  fab_tx_c_cmd,
  input  logic          fab_tx_c_has_data,
  input  logic [511:0]  fab_tx_c_data,
  input  logic          fab_tx_d_valid,
  output logic          fab_tx_d_ready,
  input  logic [127:0]  fab_tx_d_cmd,
  input  logic          fab_tx_d_has_data,
  input  logic [511:0]  fab_tx_d_data,
  input  logic          fab_tx_e_valid,
  output logic          fab_tx_e_ready,
  input  logic [127:0]  fab_tx_e_cmd,

  output logic [511:0]  quad_tx_data,
  output logic          quad_tx_valid,
  output logic          quad_tx_payload,
  output logic          quad_tx_beat,
  output logic          quad_tx_store,
  output logic          quad_tx_replay,
  output logic          quad_tx_train,
  output logic [7:0]    quad_tx_index,
  output logic [4:0]    quad_tx_train_position,
  output logic [1:0]    quad_tx_train_status,

  input  logic          train_send,
  input  logic          train_finish,
  input  logic [1:0]    train_status,
  output logic          tx_up,
  output logic          replay_started,

  input  logic [9:0]    peer_ack,
  input  logic [9:0]    local_ack,
  input  logic [7:0]    peer_nak,
  input  logic [7:0]    local_nak,
  input  logic [39:0]   peer_credit,
  input  logic [39:0]   local_credit
);

  localparam int QUADS = 8;

  // Ingress
  logic [4:0]   ready;
  logic [4:0]   full;
  logic         c_data_held;
  logic         d_data_held;
  logic         keep_open;

  // Arbitration
  logic         allow;
  logic [4:0]   take;
  logic [4:0]   credit_ok;
  logic         pack;
  logic [2:0]   slot0_select;
  logic [2:0]   slot1_select;
  logic [2:0]   slot2_select;
  logic [1:0]   data_select;
  logic         partial_load;

  // Plan and launch
  logic         plan_idle;
  logic         plan_payload;
  logic         plan_replay;
  logic [7:0]   plan_index;
  logic         plan_next_idle;
  logic         plan_next_payload;
  logic [9:0]   header_seq;
  logic [7:0]   header_echo;
  logic         beat1_edge;
  logic         clear;
  logic         next_up;
  logic         pending;
  logic         header_load;
  logic         crc_load;
  logic         send_header;
  logic         send_crc;
  logic         send_beat0;
  logic         send_beat1;

  // Header and CRC
  logic [95:0]  header;
  logic [31:0]  crc;
  logic [255:0] crc_partial;

  assign fab_tx_a_ready = ready[0];
  assign fab_tx_b_ready = ready[1];
  assign fab_tx_c_ready = ready[2];
  assign fab_tx_d_ready = ready[3];
  assign fab_tx_e_ready = ready[4];

  fsb_tx_ingress u_ingress (
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .valid        ({fab_tx_e_valid, fab_tx_d_valid, fab_tx_c_valid, fab_tx_b_valid, fab_tx_a_valid}),
    .c_has_data   (fab_tx_c_has_data),
    .d_has_data   (fab_tx_d_has_data),
    .ready        (ready),
    .keep_open    (keep_open),
    .take         (take),
    .full         (full),
    .c_data_held  (c_data_held),
    .d_data_held  (d_data_held)
  );

  fsb_tx_credit u_credit (
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .clear        (clear),
    .next_up      (next_up),
    .peer_credit  (peer_credit),
    .take         (take),
    .credit_ok    (credit_ok)
  );

  fsb_tx_arbiter u_arbiter (
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .allow        (allow),
    .full         (full),
    .c_data_held  (c_data_held),
    .d_data_held  (d_data_held),
    .credit_ok    (credit_ok),
    .take         (take),
    .pack         (pack),
    .partial_load (partial_load),
    .slot0_select (slot0_select),
    .slot1_select (slot1_select),
    .slot2_select (slot2_select),
    .data_select  (data_select)
  );

  fsb_tx_replay u_replay (
    .link_clk          (link_clk),
    .link_reset_n      (link_reset_n),
    .clear             (clear),
    .next_up           (next_up),
    .beat1_edge        (beat1_edge),
    .peer_ack          (peer_ack),
    .peer_nak          (peer_nak),
    .pack              (pack),
    .allow             (allow),
    .keep_open         (keep_open),
    .plan_idle         (plan_idle),
    .plan_payload      (plan_payload),
    .plan_replay       (plan_replay),
    .plan_index        (plan_index),
    .plan_next_idle    (plan_next_idle),
    .plan_next_payload (plan_next_payload),
    .header_seq        (header_seq),
    .header_echo       (header_echo),
    .pending           (pending),
    .replay_started    (replay_started)
  );

  fsb_tx_header u_header (
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .test_mode    (test_mode),
    .pack         (pack),
    .slot0_select (slot0_select),
    .slot1_select (slot1_select),
    .slot2_select (slot2_select),
    .data_select  (data_select),
    .header_load  (header_load),
    .hold         (!next_up),
    .payload      (plan_next_payload),
    .seq          (header_seq),
    .echo         (header_echo),
    .local_ack    (local_ack),
    .local_nak    (local_nak),
    .local_credit (local_credit),
    .header       (header)
  );

  fsb_tx_crc u_crc (
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .test_mode    (test_mode),
    .crc_load     (crc_load),
    .payload      (plan_payload),
    .crc_partial  (crc_partial),
    .header       (header),
    .crc          (crc)
  );

  fsb_tx_launch u_launch (
    .link_clk               (link_clk),
    .link_reset_n           (link_reset_n),
    .train_send             (train_send),
    .train_finish           (train_finish),
    .train_status           (train_status),
    .tx_up                  (tx_up),
    .next_up                (next_up),
    .plan_idle              (plan_idle),
    .plan_payload           (plan_payload),
    .plan_replay            (plan_replay),
    .plan_index             (plan_index),
    .plan_next_idle         (plan_next_idle),
    .plan_next_payload      (plan_next_payload),
    .pending                (pending),
    .beat1_edge             (beat1_edge),
    .clear                  (clear),
    .header_load            (header_load),
    .crc_load               (crc_load),
    .send_header            (send_header),
    .send_crc               (send_crc),
    .send_beat0             (send_beat0),
    .send_beat1             (send_beat1),
    .quad_tx_valid          (quad_tx_valid),
    .quad_tx_payload        (quad_tx_payload),
    .quad_tx_beat           (quad_tx_beat),
    .quad_tx_store          (quad_tx_store),
    .quad_tx_replay         (quad_tx_replay),
    .quad_tx_index          (quad_tx_index),
    .quad_tx_train          (quad_tx_train),
    .quad_tx_train_position (quad_tx_train_position),
    .quad_tx_train_status   (quad_tx_train_status)
  );

  // Columns
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_column
    fsb_tx_column #(
      .QUAD (quad)
    ) u_column (
      .link_clk     (link_clk),
      .link_reset_n (link_reset_n),
      .test_mode    (test_mode),
      .a_cmd        (fab_tx_a_cmd[16*quad +: 16]),
      .b_cmd        (fab_tx_b_cmd[16*quad +: 16]),
      .c_cmd        (fab_tx_c_cmd[16*quad +: 16]),
      .c_data       (fab_tx_c_data[64*quad +: 64]),
      .d_cmd        (fab_tx_d_cmd[16*quad +: 16]),
      .d_data       (fab_tx_d_data[64*quad +: 64]),
      .e_cmd        (fab_tx_e_cmd[16*quad +: 16]),
      .ingress_open (ready),
      .slot0_select (slot0_select),
      .slot1_select (slot1_select),
      .slot2_select (slot2_select),
      .data_select  (data_select),
      .pack         (pack),
      .partial_load (partial_load),
      .send_header  (send_header),
      .send_crc     (send_crc),
      .send_beat0   (send_beat0),
      .send_beat1   (send_beat1),
      .header_slice (header[12*quad +: 12]),
      .crc_slice    (crc[4*quad +: 4]),
      .crc_partial  (crc_partial[32*quad +: 32]),
      .quad_data    (quad_tx_data[64*quad +: 64])
    );
  end

endmodule
