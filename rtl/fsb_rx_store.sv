// Dispatch of accepted messages, class queues and the stored-path reads.
// A message cuts through when its class has nothing left in the queue and a
// free egress entry; otherwise it joins its class queue. The stored path
// reads one entry a cycle, the oldest eligible queue head first, and delivers
// every eligible class whose head lies in that entry.
module fsb_rx_store #(
  parameter int EGRESS_DEPTH = 6
) (
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        hand_out,
  input  logic [6:0]  write_index,
  input  logic        check_valid,
  input  logic        accept,
  input  logic [4:0]  check_present,
  input  logic [9:0]  check_slot,
  input  logic [1:0]  check_has_data,
  input  logic [4:0]  available,
  input  logic [4:0]  available_both,
  input  logic [5*EGRESS_DEPTH-1:0] read_position,
  input  logic [5*EGRESS_DEPTH-1:0] cut_position,
  output logic [4:0]  read_reserve,
  output logic [4:0]  cut_reserve,
  output logic        read,
  output logic [6:0]  read_index,
  output logic        verdict_free,
  output logic [6:0]  verdict_index,
  output logic        read_free,
  output logic [6:0]  read_free_index,
  output logic [4:0]  egress_write,
  output logic [4:0]  egress_stored,
  output logic [14:0] egress_slot,
  output logic [5*EGRESS_DEPTH-1:0] egress_position,
  output logic [1:0]  egress_has_data
);

  function automatic logic [2:0] slot_onehot(input logic [1:0] number);
    return {number == 2'd2, number == 2'd1, number == 2'd0};
  endfunction

  function automatic logic older(input logic [7:0] tag, input logic [7:0] other_tag);
    logic [7:0] distance;
    distance = other_tag - tag;
    return (distance != '0) && !distance[7];
  endfunction

  // Registered state of the control group
  logic        flit_owned;
  logic [6:0]  flit_index;
  logic [4:0]  enqueue;
  logic [6:0]  enqueue_entry;
  logic [9:0]  enqueue_slot;
  logic [1:0]  enqueue_has_data;
  logic [7:0]  enqueue_tag;
  logic [1:0]  enqueue_count;
  logic [7:0]  next_tag;
  logic [4:0]  stage_deliver [3];
  logic        stage_valid [3];
  logic [6:0]  stage_entry [3];
  logic [9:0]  stage_slot [3];
  logic [1:0]  stage_has_data [3];
  logic [5*EGRESS_DEPTH-1:0] stage_position [3];
  logic [1:0]  stage_count;
  logic        stage_last [3];
  logic [4:0]  older_than [5];
  logic [4:0]  same_entry [5];

  // Queues
  logic [7:0]  queue_count [5];
  logic [9:0]  queue_head [5];
  logic [7:0]  head_tag [5];
  logic [6:0]  second_entry [5];
  logic [7:0]  second_tag [5];
  logic [4:0]  stay_pushed;
  logic [4:0]  move_pushed;
  logic [34:0] lookahead_entry;
  logic [39:0] lookahead_tag;
  logic [4:0]  deliver;

  // Root gate over the class queues and the entry table, ahead of their own
  // row and pointer gates. A pop needs a queued message and a push or table
  // write follows a join or a read of the cycle before, so the enable comes
  // from a flag registered one cycle early and stays off the late decision.
  logic [4:0] queue_filled;
  logic [4:0] join_queue;
  logic       stored_active;
  logic       stored_clk;

  always_ff @(posedge link_clk) begin
    stored_active <= (|queue_filled) | (|join_queue) | (|enqueue);
  end

  fsb_icg u_stored_icg (
    .clk         (link_clk),
    .enable      (stored_active | clear | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (stored_clk)
  );

  for (genvar class_index = 0; class_index < 5; class_index++) begin : g_queue
    localparam bit HAS_DATA = (class_index == 2) || (class_index == 3);
    localparam int WIDTH = HAS_DATA ? 10 : 9;

    logic [WIDTH-1:0] push_element;
    logic [WIDTH-1:0] head;

    if (HAS_DATA) begin : g_data
      assign push_element = {enqueue_has_data[class_index - 2], enqueue_slot[2*class_index +: 2], enqueue_entry};
      assign queue_head[class_index] = head;
    end else begin : g_command
      assign push_element = {enqueue_slot[2*class_index +: 2], enqueue_entry};
      assign queue_head[class_index] = {1'b0, head};
    end

    fsb_rx_class_queue #(
      .WIDTH (WIDTH)
    ) u_queue (
      .link_clk        (stored_clk),
      .link_reset_n    (link_reset_n),
      .test_mode       (test_mode),
      .clear           (clear),
      .push            (enqueue[class_index]),
      .push_element    (push_element),
      .push_tag        (enqueue_tag),
      .pop             (deliver[class_index]),
      .lookahead_entry (lookahead_entry[7*class_index +: 7]),
      .lookahead_tag   (lookahead_tag[8*class_index +: 8]),
      .count           (queue_count[class_index]),
      .head            (head),
      .head_tag        (head_tag[class_index]),
      .second_entry    (second_entry[class_index]),
      .second_tag      (second_tag[class_index]),
      .stay_pushed     (stay_pushed[class_index]),
      .move_pushed     (move_pushed[class_index])
    );

  end

  // Per entry tags and remaining counts
  fsb_rx_entry_table u_entry_table (
    .link_clk         (stored_clk),
    .link_reset_n     (link_reset_n),
    .test_mode        (test_mode),
    .init             (|enqueue),
    .init_index       (enqueue_entry),
    .init_tag         (enqueue_tag),
    .init_count       (enqueue_count),
    .update           (stage_valid[0]),
    .update_index     (stage_entry[0]),
    .update_delivered (stage_count),
    .update_last      (stage_last[0]),
    .lookup_entry     (lookahead_entry),
    .lookup_tag       (lookahead_tag)
  );

  // Read decision: relations among the heads are registered, so only the
  // choice itself is left in this cycle.
  logic [4:0] eligible;
  logic [4:0] beaten;
  logic [4:0] unbeaten;
  logic [4:0] choice;
  logic [4:0] pick;
  logic [6:0] pick_entry;
  logic [1:0] deliver_count;

  for (genvar class_index = 0; class_index < 5; class_index++) begin : g_eligible
    assign eligible[class_index] = (queue_count[class_index] != 8'd0) & available[class_index];
    assign beaten[class_index] = |(eligible & older_than[class_index]);
  end

  assign unbeaten = eligible & ~beaten;
  // Tags that wrapped can make the relation cyclic; then take any eligible head.
  assign choice = (|unbeaten) ? unbeaten : eligible;
  assign pick = choice & ~(choice - 5'd1);

  always_comb begin
    pick_entry = '0;
    deliver_count = '0;
    for (int class_index = 0; class_index < 5; class_index++) begin
      pick_entry = pick_entry | (queue_head[class_index][6:0] & {7{pick[class_index]}});
      deliver[class_index] = eligible[class_index] & |(pick & same_entry[class_index]);
      deliver_count = deliver_count + 2'(deliver[class_index]);
    end
  end

  // Dispatch of the flit checked in cycle 5. Egress entries are handed out
  // in message order, so a message may cut through as soon as every older
  // one of its class has its entry, even while their reads are on the way.
  // A class whose stored write falls in the same cycle waits, because each
  // buffer takes one write a cycle.
  logic [4:0] queued_after;
  logic [4:0] cut;
  logic [1:0] join_count;

  always_comb begin
    join_count = '0;
    for (int class_index = 0; class_index < 5; class_index++) begin
      queued_after[class_index] = ((queue_count[class_index] > 8'(deliver[class_index])) | enqueue[class_index]);
      cut[class_index] = accept & check_present[class_index] & !queued_after[class_index]
        & !stage_deliver[2][class_index]
        & (deliver[class_index] ? available_both[class_index] : available[class_index]);
      join_queue[class_index] = accept & check_present[class_index] & !cut[class_index];
      join_count = join_count + 2'(join_queue[class_index]);
    end
  end

  assign read_reserve = deliver;
  assign cut_reserve = cut;

  // Relations of next cycle's heads, worked out for both outcomes of each
  // class's pop and picked by the pops at the end. A head that is pushed now
  // is younger than every head already queued and lies in another entry, so
  // only queued heads need comparing. Row x of older_than holds the classes
  // whose head is older than x's.
  logic [4:0] older_next [5];
  logic [4:0] same_next [5];

  always_comb begin
    for (int x = 0; x < 5; x++) begin
      for (int y = 0; y < 5; y++) begin
        logic [3:0] older_case;
        logic [3:0] same_case;
        logic [3:0] pushed_x;
        logic [3:0] pushed_y;
        pushed_x = {move_pushed[x], stay_pushed[x], move_pushed[x], stay_pushed[x]};
        pushed_y = {move_pushed[y], move_pushed[y], stay_pushed[y], stay_pushed[y]};
        older_case[0] = older(head_tag[y], head_tag[x]);
        older_case[1] = older(head_tag[y], second_tag[x]);
        older_case[2] = older(second_tag[y], head_tag[x]);
        older_case[3] = older(second_tag[y], second_tag[x]);
        same_case[0] = queue_head[x][6:0] == queue_head[y][6:0];
        same_case[1] = second_entry[x] == queue_head[y][6:0];
        same_case[2] = queue_head[x][6:0] == second_entry[y];
        same_case[3] = second_entry[x] == second_entry[y];
        older_case = (older_case & ~pushed_x & ~pushed_y) | (pushed_x & ~pushed_y);
        same_case = (same_case & ~pushed_x & ~pushed_y) | (pushed_x & pushed_y);
        older_next[x][y] = (x != y) && older_case[{deliver[y], deliver[x]}];
        same_next[x][y] = (x == y) || same_case[{deliver[y], deliver[x]}];
      end
    end
  end

  // Control group, clocked while anything is queued, read or dispatched
  logic busy;
  logic control_clk;

  for (genvar class_index = 0; class_index < 5; class_index++) begin : g_filled
    assign queue_filled[class_index] = queue_count[class_index] != 8'd0;
  end

  assign busy = (|queue_filled) | (|enqueue) | stage_valid[0] | stage_valid[1] | stage_valid[2] | (|egress_write) | read_free | flit_owned | verdict_free;

  fsb_icg u_control_icg (
    .clk         (link_clk),
    .enable      (busy | hand_out | check_valid | clear | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!link_reset_n || clear) begin
      flit_owned <= 1'b0;
      enqueue <= '0;
      next_tag <= '0;
      read <= 1'b0;
      for (int stage = 0; stage < 3; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_deliver[stage] <= '0;
      end
      verdict_free <= 1'b0;
      read_free <= 1'b0;
      egress_write <= '0;
      egress_stored <= '0;
    end else begin
      flit_owned <= hand_out;
      enqueue <= join_queue;
      next_tag <= next_tag + 8'(|join_queue);
      read <= |eligible;
      stage_valid[0] <= |eligible;
      stage_deliver[0] <= deliver;
      for (int stage = 1; stage < 3; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_deliver[stage] <= stage_deliver[stage - 1];
      end
      verdict_free <= flit_owned & !(|join_queue);
      read_free <= stage_valid[2] & stage_last[2];
      egress_write <= cut | stage_deliver[2];
      egress_stored <= stage_deliver[2];
    end
  end

  // Unreset fields, qualified by the flags above
  always_ff @(posedge control_clk) begin
    flit_index <= write_index;
    enqueue_entry <= flit_index;
    enqueue_slot <= check_slot;
    enqueue_has_data <= check_has_data;
    enqueue_tag <= next_tag;
    enqueue_count <= join_count;
    read_index <= pick_entry;
    stage_entry[0] <= pick_entry;
    stage_count <= deliver_count;
    for (int class_index = 0; class_index < 5; class_index++) begin
      stage_slot[0][2*class_index +: 2] <= queue_head[class_index][8:7];
    end
    stage_has_data[0] <= {queue_head[3][9], queue_head[2][9]};
    stage_position[0] <= read_position;
    for (int stage = 1; stage < 3; stage++) begin
      stage_entry[stage] <= stage_entry[stage - 1];
      stage_slot[stage] <= stage_slot[stage - 1];
      stage_has_data[stage] <= stage_has_data[stage - 1];
      stage_position[stage] <= stage_position[stage - 1];
    end
    stage_last[1] <= stage_last[0];
    stage_last[2] <= stage_last[1];
    verdict_index <= flit_index;
    read_free_index <= stage_entry[2];
    for (int class_index = 0; class_index < 5; class_index++) begin
      egress_slot[3*class_index +: 3] <= slot_onehot(cut[class_index] ? check_slot[2*class_index +: 2] : stage_slot[2][2*class_index +: 2]);
    end
    for (int class_index = 0; class_index < 5; class_index++) begin
      egress_position[EGRESS_DEPTH*class_index +: EGRESS_DEPTH] <= cut[class_index]
        ? cut_position[EGRESS_DEPTH*class_index +: EGRESS_DEPTH]
        : stage_position[2][EGRESS_DEPTH*class_index +: EGRESS_DEPTH];
    end
    egress_has_data <= (cut[3:2] & check_has_data) | (stage_deliver[2][3:2] & stage_has_data[2]);
    for (int x = 0; x < 5; x++) begin
      older_than[x] <= older_next[x];
      same_entry[x] <= same_next[x];
    end
  end

`ifndef SYNTHESIS
  // Checks: per class, a message cuts through only when every older message
  // holds its egress entry, and never in the cycle of a stored write. They
  // wait for a first reset, since a gate-level run starts from a random state.
  bit         reset_seen = 1'b0;
  logic [7:0] dispatched [5];
  logic [7:0] reserved [5];

  always @(posedge link_clk) begin
    if (!link_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge link_clk) begin
    if (!link_reset_n || clear) begin
      for (int class_index = 0; class_index < 5; class_index++) begin
        dispatched[class_index] <= '0;
        reserved[class_index] <= '0;
      end
    end else begin
      for (int class_index = 0; class_index < 5; class_index++) begin
        dispatched[class_index] <= dispatched[class_index] + 8'(accept & check_present[class_index]);
        reserved[class_index] <= reserved[class_index] + 8'(deliver[class_index]) + 8'(cut[class_index]);
        if (reset_seen) begin
          assert (!cut[class_index] || reserved[class_index] + 8'(deliver[class_index]) == dispatched[class_index])
            else $error("class %0d: cut-through passes %0d older messages", class_index,
                        dispatched[class_index] - reserved[class_index] - 8'(deliver[class_index]));
          assert (!(cut[class_index] && stage_deliver[2][class_index]))
            else $error("class %0d: cut-through and stored write meet", class_index);
        end
      end
    end
  end
`endif

endmodule
