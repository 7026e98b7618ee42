// Launch sequencer.
// A free-running word counter gives the position of every word we load into
// the quad transmit registers, so training periods and flits share one phase:
// beat 0 always goes out at an even position. We send training periods until
// train_finish, then the rest of the period, one end period and flits, which
// follow the plan made at the beat-1 edge before each flit. On the way back
// to training we stop committing new flits but send the rest of a replay and
// the packed flit, each whole, and the training words resume after a beat 1.

module fsb_tx_launch (
  input  logic       link_clk,
  input  logic       link_reset_n,

  input  logic       train_send,
  input  logic       train_finish,
  input  logic [1:0] train_status,
  output logic       tx_up,
  output logic       next_up,

  // Plan of the next flit, made at beat-1 edges
  input  logic       plan_idle,
  input  logic       plan_payload,
  input  logic       plan_replay,
  input  logic [7:0] plan_index,
  input  logic       plan_next_idle,
  input  logic       plan_next_payload,
  input  logic       pending,

  output logic       beat1_edge,
  output logic       clear,
  output logic       header_load,
  output logic       crc_load,

  // Column strobes for the edge at the end of this cycle
  output logic       send_header,
  output logic       send_crc,
  output logic       send_beat0,
  output logic       send_beat1,

  output logic       quad_tx_valid,
  output logic       quad_tx_payload,
  output logic       quad_tx_beat,
  output logic       quad_tx_store,
  output logic       quad_tx_replay,
  output logic [7:0] quad_tx_index,
  output logic       quad_tx_train,
  output logic [4:0] quad_tx_train_position,
  output logic [1:0] quad_tx_train_status
);

  localparam logic [1:0] STATUS_END = 2'd2;

  typedef enum logic [1:0] {
    TRAIN,
    END_PERIOD,
    UP,
    STOP
  } mode_t;

  mode_t      mode;
  mode_t      mode_next;
  logic [4:0] word;
  logic       send_last;
  logic       leave;
  logic       stop;
  logic       drop;
  logic       flit;
  logic       next_flit;

  // Mode; a drop of train_finish, or a new rise of train_send, ends the flits.
  // STOP keeps that decision until a beat-1 edge with no flit pending, so that
  // a replay is not cut short and the packed flit, whose messages have
  // already left their ingress registers, still goes out.
  assign leave = !train_finish || (train_send && !send_last);
  assign stop = mode == STOP || (mode == UP && leave);
  assign drop = stop && beat1_edge && !pending;

  always_comb begin
    mode_next = mode;
    case (mode)
      TRAIN: begin
        if (train_finish && word == 5'd31) begin
          mode_next = END_PERIOD;
        end
      end
      // The end period always runs to its end with status ready, because the
      // peer may already count on the flits after it; only then do we leave.
      END_PERIOD: begin
        if (word == 5'd31) begin
          mode_next = leave ? TRAIN : UP;
        end
      end
      UP: begin
        if (leave) begin
          mode_next = drop ? TRAIN : STOP;
        end
      end
      default: begin
        if (drop) begin
          mode_next = TRAIN;
        end
      end
    endcase
  end

  assign flit = mode == UP || mode == STOP;
  assign next_flit = mode_next == UP || mode_next == STOP;

  // The same as mode_next == UP, but taken from registers alone, so that the
  // pending flag stays off the paths of commits, NAKs, acknowledges and credit
  // returns
  assign next_up = !leave && (mode == UP || (mode == END_PERIOD && word == 5'd31));
  assign beat1_edge = word[0];
  assign clear = !next_flit;
  assign header_load = beat1_edge && mode != TRAIN;
  assign crc_load = !beat1_edge && flit;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      mode <= TRAIN;
      word <= '0;
      send_last <= 1'b1;
      tx_up <= 1'b0;
    end else begin
      mode <= mode_next;
      word <= word + 5'd1;
      send_last <= train_send;
      tx_up <= mode == UP && !leave;
    end
  end

  // Quad transmit registers
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      quad_tx_valid <= 1'b0;
      quad_tx_payload <= 1'b0;
      quad_tx_beat <= 1'b0;
      quad_tx_store <= 1'b0;
      quad_tx_replay <= 1'b0;
      quad_tx_index <= '0;
      quad_tx_train <= 1'b0;
      quad_tx_train_position <= '0;
      quad_tx_train_status <= '0;
    end else begin
      quad_tx_valid <= flit && (plan_idle || plan_payload);
      quad_tx_payload <= flit && (plan_payload || plan_replay);
      quad_tx_beat <= word[0];
      quad_tx_store <= flit && plan_payload;
      quad_tx_replay <= flit && plan_replay;
      quad_tx_index <= plan_index;
      quad_tx_train <= !flit;
      quad_tx_train_position <= word;
      quad_tx_train_status <= (mode == END_PERIOD) ? STATUS_END : train_status;
    end
  end

  // Column strobes, a cycle ahead so that they cross the row from a register
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      send_header <= 1'b0;
      send_crc <= 1'b0;
      send_beat0 <= 1'b0;
      send_beat1 <= 1'b0;
    end else begin
      send_header <= next_flit && beat1_edge && (plan_next_idle || plan_next_payload);
      send_crc <= next_flit && !beat1_edge && (plan_idle || plan_payload);
      send_beat0 <= next_flit && beat1_edge && plan_next_payload;
      send_beat1 <= next_flit && !beat1_edge && plan_payload;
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

  // Store and replay share each quad's single-port macros
  store_replay_apart: assert property (@(posedge link_clk) disable iff (!link_reset_n || !reset_seen)
    !(quad_tx_store && quad_tx_replay));

  // A flit is never cut: its beat 1 follows its beat 0 with the same flags
  beat1_follows: assert property (@(posedge link_clk) disable iff (!link_reset_n || !reset_seen)
    (quad_tx_valid || quad_tx_payload) && !quad_tx_beat
    |=> $stable({quad_tx_valid, quad_tx_payload, quad_tx_store, quad_tx_replay}) && quad_tx_beat && !quad_tx_train);
`endif

endmodule
