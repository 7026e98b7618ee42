// One column of the transmit path, above quad QUAD.
// We hold the column's slice of every ingress register, pack the slots of a
// committed flit a cycle after the commit, and work out the column's CRC
// partial in the cycle after that. The launch then sends beat 0 from the
// packed register and parks the rest of the data for beat 1, which goes out
// with the CRC bits from the centre. Header and CRC bits of the output take
// the ungated clock because idle flits need them.

module fsb_tx_column #(
  parameter int QUAD = 0
) (
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        test_mode,

  // Fabric slices
  input  logic [15:0] a_cmd,
  input  logic [15:0] b_cmd,
  input  logic [15:0] c_cmd,
  input  logic [63:0] c_data,
  input  logic [15:0] d_cmd,
  input  logic [63:0] d_data,
  input  logic [15:0] e_cmd,
  input  logic [4:0]  ingress_open,

  // Slot selects, one-hot: slot 0 of A B C, slot 1 of B C D, slot 2 of C D E, data of C D
  input  logic [2:0]  slot0_select,
  input  logic [2:0]  slot1_select,
  input  logic [2:0]  slot2_select,
  input  logic [1:0]  data_select,
  input  logic        pack,
  input  logic        partial_load,

  // Launch strobes for the edge at the end of this cycle
  input  logic        send_header,
  input  logic        send_crc,
  input  logic        send_beat0,
  input  logic        send_beat1,
  input  logic [11:0] header_slice,
  input  logic [3:0]  crc_slice,

  output logic [31:0] crc_partial,
  output logic [63:0] quad_data
);

  import fsb_tx_crc_pkg::*;

  localparam logic [31:0][BODY_BITS-1:0] BODY_MATRIX = body_matrix();
  localparam logic [31:0][31:0] POSITION_MATRIX = position_matrix(QUAD);

  logic        column_clk;
  logic [4:0]  ingress_clk;
  logic        pack_clk;
  logic        partial_clk;
  logic        hold_clk;
  logic        middle_clk;

  logic [15:0] a_held;
  logic [15:0] b_held;
  logic [15:0] c_held;
  logic [63:0] c_data_held;
  logic [15:0] d_held;
  logic [63:0] d_data_held;
  logic [15:0] e_held;

  logic [15:0] slot0;
  logic [15:0] slot1;
  logic [15:0] slot2;
  logic [63:0] data;
  logic [47:0] packed_cmd;
  logic [63:0] packed_data;
  logic [59:0] beat1_data;

  logic [BODY_BITS-1:0] body;
  logic [31:0] local_crc;
  logic [31:0] positioned_crc;
  logic [15:0] edge_bits;
  logic [47:0] middle_bits;

  // Root gate over the column's nine gates below, each of which opens on one
  // of these registered strobes or on reset
  fsb_icg u_column_icg (
    .clk         (link_clk),
    .enable      ((|ingress_open) || pack || partial_load || send_beat0 || send_beat1 || !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (column_clk)
  );

  // Ingress registers
  for (genvar class_index = 0; class_index < 5; class_index++) begin : g_ingress_gate
    fsb_icg u_ingress_icg (
      .clk         (column_clk),
      .enable      (ingress_open[class_index] || !link_reset_n),
      .test_enable (test_mode),
      .gated_clk   (ingress_clk[class_index])
    );
  end

  always_ff @(posedge ingress_clk[0]) begin
    a_held <= a_cmd;
  end

  always_ff @(posedge ingress_clk[1]) begin
    b_held <= b_cmd;
  end

  always_ff @(posedge ingress_clk[2]) begin
    c_held <= c_cmd;
    c_data_held <= c_data;
  end

  always_ff @(posedge ingress_clk[3]) begin
    d_held <= d_cmd;
    d_data_held <= d_data;
  end

  always_ff @(posedge ingress_clk[4]) begin
    e_held <= e_cmd;
  end

  // Slot muxes
  assign slot0 = ({16{slot0_select[0]}} & a_held)
               | ({16{slot0_select[1]}} & b_held)
               | ({16{slot0_select[2]}} & c_held);
  assign slot1 = ({16{slot1_select[0]}} & b_held)
               | ({16{slot1_select[1]}} & c_held)
               | ({16{slot1_select[2]}} & d_held);
  assign slot2 = ({16{slot2_select[0]}} & c_held)
               | ({16{slot2_select[1]}} & d_held)
               | ({16{slot2_select[2]}} & e_held);
  assign data = ({64{data_select[0]}} & c_data_held)
              | ({64{data_select[1]}} & d_data_held);

  // Packed flit
  fsb_icg u_pack_icg (
    .clk         (column_clk),
    .enable      (pack || !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    packed_cmd <= {slot2, slot1, slot0};
    packed_data <= data;
  end

  // CRC partial
  assign body = {packed_data, packed_cmd};

  for (genvar row = 0; row < 32; row++) begin : g_crc_row
    assign local_crc[row] = ^(body & BODY_MATRIX[row]);
  end

  fsb_icg u_partial_icg (
    .clk         (column_clk),
    .enable      (partial_load || !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (partial_clk)
  );

  for (genvar row = 0; row < 32; row++) begin : g_position_row
    assign positioned_crc[row] = ^(local_crc & POSITION_MATRIX[row]);
  end

  always_ff @(posedge partial_clk) begin
    crc_partial <= positioned_crc;
  end

  // Beat 1 data, parked at launch
  fsb_icg u_hold_icg (
    .clk         (column_clk),
    .enable      (send_beat0 || !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    beat1_data <= packed_data[63:4];
  end

  // Output register, header and CRC bits on the ungated clock
  always_ff @(posedge link_clk) begin
    edge_bits[11:0] <= ({12{send_header}} & header_slice)
                     | ({12{send_beat1}} & beat1_data[11:0]);
    edge_bits[15:12] <= ({4{send_beat0}} & packed_data[3:0])
                      | ({4{send_crc}} & crc_slice);
  end

  // Output register, command and data bits
  fsb_icg u_middle_icg (
    .clk         (column_clk),
    .enable      (send_beat0 || send_beat1 || !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_bits <= ({48{send_beat0}} & packed_cmd)
                 | ({48{send_beat1}} & beat1_data[59:12]);
  end

  assign quad_data = {edge_bits[15:12], middle_bits, edge_bits[11:0]};

endmodule
