// Slot arbiter.
// The data slot goes first, round robin between C and D messages with data and
// credit, and the winner also takes a command slot. The remaining command
// slots go round robin over the other classes with credit. The chosen messages
// fill the slots in class order, each slot's mux holding three neighbouring
// classes, and the decision is registered here at the centre before it fans
// out to the eight columns.

module fsb_tx_arbiter (
  input  logic       link_clk,
  input  logic       link_reset_n,

  input  logic       allow,
  input  logic [4:0] full,
  input  logic       c_data_held,
  input  logic       d_data_held,
  input  logic [4:0] credit_ok,

  output logic [4:0] take,

  output logic       pack,
  output logic       partial_load,
  output logic [2:0] slot0_select,
  output logic [2:0] slot1_select,
  output logic [2:0] slot2_select,
  output logic [1:0] data_select
);

  localparam int CLASSES = 5;
  localparam int C = 2;
  localparam int D = 3;

  logic [4:0] eligible;
  logic       c_wants_data;
  logic       d_wants_data;
  logic       data_to_d;
  logic [4:0] data_grant;
  logic [4:0] command_candidates;
  logic [1:0] command_limit;
  logic [4:0] command_grant;
  logic [2:0] order [CLASSES];
  logic [2:0] command_rank;
  logic [2:0] last_order;
  logic [2:0] last_granted;
  logic [4:0] chosen;
  logic       commit;

  logic       d_turn;
  logic [2:0] pointer;
  logic [2:0] pointer_next;

  // Data slot
  assign eligible = full & credit_ok;
  assign c_wants_data = eligible[C] && c_data_held;
  assign d_wants_data = eligible[D] && d_data_held;
  assign data_to_d = d_wants_data && (!c_wants_data || d_turn);
  assign data_grant = {1'b0, data_to_d, c_wants_data && !data_to_d, 2'b00};

  // Command slots; a C or D message with data never goes without the data slot
  assign command_candidates = eligible & ~{1'b0, d_data_held, c_data_held, 2'b00};
  assign command_limit = |data_grant ? 2'd2 : 2'd3;

  // Round-robin order: each class's distance from the pointer, and its rank
  // among the candidates in that order
  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      order[class_index] = (3'(class_index) >= pointer) ? 3'(class_index) - pointer : 3'(class_index) + 3'(CLASSES) - pointer;
    end
    command_grant = '0;
    last_granted = pointer;
    last_order = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      command_rank = '0;
      for (int other = 0; other < CLASSES; other++) begin
        if (command_candidates[other] && order[other] < order[class_index]) begin
          command_rank = command_rank + 3'd1;
        end
      end
      if (command_candidates[class_index] && command_rank < {1'b0, command_limit}) begin
        command_grant[class_index] = 1'b1;
        if (order[class_index] >= last_order) begin
          last_order = order[class_index];
          last_granted = 3'(class_index);
        end
      end
    end
  end

  assign pointer_next = (last_granted == 3'(CLASSES - 1)) ? 3'd0 : last_granted + 3'd1;
  assign chosen = data_grant | command_grant;
  assign commit = allow && |chosen;
  assign take = {5{commit}} & chosen;

  // Round-robin state
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      d_turn <= 1'b0;
      pointer <= '0;
    end else if (commit) begin
      if (|data_grant) begin
        d_turn <= !data_to_d;
      end
      if (|command_grant) begin
        pointer <= pointer_next;
      end
    end
  end

  // Decision register, then the strobe for the columns' CRC partials a cycle
  // later
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      pack <= 1'b0;
      partial_load <= 1'b0;
      slot0_select <= '0;
      slot1_select <= '0;
      slot2_select <= '0;
      data_select <= '0;
    end else begin
      pack <= commit;
      partial_load <= pack;
      slot0_select <= slot_select(take, 0);
      slot1_select <= slot_select(take, 1);
      slot2_select <= slot_select(take, 2);
      data_select <= {2{commit}} & data_grant[D:C];
    end
  end

`ifndef SYNTHESIS
  // Checks wait for a first reset, since a gate-level run starts from a random state
  bit reset_seen = 1'b0;

  always @(posedge link_clk) begin
    if (!link_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Every chosen message gets a slot of its own, at most one of each class
  every_message_placed: assert property (@(posedge link_clk) disable iff (!link_reset_n || !reset_seen)
    $countones({slot_select(take, 2), slot_select(take, 1), slot_select(take, 0)}) == $countones(take));

  data_owner_placed: assert property (@(posedge link_clk) disable iff (!link_reset_n || !reset_seen)
    commit && |data_grant |-> |(data_grant & take));
`endif

  // One-hot select of a slot over classes slot to slot+2. The chosen classes
  // keep their order, and one whose rank is below its class number less 2
  // moves up to that slot, since slot s holds only classes s to s+2.
  function automatic logic [2:0] slot_select(logic [4:0] classes, int slot);
    logic [2:0] select;
    int rank;
    int position;
    select = '0;
    rank = 0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (classes[class_index]) begin
        position = (rank > class_index - 2) ? rank : class_index - 2;
        if (position == slot) begin
          select[class_index - slot] = 1'b1;
        end
        rank++;
      end
    end
    return select;
  endfunction

endmodule
