// Transmit CRC matrices, worked out at elaboration from the polynomial
package fsb_tx_crc_pkg;

  localparam logic [31:0] POLY = 32'h04C11DB7;
  localparam int QUADS = 8;
  localparam int SHARE_BITS = 124;
  localparam int HEADER_BITS = 12;
  localparam int BODY_BITS = SHARE_BITS - HEADER_BITS;

  // Row r of each matrix is the mask of input bits that output bit r XORs

  function automatic logic [31:0] advance(logic [31:0] state, int steps);
    logic [31:0] value;
    value = state;
    for (int step = 0; step < steps; step++) begin
      value = {value[30:0], 1'b0} ^ (value[31] ? POLY : 32'h0);
    end
    return value;
  endfunction

  // Local CRC of a share body: body bit k is message bit 12+k of the share
  function automatic logic [31:0][BODY_BITS-1:0] body_matrix();
    logic [31:0][BODY_BITS-1:0] matrix;
    logic [31:0] image;
    matrix = '0;
    image = POLY;
    for (int k = BODY_BITS - 1; k >= 0; k--) begin
      for (int row = 0; row < 32; row++) begin
        matrix[row][k] = image[row];
      end
      image = advance(image, 1);
    end
    return matrix;
  endfunction

  // Carries a share's local CRC over the zero bits of the shares after it
  function automatic logic [31:0][31:0] position_matrix(int quad);
    logic [31:0][31:0] matrix;
    logic [31:0] image;
    for (int k = 0; k < 32; k++) begin
      image = advance(32'h1 << k, SHARE_BITS * (QUADS - 1 - quad));
      for (int row = 0; row < 32; row++) begin
        matrix[row][k] = image[row];
      end
    end
    return matrix;
  endfunction

  // Whole-flit CRC of the 96 header bits, hdr[12q+j] being message bit 124q+j
  function automatic logic [31:0][QUADS*HEADER_BITS-1:0] header_matrix();
    logic [31:0][QUADS*HEADER_BITS-1:0] matrix;
    logic [31:0] image;
    matrix = '0;
    for (int quad = QUADS - 1; quad >= 0; quad--) begin
      image = advance(POLY, SHARE_BITS * (QUADS - 1 - quad) + BODY_BITS);
      for (int bit_index = HEADER_BITS - 1; bit_index >= 0; bit_index--) begin
        for (int row = 0; row < 32; row++) begin
          matrix[row][HEADER_BITS * quad + bit_index] = image[row];
        end
        image = advance(image, 1);
      end
    end
    return matrix;
  endfunction

endpackage
