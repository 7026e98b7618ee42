// Lane training control of the quad
//
// While train_search or train_hunt is high the training clock runs and every
// lane looks for the marker at all sixteen bit positions. A search restart
// first moves every lane to word offset zero and waits for the selects to
// settle. At train_align the lanes take the offsets recorded at detection, and
// once the aligned words have settled the quad reports marker, ready status
// and end marker seen on all four lanes in the same cycle. Apart from the
// request registers, everything here runs on the quad's training branch.
module fsb_quad_train (
  input  logic        link_clk,
  input  logic        branch_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        train_search,
  input  logic        train_hunt,
  input  logic        train_align,
  input  logic [3:0]  lane_found,
  input  logic [63:0] aligned,
  output logic        branch_enable,
  output logic        search_enable,
  output logic        train_clk,
  output logic        search,
  output logic        search_start,
  output logic        start,
  output logic        detect,
  output logic        offset_load,
  output logic        end_seen,
  output logic        train_found,
  output logic        train_mark,
  output logic        train_ready,
  output logic        train_end
);

  localparam logic [15:0] MARKER = 16'h7FFE;
  localparam logic [15:0] END_MARKER = 16'h3FFE;
  localparam logic [15:0] READY = 16'h5555;

  // Cycles from an offset change until the aligned words reflect it
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  logic        hunt;
  logic        align;
  logic        search_before;
  logic        hunt_before;
  logic        active;
  logic [1:0]  settle;
  logic        offsets_set;
  logic        reporting;
  logic        marker_before;
  logic [3:0]  lane_marker;
  logic [3:0]  lane_end;
  logic [3:0]  lane_ready;
  logic        all_marker;
  logic        all_end;
  logic        all_ready;
  logic [63:0] pattern;

  // Input registers

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      search <= 1'b0;
      hunt <= 1'b0;
      align <= 1'b0;
    end else begin
      search <= train_search;
      hunt <= train_hunt;
      align <= train_align;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      search_before <= 1'b0;
      hunt_before <= 1'b0;
    end else begin
      search_before <= search;
      hunt_before <= hunt;
    end
  end

  assign active = search || hunt;

  // The branch stays open for one cycle after training, so that the delayed
  // requests and the status outputs return to zero.
  assign branch_enable = active || search_before || hunt_before;
  assign search_start = search && !search_before;
  assign start = search_start || (hunt && !hunt_before);
  assign offset_load = align && search;

  // Training clock

  assign search_enable = active || !rst_n;

  fsb_icg u_gate (
    .clk         (branch_clk),
    .enable      (search_enable),
    .test_enable (test_mode),
    .gated_clk   (train_clk)
  );

  always_ff @(posedge train_clk) begin
    if (!rst_n) begin
      settle <= '0;
      offsets_set <= 1'b0;
    end else if (start) begin
      settle <= SETTLE_CYCLES;
      offsets_set <= 1'b0;
    end else if (offset_load) begin
      settle <= SETTLE_CYCLES;
      offsets_set <= 1'b1;
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  assign detect = settle == '0 && !offsets_set;
  assign reporting = settle == '0 && offsets_set && !start;

  // Aligned pattern on all four lanes
  // Every user of the comparisons is clocked by the training clock or masked
  // by active, so they see zeros outside training and stop toggling.
  assign pattern = search_enable ? aligned : '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_marker[lane] = pattern[16*lane +: 16] == MARKER;
    assign lane_end[lane] = pattern[16*lane +: 16] == END_MARKER;
    assign lane_ready[lane] = pattern[16*lane +: 16] == READY;
  end

  assign all_marker = &lane_marker;
  assign all_end = &lane_end;
  assign all_ready = &lane_ready;

  always_ff @(posedge train_clk) begin
    marker_before <= all_marker || all_end;
  end

  assign end_seen = search && reporting && all_end;

  // Outputs

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      train_found <= 1'b0;
      train_mark <= 1'b0;
      train_ready <= 1'b0;
      train_end <= 1'b0;
    end else begin
      train_found <= active && !start && &lane_found;
      train_mark <= active && reporting && all_marker;
      train_ready <= active && reporting && marker_before && all_ready;
      train_end <= active && reporting && all_end;
    end
  end

endmodule
