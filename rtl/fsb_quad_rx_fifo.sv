// Elastic FIFO from the receive word clock to the link clock
//
// The PHY's words are registered on rx_clk and written one a cycle into eight
// entries, each behind its own clock gate. The link side sees the write pointer
// through Gray-coded synchronizers, starts reading once it sees two words ahead
// of its read pointer, and from then on reads one word every cycle, so the fill
// stays where it started while both clocks run at the same rate. Every search
// restart puts the read pointer back at that fill. The input register and each
// entry are gated lane by lane, and a lane's part stays closed while both its
// word and its contents are zero.
module fsb_quad_rx_fifo (
  input  logic        rx_clk,
  input  logic        link_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        recenter,
  input  logic [63:0] phy_rx_data,
  output logic [63:0] read_data
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 3;
  localparam logic [POINTER_BITS-1:0] START_FILL = 3'd2;

  logic                    rx_rst_n;
  logic [63:0]             rx_word;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [63:0]             entry [DEPTH];
  logic [3:0]              word_zero;

  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] write_seen;
  logic [POINTER_BITS-1:0] fill_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    running;

  // Write side

  fsb_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rx_rst_n)
  );

  // Input register, gated lane by lane
  // A lane's gate skips only loads of zeros over zeros, so the register holds
  // the same word in every cycle as an ungated one would.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic input_clk;

    assign word_zero[lane] = rx_word[16*lane +: 16] == '0;

    fsb_icg u_input_gate (
      .clk         (rx_clk),
      .enable      (phy_rx_data[16*lane +: 16] != '0 || !word_zero[lane] || !rx_rst_n),
      .test_enable (test_mode),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      rx_word[16*lane +: 16] <= phy_rx_data[16*lane +: 16];
    end
  end

  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic        entry_clk;
      logic [15:0] word;
      logic        write;

      assign write = !word_zero[lane] || word != '0;

      fsb_icg u_gate (
        .clk         (rx_clk),
        .enable      ((write_pointer == POINTER_BITS'(index) && write) || !rx_rst_n),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= rx_word[16*lane +: 16];
      end

      assign entry[index][16*lane +: 16] = word;
    end
  end

  // Read side

  fsb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk (link_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  always_comb begin
    write_seen[POINTER_BITS-1] = write_gray_seen[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      write_seen[bit_index] = write_seen[bit_index+1] ^ write_gray_seen[bit_index];
    end
  end

  assign fill_seen = write_seen - read_pointer;

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      running <= 1'b0;
    end else if (recenter && running) begin
      read_pointer <= write_seen - START_FILL + 1'b1;
    end else if (running || fill_seen >= START_FILL) begin
      read_pointer <= read_pointer + 1'b1;
      running <= 1'b1;
    end
  end

  assign read_data = entry[read_pointer];

endmodule
