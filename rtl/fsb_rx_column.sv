// Receive column above one quad: input registers, slot select and egress buffers.
// The 512-bit data and the 128-bit commands never leave their column; only the
// header slice, the CRC bits and the positioned partial CRC go to the centre,
// and only registered egress controls come back. A payload share waits two
// cycles in the input and hold registers while the centre checks the flit.
module fsb_rx_column #(
  parameter int QUAD = 0,
  parameter int EGRESS_DEPTH = 6
) (
  input  logic         link_clk,
  input  logic         link_reset_n,
  input  logic         test_mode,
  input  logic [127:0] share,
  input  logic         share_valid,
  input  logic         share_payload,
  input  logic [31:0]  crc_partial,
  // A stored entry's header and CRC bits are never needed again.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         flit_valid,
  output logic         flit_payload,
  output logic [11:0]  header,
  output logic [3:0]   crc_bits,
  output logic [31:0]  crc_positioned,
  input  logic         clear,
  input  logic [4:0]   egress_write,
  input  logic [4:0]   egress_stored,
  input  logic [14:0]  egress_slot,
  input  logic [5*EGRESS_DEPTH-1:0] egress_position,
  input  logic [4:0]   egress_valid,
  input  logic [4:0]   egress_ready,
  output logic [79:0]  egress_cmd,
  output logic [63:0]  egress_data_c,
  output logic [63:0]  egress_data_d
);

  localparam int PAYLOAD_BITS = 112;

  function automatic logic [15:0] slot_select(input logic [47:0] commands, input logic [2:0] slot);
    return (commands[15:0] & {16{slot[0]}}) | (commands[31:16] & {16{slot[1]}}) | (commands[47:32] & {16{slot[2]}});
  endfunction

  // Command slots in [47:0], data slice in [111:48]
  logic [PAYLOAD_BITS-1:0] share_payload_bits;
  logic [PAYLOAD_BITS-1:0] stored_payload;

  assign share_payload_bits = {share[123:64], share[63:60], share[59:12]};
  assign stored_payload = {read_data[123:64], read_data[63:60], read_data[59:12]};

  // Flags, needed for idle flits too
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      flit_valid <= 1'b0;
      flit_payload <= 1'b0;
    end else begin
      flit_valid <= share_valid;
      flit_payload <= share_valid & share_payload;
    end
  end

  // Header slice and CRC bits, loaded with every share, idle flits included.
  // The centre reads them only under flit_valid or check_valid, which need
  // all eight columns loaded at the same edge, so a column that holds a
  // stale share is never looked at.
  logic        share_clk;
  logic [31:0] positioned;

  fsb_rx_crc_position #(
    .QUAD (QUAD)
  ) u_crc_position (
    .crc_partial    (crc_partial),
    .crc_positioned (positioned)
  );

  fsb_icg u_share_icg (
    .clk         (link_clk),
    .enable      (share_valid | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (share_clk)
  );

  always_ff @(posedge share_clk) begin
    header <= share[11:0];
    crc_bits <= share[127:124];
    crc_positioned <= positioned;
  end

  // Payload input register, opened by the quad's own flit-type flag
  logic                    input_clk;
  logic [PAYLOAD_BITS-1:0] input_payload;

  fsb_icg u_input_icg (
    .clk         (link_clk),
    .enable      ((share_valid & share_payload) | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_payload <= share_payload_bits;
  end

  // Hold register for the cycle of slot select
  logic                    hold_clk;
  logic [PAYLOAD_BITS-1:0] hold_payload;

  fsb_icg u_hold_icg (
    .clk         (link_clk),
    .enable      (flit_payload | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_payload <= input_payload;
  end

  // Root gate over the five egress buffers' entry and pointer gates. Every
  // one of those opens only on a write, a valid, the clear or reset, and all
  // four arrive here from registers at the centre.
  logic egress_clk;

  fsb_icg u_egress_icg (
    .clk         (link_clk),
    .enable      ((|egress_write) | (|egress_valid) | clear | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (egress_clk)
  );

  // Slot select and egress buffers, classes A to E
  for (genvar class_index = 0; class_index < 5; class_index++) begin : g_class
    localparam bit HAS_DATA = (class_index == 2) || (class_index == 3);
    localparam int WIDTH = HAS_DATA ? 80 : 16;

    logic [2:0]       slot;
    logic [15:0]      cmd;
    logic [WIDTH-1:0] write_data;
    logic [WIDTH-1:0] read_data_class;

    assign slot = egress_slot[3*class_index +: 3];
    assign cmd = egress_stored[class_index] ? slot_select(stored_payload[47:0], slot) : slot_select(hold_payload[47:0], slot);

    if (HAS_DATA) begin : g_data
      assign write_data = {egress_stored[class_index] ? stored_payload[111:48] : hold_payload[111:48], cmd};
    end else begin : g_command
      assign write_data = cmd;
    end

    fsb_rx_egress #(
      .WIDTH (WIDTH),
      .DEPTH (EGRESS_DEPTH)
    ) u_egress (
      .link_clk       (egress_clk),
      .link_reset_n   (link_reset_n),
      .test_mode      (test_mode),
      .clear          (clear),
      .write          (egress_write[class_index]),
      .write_position (egress_position[EGRESS_DEPTH*class_index +: EGRESS_DEPTH]),
      .write_data     (write_data),
      .valid          (egress_valid[class_index]),
      .ready          (egress_ready[class_index]),
      .read_data      (read_data_class)
    );

    assign egress_cmd[16*class_index +: 16] = read_data_class[15:0];

    if (class_index == 2) begin : g_data_c
      assign egress_data_c = read_data_class[WIDTH-1:16];
    end else if (class_index == 3) begin : g_data_d
      assign egress_data_d = read_data_class[WIDTH-1:16];
    end
  end

endmodule
