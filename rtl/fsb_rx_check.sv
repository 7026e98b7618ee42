// CRC combine and check, header decode
module fsb_rx_check (
  input  logic         link_clk,
  input  logic         link_reset_n,
  input  logic         rx_enable,
  input  logic [7:0]   column_valid,
  input  logic [95:0]  column_header,
  input  logic [31:0]  column_crc_bits,
  input  logic [255:0] column_crc_positioned,
  output logic         flit_valid,
  output logic         flit_payload,
  output logic [9:0]   flit_seq,
  output logic [9:0]   flit_ack,
  output logic [7:0]   flit_nak,
  output logic [7:0]   flit_echo,
  output logic [39:0]  flit_credit,
  output logic         check_valid,
  output logic         check_crc_ok,
  output logic [4:0]   check_present,
  output logic [9:0]   check_slot,
  output logic [1:0]   check_has_data
);

  // Header word and type copies. The reserved bit is covered by the CRC only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [87:0] header_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  type_copy;

  for (genvar quad = 0; quad < 8; quad++) begin : g_header
    assign header_word[11*quad +: 11] = column_header[12*quad + 1 +: 11];
    assign type_copy[quad] = column_header[12*quad];
  end

  assign flit_valid = (&column_valid) & rx_enable;
  assign flit_payload = |type_copy;
  assign flit_seq = header_word[9:0];
  assign flit_ack = header_word[19:10];
  assign flit_nak = header_word[27:20];
  assign flit_echo = header_word[35:28];
  assign flit_credit = header_word[75:36];

  // CRC combine
  logic [31:0] crc_sum;

  always_comb begin
    crc_sum = column_crc_bits;
    for (int quad = 0; quad < 8; quad++) begin
      crc_sum = crc_sum ^ column_crc_positioned[32*quad +: 32];
    end
  end

  // Slot number and has_data by class. A class named twice takes its first slot.
  logic [8:0]  slot_class;
  logic [1:0]  data_owner;
  logic [4:0]  present;
  logic [9:0]  slot;
  logic [1:0]  has_data;

  assign slot_class = header_word[84:76];
  assign data_owner = header_word[86:85];

  for (genvar class_index = 0; class_index < 5; class_index++) begin : g_class
    logic [2:0] hit;
    logic [1:0] number;

    for (genvar slot_index = 0; slot_index < 3; slot_index++) begin : g_slot
      assign hit[slot_index] = slot_class[3*slot_index +: 3] == 3'(class_index + 1);
    end

    assign number = hit[0] ? 2'd0 : hit[1] ? 2'd1 : 2'd2;
    assign present[class_index] = |hit;
    assign slot[2*class_index +: 2] = number;

    if (class_index == 2 || class_index == 3) begin : g_has_data
      assign has_data[class_index - 2] = data_owner == number + 2'd1;
    end
  end

  // Cycle 5 registers
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= flit_valid;
    end
  end

  always_ff @(posedge link_clk) begin
    check_crc_ok <= crc_sum == 32'hFFFF_FFFF;
    check_present <= present;
    check_slot <= slot;
    check_has_data <= has_data;
  end

endmodule
