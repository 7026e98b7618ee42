// Deskew window, word select and bit select of one lane
//
// Each word from the elastic FIFO is written in place into the slot named by
// the quad's write counter, so only one slot of the window is clocked a cycle.
// The word select reads the slot that lies the lane's word lag behind that
// counter, and the bit select takes 16 bits at the lane's bit offset from that
// word and the one selected before it. The lag and the bit offsets change only
// in training, so they sit on the training clock. A slot is written only when
// the word or the slot is non-zero, and a lane that has carried only zeros for
// long enough also stops its select registers until the next non-zero word.
module fsb_lane_deskew #(
  parameter  int DESKEW_WORDS = 12,
  localparam int INDEX_BITS = $clog2(DESKEW_WORDS)
) (
  input  logic                  link_clk,
  input  logic                  train_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [INDEX_BITS-1:0] write_slot,
  input  logic [15:0]           word_in,
  input  logic                  offset_clear,
  input  logic                  offset_load,
  input  logic [INDEX_BITS-1:0] offset_index,
  input  logic [3:0]            offset_bit,
  input  logic                  search_enable,
  output logic [INDEX_BITS-1:0] word_index,
  output logic                  marker_hit,
  output logic [3:0]            marker_position,
  output logic [15:0]           aligned,
  output logic [15:0]           aligned_next
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 16 / GROUPS;
  localparam int SPAN_BITS = GROUP_BITS + 15;
  localparam logic [INDEX_BITS-1:0] LAST_SLOT = INDEX_BITS'(DESKEW_WORDS - 1);
  localparam logic [INDEX_BITS-1:0] WORDS = INDEX_BITS'(DESKEW_WORDS);
  localparam logic [15:0] MARKER = 16'h7FFE;
  localparam int QUIET_WORDS = DESKEW_WORDS + 3;
  localparam int RUN_BITS = $clog2(QUIET_WORDS + 1);

  logic [15:0]           window [DESKEW_WORDS];
  logic [INDEX_BITS-1:0] next_slot;
  logic [INDEX_BITS-1:0] lag_loaded;
  logic [INDEX_BITS-1:0] lag;
  logic [INDEX_BITS-1:0] select_index;
  logic [3:0]            select_bit [GROUPS];
  logic [15:0]           current;
  logic [15:0]           previous;
  logic [30:0]           view;
  logic [30:0]           search_view;
  logic [15:0]           hit;
  logic                  word_zero;
  logic [RUN_BITS-1:0]   zero_run;
  logic                  quiet;
  logic                  lane_active;
  logic                  lane_clk;
  logic                  select_clk;

  // Quiet lane
  // A word taken at edge t is in its slot after t, reaches current at t+1 at
  // the earliest, previous at t+2 and aligned at t+2 through current and t+3
  // through previous. After DESKEW_WORDS + 3 zero words the slots, current,
  // previous and aligned therefore all hold zeros and would load zeros again,
  // so their clocks can stop. The first non-zero word opens its own slot write
  // in the cycle it arrives and clears quiet at the same edge, which opens the
  // select registers from edge t+1, the first that can load it.
  assign word_zero = word_in == '0;

  always_ff @(posedge lane_clk) begin
    if (!rst_n || !word_zero) begin
      zero_run <= '0;
    end else if (!quiet) begin
      zero_run <= zero_run + 1'b1;
    end
  end

  assign quiet = zero_run == RUN_BITS'(QUIET_WORDS);
  assign lane_active = !word_zero || !quiet;

  // A quiet lane also stops the clock of its slot gates
  fsb_icg u_lane_gate (
    .clk         (link_clk),
    .enable      (lane_active || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  fsb_icg u_select_gate (
    .clk         (lane_clk),
    .enable      (!quiet || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  // Window write

  for (genvar slot = 0; slot < DESKEW_WORDS; slot++) begin : g_slot
    logic        slot_clk;
    logic [15:0] word;

    fsb_icg u_gate (
      .clk         (lane_clk),
      .enable      ((write_slot == INDEX_BITS'(slot) && (!word_zero || word != '0)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= word_in;
    end

    assign window[slot] = word;
  end

  // Word lag
  // The read slot trails the write counter by a lag that changes only with the
  // offsets. A reset or a search restart sets it to one slot, so the newest word
  // is read, and an offset load to the distance from the counter's next value
  // to the loaded index.
  assign next_slot = write_slot == LAST_SLOT ? '0 : write_slot + 1'b1;
  assign lag_loaded = next_slot >= offset_index ? next_slot - offset_index : next_slot - offset_index + WORDS;

  always_ff @(posedge train_clk) begin
    if (!rst_n) begin
      lag <= INDEX_BITS'(1);
    end else if (offset_load) begin
      lag <= lag_loaded;
    end else if (offset_clear) begin
      lag <= INDEX_BITS'(1);
    end
  end

  assign select_index = write_slot >= lag ? write_slot - lag : write_slot - lag + WORDS;

  // Word and bit select per group

  assign view = {current[14:0], previous};

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_BITS-1:0] picked;
    logic [SPAN_BITS-1:0]  span;

    // The window need not have a power-of-two size, so the select covers its slots only
    always_comb begin
      picked = '0;
      for (int slot = 0; slot < DESKEW_WORDS; slot++) begin
        if (select_index == INDEX_BITS'(slot)) begin
          picked = window[slot][GROUP_BITS*group +: GROUP_BITS];
        end
      end
    end

    always_ff @(posedge select_clk) begin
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

    assign aligned_next[GROUP_BITS*group +: GROUP_BITS] = GROUP_BITS'(span >> select_bit[group]);

    always_ff @(posedge select_clk) begin
      aligned[GROUP_BITS*group +: GROUP_BITS] <= aligned_next[GROUP_BITS*group +: GROUP_BITS];
    end
  end

  always_ff @(posedge select_clk) begin
    previous <= current;
  end

  assign word_index = select_index;

  // Marker search at every bit position
  // The search only matters on training clock edges, so outside them it sees
  // zeros and its comparators stop toggling with the data.
  assign search_view = search_enable ? view : '0;

  for (genvar position = 0; position < 16; position++) begin : g_match
    assign hit[position] = search_view[position +: 16] == MARKER;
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
