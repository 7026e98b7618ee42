// Link training state machine.
// We search until every quad has found the marker, align the lanes, and take
// the alignment once the next marker shows on all eight quads in the same
// cycle. The end then reports ready, finishes once the peer is ready too, and
// is up when both its receiver and transmitter are. While up, the whole block
// sits behind one clock gate that opens only for a marker hunt after CRC
// failures or for a reason to drop back to training.

module fsb_train (
  input  logic       link_clk,
  input  logic       link_reset_n,
  input  logic       test_mode,

  input  logic [7:0] quad_train_found,
  input  logic [7:0] quad_train_mark,
  input  logic [7:0] quad_train_ready,
  input  logic [7:0] quad_train_end,
  output logic       train_search,
  output logic       train_hunt,
  output logic       train_align,

  output logic       train_send,
  output logic       train_finish,
  output logic [1:0] train_status,
  output logic       rx_enable,
  input  logic       tx_up,
  input  logic       hunt_request,
  input  logic       retrain_request,

  input  logic       link_enable,
  input  logic       retrain,
  output logic       rx_aligned,
  output logic       rx_up,
  output logic       link_up,
  output logic       retrain_count
);

  // Found and mark flags can be left over from the quads' previous search or
  // alignment for a few cycles after we change their controls, so we ignore
  // them for a short blank time.
  localparam logic [7:0] SEARCH_BLANK = 8'd4;
  localparam logic [7:0] SEARCH_LIMIT = 8'd128;
  localparam logic [7:0] CONFIRM_BLANK = 8'd6;
  localparam logic [7:0] CONFIRM_LIMIT = 8'd80;
  localparam logic [7:0] HUNT_BLANK = 8'd4;
  localparam logic [7:0] HUNT_CYCLES = 8'd80;
  localparam logic [7:0] HUNT_END = 8'd82;
  localparam logic [7:0] FINISH_LIMIT = 8'd255;

  localparam logic [1:0] STATUS_NOT_READY = 2'd0;
  localparam logic [1:0] STATUS_READY = 2'd1;

  typedef enum logic [1:0] {
    RESTART,
    SEARCH,
    CONFIRM,
    TRAINED
  } state_t;

  state_t state;
  state_t state_next;
  logic [7:0] timer;
  logic [7:0] timer_next;
  logic remote_ready;
  logic remote_ready_next;
  logic hunting;
  logic hunting_next;
  logic rx_up_next;
  logic finish_next;
  logic align_next;
  logic restart;

  logic [7:0] found;
  logic all_found_before;
  logic [7:0] mark;
  logic [7:0] ready;
  logic [7:0] end_marker;

  logic clock_enable;
  logic train_clk;

  // Clock gate
  assign clock_enable = !link_reset_n
                      | !link_up
                      | !tx_up
                      | hunting
                      | hunt_request
                      | retrain_request
                      | retrain
                      | !link_enable;

  fsb_icg u_train_icg (
    .clk         (link_clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (train_clk)
  );

  // Quad flags
  always_ff @(posedge train_clk) begin
    if (!link_reset_n) begin
      found <= '0;
      all_found_before <= 1'b0;
      mark <= '0;
      ready <= '0;
      end_marker <= '0;
    end else begin
      found <= quad_train_found;
      all_found_before <= &found;
      mark <= quad_train_mark;
      ready <= quad_train_ready;
      end_marker <= quad_train_end;
    end
  end

  // Next state
  always_comb begin
    state_next = state;
    timer_next = (timer == 8'hFF) ? timer : timer + 8'd1;
    remote_ready_next = remote_ready;
    hunting_next = hunting;
    rx_up_next = rx_up;
    finish_next = train_finish;
    align_next = 1'b0;
    restart = 1'b0;

    case (state)
      RESTART: begin
        state_next = SEARCH;
        timer_next = '0;
      end

      // The quads time their offsets from the rise of the last found flag,
      // so we align in exactly that cycle or not at all. A lane whose marker
      // ages out of its window drops its flag, and the search is restarted.
      SEARCH: begin
        if (timer >= SEARCH_BLANK && &found && !all_found_before) begin
          state_next = CONFIRM;
          timer_next = '0;
          align_next = 1'b1;
        end else if (timer == SEARCH_LIMIT) begin
          restart = 1'b1;
        end
      end

      CONFIRM: begin
        if (timer >= CONFIRM_BLANK) begin
          if (&mark) begin
            state_next = TRAINED;
            timer_next = '0;
          end else if (|mark || timer == CONFIRM_LIMIT) begin
            restart = 1'b1;
          end
        end
      end

      TRAINED: begin
        // Peer status, taken afresh in every period
        if (&ready) begin
          remote_ready_next = 1'b1;
        end else if (&mark) begin
          remote_ready_next = 1'b0;
        end

        // End period, or lost alignment
        if (!rx_up) begin
          if (&end_marker && link_enable) begin
            rx_up_next = 1'b1;
          end else if (|end_marker || (|mark && !(&mark))) begin
            restart = 1'b1;
          end
        end

        // The end marker also tells us the peer is ready, because it sends
        // its end period only after its own ready periods.
        if (!train_finish && link_enable && (remote_ready || &ready || &end_marker)) begin
          finish_next = 1'b1;
          timer_next = '0;
        end

        // A peer that reset after we saw it ready never sends its end period
        if (train_finish && !link_up && timer == FINISH_LIMIT) begin
          restart = 1'b1;
        end

        // Marker hunt
        if (link_up && !hunting && hunt_request) begin
          hunting_next = 1'b1;
          timer_next = '0;
        end
        if (hunting) begin
          if (timer >= HUNT_BLANK && &found) begin
            restart = 1'b1;
          end else if (timer == HUNT_END) begin
            hunting_next = 1'b0;
          end
        end

        // Reasons to retrain
        if (rx_up && retrain_request) begin
          restart = 1'b1;
        end
        if (!link_enable && (train_finish || rx_up)) begin
          restart = 1'b1;
        end
      end
    endcase

    if (retrain) begin
      restart = 1'b1;
    end

    if (restart) begin
      state_next = RESTART;
      timer_next = '0;
      remote_ready_next = 1'b0;
      hunting_next = 1'b0;
      rx_up_next = 1'b0;
      finish_next = 1'b0;
      align_next = 1'b0;
    end
  end

  // State and outputs
  always_ff @(posedge train_clk) begin
    if (!link_reset_n) begin
      state <= RESTART;
      timer <= '0;
      remote_ready <= 1'b0;
      hunting <= 1'b0;
      train_search <= 1'b0;
      train_hunt <= 1'b0;
      train_align <= 1'b0;
      train_send <= 1'b1;
      train_finish <= 1'b0;
      train_status <= STATUS_NOT_READY;
      rx_enable <= 1'b0;
      rx_aligned <= 1'b0;
      rx_up <= 1'b0;
      link_up <= 1'b0;
      retrain_count <= 1'b0;
    end else begin
      state <= state_next;
      timer <= timer_next;
      remote_ready <= remote_ready_next;
      hunting <= hunting_next;

      // Quad controls
      train_search <= (state_next == SEARCH) || (state_next == CONFIRM) || (state_next == TRAINED && !rx_up_next);
      train_hunt <= hunting_next && timer_next < HUNT_CYCLES;
      train_align <= align_next;

      // Transmitter and receiver
      train_send <= !(rx_up_next && tx_up);
      train_finish <= finish_next;
      train_status <= (state_next == TRAINED && link_enable) ? STATUS_READY : STATUS_NOT_READY;
      rx_enable <= rx_up_next;

      // Status
      rx_aligned <= state_next == TRAINED;
      rx_up <= rx_up_next;
      link_up <= rx_up_next && tx_up;
      retrain_count <= restart && link_up;
    end
  end

endmodule
