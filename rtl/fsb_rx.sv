// Receive block of the top: eight columns above the quads and the control at the centre.
// Each column registers its quad's share, selects slots and buffers the egress
// messages, so commands and data stay above their own quad. The centre checks
// the CRC, decodes the header, runs the sequence and NAK state, and decides per
// message whether it cuts through or waits in the receive stripe for a read.
module fsb_rx (
  input  logic          link_clk,
  input  logic          link_reset_n,
  input  logic          test_mode,

  // Quads
  input  logic [1023:0] quad_rx_share,
  input  logic [1023:0] quad_rx_read_data,
  input  logic [7:0]    quad_rx_share_valid,
  input  logic [7:0]    quad_rx_share_payload,
  input  logic [7:0]    quad_rx_read_valid,
  input  logic [255:0]  quad_rx_crc_partial,
  output logic [6:0]    quad_rx_write_index,
  output logic [6:0]    quad_rx_read_index,
  output logic          quad_rx_read,

  // Fabric
  output logic          fab_rx_a_valid,
  input  logic          fab_rx_a_ready,
  output logic [127:0]  fab_rx_a_cmd,
  output logic          fab_rx_b_valid,
  input  logic          fab_rx_b_ready,
  output logic [127:0]  fab_rx_b_cmd,
  output logic          fab_rx_c_valid,
  input  logic          fab_rx_c_ready,
  output logic [127:0]  fab_rx_c_cmd,
  output logic          fab_rx_c_has_data,
  output logic [511:0]  fab_rx_c_data,
  output logic          fab_rx_d_valid,
  input  logic          fab_rx_d_ready,
  output logic [127:0]  fab_rx_d_cmd,
  output logic          fab_rx_d_has_data,
  output logic [511:0]  fab_rx_d_data,
  output logic          fab_rx_e_valid,
  input  logic          fab_rx_e_ready,
  output logic [127:0]  fab_rx_e_cmd,

  // Training, registers and transmit side
  input  logic          rx_enable,
  input  logic          records_open,
  input  logic [34:0]   pool,
  output logic [9:0]    peer_ack,
  output logic [9:0]    local_ack,
  output logic [7:0]    peer_nak,
  output logic [7:0]    local_nak,
  output logic [39:0]   peer_credit,
  output logic [39:0]   local_credit,
  output logic          crc_error,
  output logic          nak_issued,
  output logic          hunt_request,
  output logic          retrain_request
);

  localparam int EGRESS_DEPTH = 6;

  // Link state is held cleared while the link is down
  logic clear;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      clear <= 1'b1;
    end else begin
      clear <= !rx_enable;
    end
  end

  // Columns
  logic [7:0]   column_valid;
  logic [95:0]  column_header;
  logic [31:0]  column_crc_bits;
  logic [255:0] column_crc_positioned;
  logic [4:0]   egress_write;
  logic [4:0]   egress_stored;
  logic [14:0]  egress_slot;
  logic [5*EGRESS_DEPTH-1:0] egress_position;
  logic [1:0]   egress_has_data;
  logic [4:0]   fab_valid;
  logic [4:0]   fab_ready;

  assign fab_ready = {fab_rx_e_ready, fab_rx_d_ready, fab_rx_c_ready, fab_rx_b_ready, fab_rx_a_ready};
  assign fab_rx_a_valid = fab_valid[0];
  assign fab_rx_b_valid = fab_valid[1];
  assign fab_rx_c_valid = fab_valid[2];
  assign fab_rx_d_valid = fab_valid[3];
  assign fab_rx_e_valid = fab_valid[4];

  for (genvar quad = 0; quad < 8; quad++) begin : g_column
    logic [79:0] egress_cmd;

    // The column's payload flag is its own copy of the flit type.
    /* verilator lint_off PINCONNECTEMPTY */
    fsb_rx_column #(
      .QUAD         (quad),
      .EGRESS_DEPTH (EGRESS_DEPTH)
    ) u_column (
      .link_clk       (link_clk),
      .link_reset_n   (link_reset_n),
      .test_mode      (test_mode),
      .share          (quad_rx_share[128*quad +: 128]),
      .share_valid    (quad_rx_share_valid[quad]),
      .share_payload  (quad_rx_share_payload[quad]),
      .crc_partial    (quad_rx_crc_partial[32*quad +: 32]),
      .read_data      (quad_rx_read_data[128*quad +: 128]),
      .flit_valid     (column_valid[quad]),
      .flit_payload   (),
      .header         (column_header[12*quad +: 12]),
      .crc_bits       (column_crc_bits[4*quad +: 4]),
      .crc_positioned (column_crc_positioned[32*quad +: 32]),
      .clear          (clear),
      .egress_write   (egress_write),
      .egress_stored  (egress_stored),
      .egress_slot    (egress_slot),
      .egress_position (egress_position),
      .egress_valid   (fab_valid),
      .egress_ready   (fab_ready),
      .egress_cmd     (egress_cmd),
      .egress_data_c  (fab_rx_c_data[64*quad +: 64]),
      .egress_data_d  (fab_rx_d_data[64*quad +: 64])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign fab_rx_a_cmd[16*quad +: 16] = egress_cmd[15:0];
    assign fab_rx_b_cmd[16*quad +: 16] = egress_cmd[31:16];
    assign fab_rx_c_cmd[16*quad +: 16] = egress_cmd[47:32];
    assign fab_rx_d_cmd[16*quad +: 16] = egress_cmd[63:48];
    assign fab_rx_e_cmd[16*quad +: 16] = egress_cmd[79:64];
  end

  // CRC check and header decode, cycles 4 and 5
  logic        flit_valid;
  logic        flit_payload;
  logic [9:0]  flit_seq;
  logic [9:0]  flit_ack;
  logic [7:0]  flit_nak;
  logic [7:0]  flit_echo;
  logic [39:0] flit_credit;
  logic        check_valid;
  logic        check_crc_ok;
  logic [4:0]  check_present;
  logic [9:0]  check_slot;
  logic [1:0]  check_has_data;

  fsb_rx_check u_check (
    .link_clk              (link_clk),
    .link_reset_n          (link_reset_n),
    .rx_enable             (!clear),
    .column_valid          (column_valid),
    .column_header         (column_header),
    .column_crc_bits       (column_crc_bits),
    .column_crc_positioned (column_crc_positioned),
    .flit_valid            (flit_valid),
    .flit_payload          (flit_payload),
    .flit_seq              (flit_seq),
    .flit_ack              (flit_ack),
    .flit_nak              (flit_nak),
    .flit_echo             (flit_echo),
    .flit_credit           (flit_credit),
    .check_valid           (check_valid),
    .check_crc_ok          (check_crc_ok),
    .check_present         (check_present),
    .check_slot            (check_slot),
    .check_has_data        (check_has_data)
  );

  // Sequence, NAK and discard
  logic accept;

  fsb_rx_link u_link (
    .link_clk        (link_clk),
    .link_reset_n    (link_reset_n),
    .test_mode       (test_mode),
    .clear           (clear),
    .records_open    (records_open),
    .flit_valid      (flit_valid),
    .flit_payload    (flit_payload),
    .flit_seq        (flit_seq),
    .flit_ack        (flit_ack),
    .flit_nak        (flit_nak),
    .flit_echo       (flit_echo),
    .flit_credit     (flit_credit),
    .check_valid     (check_valid),
    .check_crc_ok    (check_crc_ok),
    .accept          (accept),
    .local_ack       (local_ack),
    .local_nak       (local_nak),
    .peer_ack        (peer_ack),
    .peer_nak        (peer_nak),
    .peer_credit     (peer_credit),
    .crc_error       (crc_error),
    .nak_issued      (nak_issued),
    .hunt_request    (hunt_request),
    .retrain_request (retrain_request)
  );

  // Free list; a new index follows every payload share
  logic       hand_out;
  logic       verdict_free;
  logic [6:0] verdict_index;
  logic       read_free;
  logic [6:0] read_free_index;

  assign hand_out = flit_valid & flit_payload;

  fsb_rx_free_list u_free_list (
    .link_clk      (link_clk),
    .link_reset_n  (link_reset_n),
    .test_mode     (test_mode),
    .clear         (clear),
    .hand_out      (hand_out),
    .verdict_free  (verdict_free),
    .verdict_index (verdict_index),
    .read_free     (read_free),
    .read_index    (read_free_index),
    .write_index   (quad_rx_write_index)
  );

  // Dispatch, class queues and stored path
  logic [4:0]                available;
  logic [4:0]                available_both;
  logic [5*EGRESS_DEPTH-1:0] read_position;
  logic [5*EGRESS_DEPTH-1:0] cut_position;
  logic [4:0]                read_reserve;
  logic [4:0]                cut_reserve;

  fsb_rx_store #(
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_store (
    .link_clk        (link_clk),
    .link_reset_n    (link_reset_n),
    .test_mode       (test_mode),
    .clear           (clear),
    .hand_out        (hand_out),
    .write_index     (quad_rx_write_index),
    .check_valid     (check_valid),
    .accept          (accept),
    .check_present   (check_present),
    .check_slot      (check_slot),
    .check_has_data  (check_has_data),
    .available       (available),
    .available_both  (available_both),
    .read_position   (read_position),
    .cut_position    (cut_position),
    .read_reserve    (read_reserve),
    .cut_reserve     (cut_reserve),
    .read            (quad_rx_read),
    .read_index      (quad_rx_read_index),
    .verdict_free    (verdict_free),
    .verdict_index   (verdict_index),
    .read_free       (read_free),
    .read_free_index (read_free_index),
    .egress_write    (egress_write),
    .egress_stored   (egress_stored),
    .egress_slot     (egress_slot),
    .egress_position (egress_position),
    .egress_has_data (egress_has_data)
  );

  // Egress reservations, valids and credit returns
  logic [39:0] credit_returns;

  fsb_rx_egress_control #(
    .DEPTH (EGRESS_DEPTH)
  ) u_egress_control (
    .link_clk       (link_clk),
    .link_reset_n   (link_reset_n),
    .test_mode      (test_mode),
    .clear          (clear),
    .pool           (pool),
    .read_reserve   (read_reserve),
    .cut_reserve    (cut_reserve),
    .read_position  (read_position),
    .cut_position   (cut_position),
    .available      (available),
    .available_both (available_both),
    .write          (egress_write),
    .write_position (egress_position),
    .write_has_data (egress_has_data),
    .ready          (fab_ready),
    .valid          (fab_valid),
    .has_data       ({fab_rx_d_has_data, fab_rx_c_has_data}),
    .local_credit   (credit_returns)
  );

  // Headers carry no credit returns until RX is up. Until then the counters
  // follow the pools, which APB can still write.
  assign local_credit = clear ? '0 : credit_returns;

  // Checks: stripe reads return three cycles after they are issued
  logic [2:0] read_return;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      read_return <= '0;
    end else begin
      read_return <= {read_return[1:0], quad_rx_read};
    end
  end

`ifndef SYNTHESIS
  // Checks wait for a first reset, since a gate-level run starts from a random state
  bit reset_seen = 1'b0;

  always @(posedge link_clk) begin
    if (!link_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge link_clk) begin
    if (reset_seen && link_reset_n) begin
      assert (quad_rx_read_valid == {8{read_return[2]}})
        else $error("stripe read returned out of step");
    end
  end
`endif

endmodule
