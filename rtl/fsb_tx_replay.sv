// Sequence, acknowledge and replay control, and the plan of each flit.
// At every beat-1 edge we plan the flit that starts at the next edge: a
// replayed flit, an idle flit or the packed payload flit, which takes its
// sequence number only now. A NAK that advances our echo starts a replay
// after the flit already planned, from the oldest flit that its own header
// leaves unacknowledged; the packed flit and new commits wait until the
// replay is over. While the launch stops for training we commit nothing and
// take no NAK or acknowledge, but a running replay goes on to its end and the
// packed flit still follows it.

module fsb_tx_replay (
  input  logic       link_clk,
  input  logic       link_reset_n,

  input  logic       clear,
  input  logic       next_up,
  input  logic       beat1_edge,
  input  logic [9:0] peer_ack,
  input  logic [7:0] peer_nak,
  input  logic       pack,

  output logic       allow,
  output logic       keep_open,

  output logic       plan_idle,
  output logic       plan_payload,
  output logic       plan_replay,
  output logic [7:0] plan_index,
  output logic       plan_next_idle,
  output logic       plan_next_payload,
  output logic [9:0] header_seq,
  output logic [7:0] header_echo,
  output logic       pending,
  output logic       replay_started
);

  localparam logic [4:0] IDLE_EVERY = 5'd16;
  localparam logic [9:0] WINDOW = 10'd255;

  logic [9:0] next_seq;
  logic [9:0] oldest;
  logic [7:0] echo;
  logic       replay_active;
  logic [9:0] replay_seq;
  logic [4:0] since_idle;
  logic       waiting;
  logic       window_open;

  logic [9:0] outstanding;
  logic [9:0] ack_step;
  logic       ack_new;
  logic [7:0] nak_step;
  logic       nak_new;
  logic       replay_start;
  logic [9:0] replay_base;
  logic [9:0] replay_from;
  logic       replay_continues;
  logic       fresh_idle;

  logic       plan_next_replay;
  logic [7:0] plan_next_index;
  logic [9:0] next_seq_next;
  logic       replay_active_next;
  logic [9:0] replay_seq_next;
  logic [4:0] since_idle_next;
  logic       waiting_next;

  // Acknowledge: taken when it advances the oldest flit and stays within
  // what has been sent. Neither it nor a NAK is taken once the launch stops
  // for training, since the receiver may already have cleared its records.
  assign outstanding = next_seq - oldest;
  assign ack_step = peer_ack - oldest;
  assign ack_new = next_up && ack_step != 10'd0 && !ack_step[9] && ack_step <= outstanding;

  // NAK: a count that advances our echo starts or restarts a replay
  assign nak_step = peer_nak - echo;
  assign nak_new = next_up && nak_step != 8'd0 && !nak_step[7];

  // A replay starts from the oldest flit after this cycle's acknowledge, and
  // not at all when that acknowledge frees every stored flit
  assign replay_base = ack_new ? peer_ack : oldest;
  assign replay_start = nak_new && (ack_new ? peer_ack != next_seq : oldest != next_seq);

  // Flits acknowledged during a replay are skipped rather than resent
  assign replay_from = (ack_new && 10'(replay_seq - oldest) < ack_step) ? peer_ack : replay_seq;
  assign replay_continues = replay_active && replay_from != next_seq;
  assign fresh_idle = since_idle == IDLE_EVERY;

  // Plan for the next flit
  always_comb begin
    plan_next_idle = 1'b0;
    plan_next_payload = 1'b0;
    plan_next_replay = 1'b0;
    plan_next_index = next_seq[7:0];
    header_seq = next_seq;
    next_seq_next = next_seq;
    replay_active_next = replay_active;
    replay_seq_next = replay_from;
    since_idle_next = since_idle;
    waiting_next = waiting || pack;

    if (beat1_edge) begin
      if (replay_start) begin
        plan_next_replay = 1'b1;
        plan_next_index = replay_base[7:0];
        replay_active_next = 1'b1;
        replay_seq_next = replay_base + 10'd1;
        since_idle_next = 5'd1;
      end else if (replay_continues) begin
        if (fresh_idle) begin
          plan_next_idle = 1'b1;
          header_seq = replay_from;
          since_idle_next = '0;
        end else begin
          plan_next_replay = 1'b1;
          plan_next_index = replay_from[7:0];
          replay_seq_next = replay_from + 10'd1;
          since_idle_next = since_idle + 5'd1;
        end
      end else begin
        replay_active_next = 1'b0;
        if (waiting) begin
          plan_next_payload = 1'b1;
          next_seq_next = next_seq + 10'd1;
          waiting_next = 1'b0;
        end else begin
          plan_next_idle = 1'b1;
        end
      end
    end
  end

  assign header_echo = nak_new ? peer_nak : echo;

  // Flits still to send when stopping, read from registers alone: no
  // acknowledge is taken then, so the replay goes on from replay_seq
  assign pending = waiting || (replay_active && replay_seq != next_seq);
  assign keep_open = nak_new || replay_continues;

  // Commit a new flit only when it can follow the one planned now. The
  // window check is registered a cycle early to keep the subtraction off the
  // arbiter's path; a late acknowledge only makes it cautious.
  assign allow = beat1_edge
              && next_up
              && !replay_start
              && !replay_continues
              && window_open;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n || clear) begin
      next_seq <= '0;
      oldest <= '0;
      echo <= '0;
      replay_active <= 1'b0;
      replay_seq <= '0;
      since_idle <= '0;
      waiting <= 1'b0;
      window_open <= 1'b0;
      replay_started <= 1'b0;
    end else begin
      next_seq <= next_seq_next;
      if (ack_new) begin
        oldest <= peer_ack;
      end
      if (beat1_edge && nak_new) begin
        echo <= peer_nak;
      end
      replay_active <= replay_active_next;
      replay_seq <= replay_seq_next;
      since_idle <= since_idle_next;
      waiting <= waiting_next;
      window_open <= 10'(outstanding + 10'(waiting_next)) < WINDOW;
      replay_started <= beat1_edge && replay_start;
    end
  end

  // Plan registers, loaded at beat-1 edges and held through the flit
  always_ff @(posedge link_clk) begin
    if (!link_reset_n || clear) begin
      plan_idle <= 1'b0;
      plan_payload <= 1'b0;
      plan_replay <= 1'b0;
      plan_index <= '0;
    end else if (beat1_edge) begin
      plan_idle <= plan_next_idle;
      plan_payload <= plan_next_payload;
      plan_replay <= plan_next_replay;
      plan_index <= plan_next_index;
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

  // Never more than 255 flits unacknowledged, counting the packed one
  window_limit: assert property (@(posedge link_clk) disable iff (!link_reset_n || !reset_seen)
    10'(outstanding + 10'(waiting)) <= WINDOW);

  replay_within_window: assert property (@(posedge link_clk) disable iff (!link_reset_n || !reset_seen)
    replay_active |-> 10'(replay_seq - oldest) <= outstanding);

  plan_one_hot: assert property (@(posedge link_clk) disable iff (!link_reset_n || !reset_seen)
    $onehot0({plan_idle, plan_payload, plan_replay}));
`endif

endmodule
