// Flit framing and the received share
//
// Framing starts with the word that follows the end period, provided the
// search has stopped by then, and alternates beat 0 and beat 1 from there. The
// share's header and CRC bits are taken for every flit on the ungated clock,
// while its payload bits sit behind two clock gates on the quad's wide branch
// that open from the quad's own copy of the flit type in beat 0.
module fsb_quad_framer (
  input  logic         link_clk,
  input  logic         wide_branch_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         search,
  input  logic         end_seen,
  input  logic [63:0]  aligned,
  output logic         beat0,
  output logic         beat0_next,
  output logic         wide_branch_enable,
  output logic [127:0] rx_share,
  output logic         rx_share_valid,
  output logic         rx_share_payload
);

  localparam logic [4:0] END_PERIOD_LEFT = 5'd31;

  logic [4:0]  end_count;
  logic        framing;
  logic        payload;
  logic        beat0_clk;
  logic        beat1_clk;
  logic [11:0] header;
  logic [51:0] beat0_payload;
  logic [59:0] beat1_payload;
  logic [3:0]  crc_bits;
  logic        beat0_load;
  logic        beat1_load;

  // End period and beat phase

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      end_count <= '0;
    end else if (end_seen) begin
      end_count <= END_PERIOD_LEFT;
    end else if (end_count != '0) begin
      end_count <= end_count - 1'b1;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!rst_n || search) begin
      framing <= 1'b0;
    end else if (end_count == 5'd1) begin
      framing <= 1'b1;
    end
  end

  always_comb begin
    if (!rst_n) begin
      beat0_next = 1'b0;
    end else if (end_count == 5'd1) begin
      beat0_next = 1'b1;
    end else begin
      beat0_next = !beat0;
    end
  end

  always_ff @(posedge link_clk) begin
    beat0 <= beat0_next;
  end

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      payload <= 1'b0;
    end else if (beat0) begin
      payload <= aligned[0];
    end
  end

  // Header and CRC slices

  always_ff @(posedge link_clk) begin
    if (beat0) begin
      header <= aligned[11:0];
    end else begin
      crc_bits <= aligned[63:60];
    end
  end

  // Payload slices

  assign beat0_load = framing && beat0 && aligned[0];
  assign beat1_load = framing && !beat0 && payload;
  assign wide_branch_enable = beat0_load || beat1_load;

  fsb_icg u_beat0_gate (
    .clk         (wide_branch_clk),
    .enable      (beat0_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (beat0_clk)
  );

  fsb_icg u_beat1_gate (
    .clk         (wide_branch_clk),
    .enable      (beat1_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_payload <= aligned[63:12];
  end

  always_ff @(posedge beat1_clk) begin
    beat1_payload <= aligned[59:0];
  end

  assign rx_share = {crc_bits, beat1_payload, beat0_payload, header};

  // Share flags

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      rx_share_valid <= 1'b0;
      rx_share_payload <= 1'b0;
    end else begin
      rx_share_valid <= framing && !beat0;
      rx_share_payload <= framing && payload;
    end
  end

endmodule
