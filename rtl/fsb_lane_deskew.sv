// Deskew window, word select and bit select of one lane
//
// Each word from the elastic FIFO is written in place into the slot after the
// last one, so only one slot of the window is clocked a cycle. The word select
// reads the slot that lies the lane's word offset behind the newest word, and
// the bit select takes 16 bits at the lane's bit offset from that word and the
// one selected before it. Both selects are cut into four bit groups, each with
// its own copy of the offsets.
module fsb_lane_deskew #(
  parameter  int DESKEW_WORDS = 12,
  localparam int INDEX_BITS = $clog2(DESKEW_WORDS)
) (
  input  logic                  link_clk,
  input  logic                  train_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [15:0]           word_in,
  input  logic                  offset_clear,
  input  logic                  offset_load,
  input  logic [INDEX_BITS-1:0] offset_index,
  input  logic [3:0]            offset_bit,
  output logic [INDEX_BITS-1:0] word_index,
  output logic                  marker_hit,
  output logic [3:0]            marker_position,
  output logic [15:0]           aligned
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 16 / GROUPS;
  localparam int SPAN_BITS = GROUP_BITS + 15;
  localparam logic [INDEX_BITS-1:0] LAST_SLOT = INDEX_BITS'(DESKEW_WORDS - 1);
  localparam logic [15:0] MARKER = 16'h7FFE;

  logic [INDEX_BITS-1:0] write_slot;
  logic [15:0]           window [DESKEW_WORDS];
  logic [INDEX_BITS-1:0] select_index [GROUPS];
  logic [3:0]            select_bit [GROUPS];
  logic [15:0]           current;
  logic [15:0]           previous;
  logic [30:0]           view;
  logic [15:0]           hit;

  // Window write

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (write_slot == LAST_SLOT) begin
      write_slot <= '0;
    end else begin
      write_slot <= write_slot + 1'b1;
    end
  end

  for (genvar slot = 0; slot < DESKEW_WORDS; slot++) begin : g_slot
    logic        slot_clk;
    logic [15:0] word;

    fsb_icg u_gate (
      .clk         (link_clk),
      .enable      (write_slot == INDEX_BITS'(slot) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= word_in;
    end

    assign window[slot] = word;
  end

  // Word and bit select per group

  assign view = {current[14:0], previous};

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_BITS-1:0] picked;
    logic [SPAN_BITS-1:0]  span;

    always_ff @(posedge link_clk) begin
      if (!rst_n) begin
        select_index[group] <= LAST_SLOT;
      end else if (offset_load) begin
        select_index[group] <= offset_index;
      end else if (offset_clear) begin
        select_index[group] <= write_slot;
      end else if (select_index[group] == LAST_SLOT) begin
        select_index[group] <= '0;
      end else begin
        select_index[group] <= select_index[group] + 1'b1;
      end
    end

    // The window need not have a power-of-two size, so the select covers its slots only
    always_comb begin
      picked = '0;
      for (int slot = 0; slot < DESKEW_WORDS; slot++) begin
        if (select_index[group] == INDEX_BITS'(slot)) begin
          picked = window[slot][GROUP_BITS*group +: GROUP_BITS];
        end
      end
    end

    always_ff @(posedge link_clk) begin
      current[GROUP_BITS*group +: GROUP_BITS] <= picked;
    end

    always_ff @(posedge train_clk) begin
      if (!rst_n) begin
        select_bit[group] <= '0;
      end else if (offset_load) begin
        select_bit[group] <= offset_bit;
      end
    end

    assign span = view[GROUP_BITS*group +: SPAN_BITS];

    always_ff @(posedge link_clk) begin
      aligned[GROUP_BITS*group +: GROUP_BITS] <= GROUP_BITS'(span >> select_bit[group]);
    end
  end

  always_ff @(posedge link_clk) begin
    previous <= current;
  end

  assign word_index = select_index[0];

  // Marker search at every bit position

  for (genvar position = 0; position < 16; position++) begin : g_match
    assign hit[position] = view[position +: 16] == MARKER;
  end

  assign marker_hit = |hit;

  always_comb begin
    marker_position = '0;
    for (int position = 0; position < 16; position++) begin
      if (hit[position]) begin
        marker_position = marker_position | 4'(position);
      end
    end
  end

endmodule
