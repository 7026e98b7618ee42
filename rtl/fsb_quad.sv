// Lane quad of the link: four receive and four transmit lanes with their stripes
//
// Received words cross from rx_clk through the elastic FIFO, are deskewed and
// bit-aligned per lane, framed into two-beat shares and handed to the top with
// their partial CRC, while payload shares also go into the receive stripe. On
// the transmit side the top's beats, the replay stripe and the training pattern
// share one output register. The link clock splits into an ungated branch for
// the lane paths and idle framing and four gated branches (replay, receive
// stripe, wide interface registers and training), each headed by one gate
// right at the clock pin with any finer gates below it.
module fsb_quad #(
  parameter int DESKEW_WORDS = 12
) (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         rx_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [63:0]  phy_rx_data,
  output logic [63:0]  phy_tx_data,
  output logic [127:0] rx_share,
  output logic         rx_share_valid,
  output logic         rx_share_payload,
  output logic [31:0]  rx_crc_partial,
  input  logic [6:0]   rx_write_index,
  input  logic         rx_read,
  input  logic [6:0]   rx_read_index,
  output logic [127:0] rx_read_data,
  output logic         rx_read_valid,
  input  logic         train_search,
  input  logic         train_hunt,
  input  logic         train_align,
  output logic         train_found,
  output logic         train_mark,
  output logic         train_ready,
  output logic         train_end,
  input  logic [63:0]  tx_data,
  input  logic         tx_valid,
  input  logic         tx_payload,
  input  logic         tx_beat,
  input  logic         tx_store,
  input  logic         tx_replay,
  input  logic [7:0]   tx_index,
  input  logic         tx_train,
  input  logic [4:0]   tx_train_position,
  input  logic [1:0]   tx_train_status
);

  localparam int INDEX_BITS = $clog2(DESKEW_WORDS);

  logic                  rst_n;
  logic [63:0]           fifo_word;
  logic                  train_clk;
  logic                  search;
  logic                  search_start;
  logic                  start;
  logic                  detect;
  logic                  offset_load;
  logic                  end_seen;
  logic [3:0]            lane_found;
  logic [63:0]           aligned;
  logic [63:0]           aligned_next;
  logic [INDEX_BITS-1:0] window_slot;
  logic                  beat0;
  logic                  beat0_next;

  logic                  replay_branch_clk;
  logic                  receive_branch_clk;
  logic                  wide_branch_clk;
  logic                  training_branch_clk;
  logic                  replay_branch_enable;
  logic                  receive_branch_enable;
  logic                  framer_wide_enable;
  logic                  tx_wide_enable;
  logic                  train_branch_enable;
  logic                  tx_train_enable;
  logic                  search_enable;

  logic                  stripe_clk;
  logic                  stripe_write;
  logic [6:0]            stripe_write_address;
  logic [127:0]          stripe_write_data;
  logic                  stripe_read;
  logic [6:0]            stripe_read_address;
  logic [127:0]          stripe_read_data;

  logic                  replay_clk;
  logic                  replay_enable_a;
  logic                  replay_enable_b;
  logic                  replay_write;
  logic [7:0]            replay_address;
  logic [63:0]           replay_write_data;
  logic [63:0]           replay_read_data_a;
  logic [63:0]           replay_read_data_b;

  // Scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  // verilator lint_on UNUSEDSIGNAL
  assign scan_out = '0;

  // Link reset register

  always_ff @(posedge link_clk) begin
    rst_n <= link_rst_n;
  end

  // Branch gates

  fsb_icg u_replay_branch_gate (
    .clk         (link_clk),
    .enable      (replay_branch_enable || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (replay_branch_clk)
  );

  fsb_icg u_receive_branch_gate (
    .clk         (link_clk),
    .enable      (receive_branch_enable || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (receive_branch_clk)
  );

  fsb_icg u_wide_branch_gate (
    .clk         (link_clk),
    .enable      (framer_wide_enable || tx_wide_enable || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (wide_branch_clk)
  );

  fsb_icg u_training_branch_gate (
    .clk         (link_clk),
    .enable      (train_branch_enable || tx_train_enable || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (training_branch_clk)
  );

  // Elastic FIFO

  fsb_quad_rx_fifo u_rx_fifo (
    .rx_clk      (rx_clk),
    .link_clk    (link_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .recenter    (search_start),
    .phy_rx_data (phy_rx_data),
    .read_data   (fifo_word)
  );

  // Deskew window write slot, one counter for all four lanes

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      window_slot <= '0;
    end else if (window_slot == INDEX_BITS'(DESKEW_WORDS - 1)) begin
      window_slot <= '0;
    end else begin
      window_slot <= window_slot + 1'b1;
    end
  end

  // Lanes

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [INDEX_BITS-1:0] word_index;
    logic                  marker_hit;
    logic [3:0]            marker_position;
    logic [INDEX_BITS-1:0] offset_index;
    logic [3:0]            offset_bit;

    fsb_lane_deskew #(
      .DESKEW_WORDS (DESKEW_WORDS)
    ) u_deskew (
      .link_clk        (link_clk),
      .train_clk       (train_clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .write_slot      (window_slot),
      .word_in         (fifo_word[16*lane +: 16]),
      .offset_clear    (search_start),
      .offset_load     (offset_load),
      .offset_index    (offset_index),
      .offset_bit      (offset_bit),
      .search_enable   (search_enable),
      .word_index      (word_index),
      .marker_hit      (marker_hit),
      .marker_position (marker_position),
      .aligned         (aligned[16*lane +: 16]),
      .aligned_next    (aligned_next[16*lane +: 16])
    );

    fsb_lane_train #(
      .DESKEW_WORDS (DESKEW_WORDS)
    ) u_train (
      .train_clk       (train_clk),
      .rst_n           (rst_n),
      .start           (start),
      .detect          (detect),
      .age_limit       (search),
      .marker_hit      (marker_hit),
      .marker_position (marker_position),
      .word_index      (word_index),
      .found           (lane_found[lane]),
      .offset_index    (offset_index),
      .offset_bit      (offset_bit)
    );
  end

  // Training

  fsb_quad_train u_train (
    .link_clk      (link_clk),
    .branch_clk    (training_branch_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .train_search  (train_search),
    .train_hunt    (train_hunt),
    .train_align   (train_align),
    .lane_found    (lane_found),
    .aligned       (aligned),
    .branch_enable (train_branch_enable),
    .search_enable (search_enable),
    .train_clk     (train_clk),
    .search        (search),
    .search_start  (search_start),
    .start         (start),
    .detect        (detect),
    .offset_load   (offset_load),
    .end_seen      (end_seen),
    .train_found   (train_found),
    .train_mark    (train_mark),
    .train_ready   (train_ready),
    .train_end     (train_end)
  );

  // Framing and partial CRC

  fsb_quad_framer u_framer (
    .link_clk           (link_clk),
    .wide_branch_clk    (wide_branch_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .search             (search),
    .end_seen           (end_seen),
    .aligned            (aligned),
    .beat0              (beat0),
    .beat0_next         (beat0_next),
    .wide_branch_enable (framer_wide_enable),
    .rx_share           (rx_share),
    .rx_share_valid     (rx_share_valid),
    .rx_share_payload   (rx_share_payload)
  );

  fsb_quad_rx_crc u_rx_crc (
    .link_clk   (link_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .beat0      (beat0),
    .beat0_next (beat0_next),
    .word       (aligned),
    .word_next  (aligned_next),
    .crc        (rx_crc_partial)
  );

  // Receive stripe

  fsb_quad_rx_stripe u_rx_stripe (
    .branch_clk     (receive_branch_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .share          (rx_share),
    .share_write    (rx_share_valid && rx_share_payload),
    .rx_write_index (rx_write_index),
    .rx_read        (rx_read),
    .rx_read_index  (rx_read_index),
    .branch_enable  (receive_branch_enable),
    .stripe_clk     (stripe_clk),
    .write          (stripe_write),
    .write_address  (stripe_write_address),
    .write_data     (stripe_write_data),
    .read           (stripe_read),
    .read_address   (stripe_read_address),
    .read_data      (stripe_read_data),
    .rx_read_data   (rx_read_data),
    .rx_read_valid  (rx_read_valid)
  );

  fsb_sram_1r1w_128x64 u_receive_a (
    .clk           (stripe_clk),
    .write         (stripe_write),
    .write_address (stripe_write_address),
    .write_data    (stripe_write_data[63:0]),
    .read          (stripe_read),
    .read_address  (stripe_read_address),
    .read_data     (stripe_read_data[63:0])
  );

  fsb_sram_1r1w_128x64 u_receive_b (
    .clk           (stripe_clk),
    .write         (stripe_write),
    .write_address (stripe_write_address),
    .write_data    (stripe_write_data[127:64]),
    .read          (stripe_read),
    .read_address  (stripe_read_address),
    .read_data     (stripe_read_data[127:64])
  );

  // Transmit and replay stripe

  fsb_quad_tx u_tx (
    .link_clk             (link_clk),
    .replay_branch_clk    (replay_branch_clk),
    .wide_branch_clk      (wide_branch_clk),
    .train_branch_clk     (training_branch_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .tx_data              (tx_data),
    .tx_valid             (tx_valid),
    .tx_payload           (tx_payload),
    .tx_beat              (tx_beat),
    .tx_store             (tx_store),
    .tx_replay            (tx_replay),
    .tx_index             (tx_index),
    .tx_train             (tx_train),
    .tx_train_position    (tx_train_position),
    .tx_train_status      (tx_train_status),
    .replay_branch_enable (replay_branch_enable),
    .wide_branch_enable   (tx_wide_enable),
    .train_branch_enable  (tx_train_enable),
    .replay_clk           (replay_clk),
    .replay_enable_a      (replay_enable_a),
    .replay_enable_b      (replay_enable_b),
    .replay_write         (replay_write),
    .replay_address       (replay_address),
    .replay_write_data    (replay_write_data),
    .replay_read_data_a   (replay_read_data_a),
    .replay_read_data_b   (replay_read_data_b),
    .phy_tx_data          (phy_tx_data)
  );

  fsb_sram_sp_256x64 u_replay_a (
    .clk        (replay_clk),
    .enable     (replay_enable_a),
    .write      (replay_write),
    .address    (replay_address),
    .write_data (replay_write_data),
    .read_data  (replay_read_data_a)
  );

  fsb_sram_sp_256x64 u_replay_b (
    .clk        (replay_clk),
    .enable     (replay_enable_b),
    .write      (replay_write),
    .address    (replay_address),
    .write_data (replay_write_data),
    .read_data  (replay_read_data_b)
  );

endmodule
