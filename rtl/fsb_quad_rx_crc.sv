// Partial CRC of the quad's 124 message bits, one beat a cycle
module fsb_quad_rx_crc (
  input  logic        link_clk,
  input  logic        beat0,
  input  logic [63:0] word,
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

  logic [31:0] beat0_term;
  logic [31:0] beat1_term;

  for (genvar row = 0; row < 32; row++) begin : g_row
    assign beat0_term[row] = ^(word & BEAT0_TAPS[64*row +: 64]);
    assign beat1_term[row] = ^(word & BEAT1_TAPS[64*row +: 64]);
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
