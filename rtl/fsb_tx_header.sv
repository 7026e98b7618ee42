// Header builder.
// We keep the slot descriptors of the packed flit from the cycle it is packed,
// and build the whole header in the cycle before each launch, so a flit that
// waits out a replay still leaves with a current acknowledge, NAK, echo and
// credits. Idle flits get empty slots and, as seq, the next number to be sent.
// While the launch stops for training, the flits still sent repeat the
// acknowledge, NAK and credits of the header before, because our receiver may
// have cleared its counters by then.

module fsb_tx_header (
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        test_mode,

  input  logic        pack,
  input  logic [2:0]  slot0_select,
  input  logic [2:0]  slot1_select,
  input  logic [2:0]  slot2_select,
  input  logic [1:0]  data_select,

  input  logic        header_load,
  input  logic        hold,
  input  logic        payload,
  input  logic [9:0]  seq,
  input  logic [7:0]  echo,
  input  logic [9:0]  local_ack,
  input  logic [7:0]  local_nak,
  input  logic [39:0] local_credit,

  output logic [95:0] header
);

  localparam int QUADS = 8;
  localparam int SLICE_BITS = 11;

  logic [2:0]  slot0_class;
  logic [2:0]  slot1_class;
  logic [2:0]  slot2_class;
  logic [1:0]  data_owner;
  logic [2:0]  c_slot;
  logic [2:0]  d_slot;
  logic [2:0]  owner_slot;

  logic [87:0] word;
  logic [87:0] last_word;
  logic [95:0] header_next;
  logic        header_clk;

  // Slot descriptors of the packed flit
  assign c_slot = {slot2_select[0], slot1_select[1], slot0_select[2]};
  assign d_slot = {slot2_select[1], slot1_select[2], 1'b0};
  assign owner_slot = {3{|data_select}} & (data_select[0] ? c_slot : d_slot);

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      slot0_class <= '0;
      slot1_class <= '0;
      slot2_class <= '0;
      data_owner <= '0;
    end else if (pack) begin
      slot0_class <= slot_code(slot0_select, 2'd1);
      slot1_class <= slot_code(slot1_select, 2'd2);
      slot2_class <= slot_code(slot2_select, 2'd3);
      data_owner <= {owner_slot[2] || owner_slot[1], owner_slot[2] || owner_slot[0]};
    end
  end

  // Word H of the header last built, read back from its slices
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_last
    assign last_word[SLICE_BITS*quad +: SLICE_BITS] = header[12*quad+1 +: SLICE_BITS];
  end

  // Header word H
  always_comb begin
    word = '0;
    word[9:0] = seq;
    word[19:10] = hold ? last_word[19:10] : local_ack;
    word[27:20] = hold ? last_word[27:20] : local_nak;
    word[35:28] = echo;
    word[75:36] = hold ? last_word[75:36] : local_credit;
    if (payload) begin
      word[78:76] = slot0_class;
      word[81:79] = slot1_class;
      word[84:82] = slot2_class;
      word[86:85] = data_owner;
    end
  end

  // Each quad's slice carries the flit type in bit 0 and 11 bits of H above it
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_slice
    assign header_next[12*quad] = payload;
    assign header_next[12*quad+1 +: SLICE_BITS] = word[SLICE_BITS*quad +: SLICE_BITS];
  end

  fsb_icg u_header_icg (
    .clk         (link_clk),
    .enable      (header_load || !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= header_next;
  end

`ifndef SYNTHESIS
  // Checks wait for a first reset, since a gate-level run starts from a random state
  bit reset_seen = 1'b0;

  always @(posedge link_clk) begin
    if (!link_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // At most one message of each class in a flit
  slot_classes_apart: assert property (@(posedge link_clk) disable iff (!link_reset_n || !reset_seen)
    (slot0_class == 3'd0 || (slot0_class != slot1_class && slot0_class != slot2_class))
    && (slot1_class == 3'd0 || slot1_class != slot2_class));
`endif

  // Code of a one-hot select: base for its lowest bit, 0 when empty
  function automatic logic [2:0] slot_code(logic [2:0] select, logic [1:0] base);
    logic [2:0] code;
    code = '0;
    for (int position = 0; position < 3; position++) begin
      if (select[position]) begin
        code = 3'(base) + 3'(position);
      end
    end
    return code;
  endfunction

endmodule
