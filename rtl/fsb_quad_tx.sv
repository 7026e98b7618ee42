// Transmit path of the quad
//
// The transmit inputs are registered, then either written to or read from the
// replay macros, delayed a cycle, or turned into a training word, and the
// chosen source is registered onto phy_tx_data. Every source therefore reaches
// the lanes three cycles after it is selected. The header and CRC bits of the
// beat stay on the ungated clock because idle beats send them, and everything
// else sits behind clock gates on the quad's replay, wide and training
// branches.
module fsb_quad_tx (
  input  logic        link_clk,
  input  logic        replay_branch_clk,
  input  logic        wide_branch_clk,
  input  logic        train_branch_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [63:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_payload,
  input  logic        tx_beat,
  input  logic        tx_store,
  input  logic        tx_replay,
  input  logic [7:0]  tx_index,
  input  logic        tx_train,
  input  logic [4:0]  tx_train_position,
  input  logic [1:0]  tx_train_status,
  output logic        replay_branch_enable,
  output logic        wide_branch_enable,
  output logic        train_branch_enable,
  output logic        replay_clk,
  output logic        replay_enable_a,
  output logic        replay_enable_b,
  output logic        replay_write,
  output logic [7:0]  replay_address,
  output logic [63:0] replay_write_data,
  input  logic [63:0] replay_read_data_a,
  input  logic [63:0] replay_read_data_b,
  output logic [63:0] phy_tx_data
);

  localparam logic [15:0] MARKER = 16'h7FFE;
  localparam logic [15:0] END_MARKER = 16'h3FFE;
  localparam logic [15:0] READY = 16'h5555;
  localparam logic [1:0]  STATUS_NOT_READY = 2'd0;
  localparam logic [1:0]  STATUS_END = 2'd2;

  logic        valid;
  logic        payload;
  logic        beat;
  logic        replay;
  logic        train;
  logic [15:0] edge_bits;
  logic [47:0] middle_bits;
  logic [4:0]  position;
  logic [1:0]  status;

  logic        send_full;
  logic        send_header;
  logic        send_crc;
  logic        send_replay_a;
  logic        send_replay_b;
  logic        send_train;
  logic [15:0] edge_bits_late;
  logic [47:0] middle_bits_late;
  logic [4:0]  position_late;
  logic [1:0]  status_late;
  logic [15:0] train_word;
  logic [63:0] train_lanes;
  logic [63:0] data_word;
  logic [63:0] data_mask;
  logic [63:0] output_next;
  logic        output_send;
  logic        output_sent;
  logic [15:0] output_edge;
  logic [47:0] output_middle;

  logic        middle_clk;
  logic        middle_late_clk;
  logic        index_clk;
  logic        train_clk;
  logic        train_late_clk;
  logic        output_clk;

  // Input registers

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      payload <= 1'b0;
      beat <= 1'b0;
      replay_write <= 1'b0;
      replay <= 1'b0;
      train <= 1'b0;
    end else begin
      valid <= tx_valid;
      payload <= tx_payload;
      beat <= tx_beat;
      replay_write <= tx_store;
      replay <= tx_replay;
      train <= tx_train;
    end
  end

  always_ff @(posedge link_clk) begin
    edge_bits <= {tx_data[63:60], tx_data[11:0]};
  end

  fsb_icg u_middle_gate (
    .clk         (wide_branch_clk),
    .enable      ((tx_payload && (tx_valid || tx_store)) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_bits <= tx_data[59:12];
  end

  fsb_icg u_index_gate (
    .clk         (replay_branch_clk),
    .enable      (tx_store || tx_replay || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    replay_address <= tx_index;
  end

  fsb_icg u_train_gate (
    .clk         (train_branch_clk),
    .enable      (tx_train || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (train_clk)
  );

  always_ff @(posedge train_clk) begin
    position <= tx_train_position;
    status <= tx_train_status;
  end

  // Replay stripe access

  assign replay_enable_a = (replay_write || replay) && !beat;
  assign replay_enable_b = (replay_write || replay) && beat;
  assign replay_write_data = {edge_bits[15:12], middle_bits, edge_bits[11:0]};

  fsb_icg u_replay_gate (
    .clk         (replay_branch_clk),
    .enable      (replay_write || replay || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (replay_clk)
  );

  // Second stage

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      send_full <= 1'b0;
      send_header <= 1'b0;
      send_crc <= 1'b0;
      send_replay_a <= 1'b0;
      send_replay_b <= 1'b0;
      send_train <= 1'b0;
    end else begin
      send_full <= valid && payload;
      send_header <= valid && !payload && !beat;
      send_crc <= valid && !payload && beat;
      send_replay_a <= replay && !beat;
      send_replay_b <= replay && beat;
      send_train <= train;
    end
  end

  always_ff @(posedge link_clk) begin
    edge_bits_late <= edge_bits;
  end

  fsb_icg u_middle_late_gate (
    .clk         (wide_branch_clk),
    .enable      ((valid && payload) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (middle_late_clk)
  );

  always_ff @(posedge middle_late_clk) begin
    middle_bits_late <= middle_bits;
  end

  fsb_icg u_train_late_gate (
    .clk         (train_branch_clk),
    .enable      (train || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (train_late_clk)
  );

  always_ff @(posedge train_late_clk) begin
    position_late <= position;
    status_late <= status;
  end

  // Training pattern word

  always_comb begin
    if (position_late == 5'd0) begin
      train_word = status_late == STATUS_END ? END_MARKER : MARKER;
    end else if (position_late == 5'd1 && status_late != STATUS_NOT_READY) begin
      train_word = READY;
    end else begin
      train_word = 16'h0000;
    end
  end

  // Output register

  assign data_word = {edge_bits_late[15:12], middle_bits_late, edge_bits_late[11:0]};
  assign data_mask = {{4{send_full || send_crc}}, {48{send_full}}, {12{send_full || send_header}}};
  assign train_lanes = {4{train_word}};

  assign output_next = (data_mask & data_word)
                     | ({64{send_replay_a}} & replay_read_data_a)
                     | ({64{send_replay_b}} & replay_read_data_b)
                     | ({64{send_train}} & train_lanes);
  assign output_send = send_full || send_replay_a || send_replay_b || send_train;

  always_ff @(posedge link_clk) begin
    output_edge <= {output_next[63:60], output_next[11:0]};
  end

  // Idle beats leave the command and data bits at zero, so their register is
  // clocked only while a full, replayed or training beat is sent and for one
  // cycle after, to clear it. The reset sets output_sent so that the cycle
  // after even a one-cycle reset also clears it.
  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      output_sent <= 1'b1;
    end else begin
      output_sent <= output_send;
    end
  end

  fsb_icg u_output_gate (
    .clk         (wide_branch_clk),
    .enable      (output_send || output_sent || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_middle <= output_next[59:12];
  end

  assign phy_tx_data = {output_edge[15:12], output_middle, output_edge[11:0]};

  // Branch enables, each the union of the gates below it

  assign replay_branch_enable = tx_store || tx_replay || replay_write || replay;
  assign wide_branch_enable = (tx_payload && (tx_valid || tx_store)) || (valid && payload) || output_send || output_sent;
  assign train_branch_enable = tx_train || train;

endmodule
