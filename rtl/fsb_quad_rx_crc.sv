// Partial CRC of the quad's 124 message bits, one beat a cycle
//
// Idle flits set only the header bits in lane 0 of beat 0 and the CRC bits in
// lane 3 of beat 1, so the aligned word alternates in those two lanes while
// idle flits repeat. Each tap matrix therefore reads those lanes from a copy
// of its own beat, loaded only for that beat and only when the word has
// changed, and the other lanes straight from the aligned word, where idle
// flits hold zeros in both beats. At idle neither matrix sees a change.
module fsb_quad_rx_crc (
  input  logic        link_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        beat0,
  input  logic        beat0_next,
  input  logic [63:0] word,
  input  logic [63:0] word_next,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // Register advanced bit by bit, bit 0 of the data first
  function automatic logic [31:0] shift(input logic [31:0] state, input logic [63:0] data, input int count);
    logic [31:0] result;
    logic        feedback;
    result = state;
    for (int index = 0; index < count; index++) begin
      feedback = result[31] ^ data[index];
      result = {result[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return result;
  endfunction

  // Data taps of each CRC bit, 64 bits a row. Beat 0's row already includes
  // the 60 shifts of beat 1 so that the loop below needs no matrix on the state.
  function automatic logic [32*64-1:0] taps(input int beat);
    logic [32*64-1:0] table_bits;
    logic [31:0]      column;
    table_bits = '0;
    for (int index = 0; index < 64; index++) begin
      if (beat == 0) begin
        column = shift(shift(32'h0, 64'h1 << index, 64), 64'h0, 60);
      end else if (index < 60) begin
        column = shift(32'h0, 64'h1 << index, 60);
      end else begin
        column = 32'h0;
      end
      for (int row = 0; row < 32; row++) begin
        table_bits[64*row + index] = column[row];
      end
    end
    return table_bits;
  endfunction

  localparam logic [32*64-1:0] BEAT0_TAPS = taps(0);
  localparam logic [32*64-1:0] BEAT1_TAPS = taps(1);

  localparam int COPIES = 3;

  logic [16*COPIES-1:0] copy;
  logic [63:0] beat0_input;
  logic [59:0] beat1_input;
  logic [31:0] beat0_term;
  logic [31:0] beat1_term;

  // Beat copies: lane 0 and lane 3 of beat 0, lane 0 of beat 1
  // A copy takes the next aligned word at each edge into its beat where the
  // lane differs, so in its beat it equals the aligned word.
  for (genvar index = 0; index < COPIES; index++) begin : g_lane_copy
    localparam int LANE = index == 1 ? 3 : 0;
    localparam bit BEAT0 = index < 2;

    logic        copy_clk;
    logic [15:0] lane_next;

    assign lane_next = word_next[16*LANE +: 16];

    fsb_icg u_copy_gate (
      .clk         (link_clk),
      .enable      ((beat0_next == BEAT0 && lane_next != copy[16*index +: 16]) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy[16*index +: 16] <= lane_next;
    end
  end

  // Tap matrices

  assign beat0_input = {copy[31:16], word[47:16], copy[15:0]};
  assign beat1_input = {word[59:16], copy[47:32]};

  for (genvar row = 0; row < 32; row++) begin : g_row
    assign beat0_term[row] = ^(beat0_input & BEAT0_TAPS[64*row +: 64]);
    assign beat1_term[row] = ^(beat1_input & BEAT1_TAPS[64*row +: 60]);
  end

  // Cleared at each flit by taking beat 0's term alone
  always_ff @(posedge link_clk) begin
    if (beat0) begin
      crc <= beat0_term;
    end else begin
      crc <= crc ^ beat1_term;
    end
  end

endmodule
