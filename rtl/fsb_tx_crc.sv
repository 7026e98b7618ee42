// Transmit CRC combine: column partials, header term and final inversion
module fsb_tx_crc (
  input  logic         link_clk,
  input  logic         link_reset_n,
  input  logic         test_mode,

  input  logic         crc_load,
  input  logic         payload,
  input  logic [255:0] crc_partial,
  input  logic [95:0]  header,
  output logic [31:0]  crc
);

  import fsb_tx_crc_pkg::*;

  localparam logic [31:0][QUADS*HEADER_BITS-1:0] HEADER_MATRIX = header_matrix();

  logic [31:0] header_crc;
  logic [31:0] body_crc;
  logic        crc_clk;

  // The header reaches the columns too late for their partials, so its
  // share of the CRC is added here, straight at its flit position.
  for (genvar row = 0; row < 32; row++) begin : g_header_row
    assign header_crc[row] = ^(header & HEADER_MATRIX[row]);
  end

  always_comb begin
    body_crc = '0;
    for (int quad = 0; quad < QUADS; quad++) begin
      body_crc = body_crc ^ crc_partial[32*quad +: 32];
    end
  end

  fsb_icg u_crc_icg (
    .clk         (link_clk),
    .enable      (crc_load || !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= ~(header_crc ^ ({32{payload}} & body_crc));
  end

endmodule
