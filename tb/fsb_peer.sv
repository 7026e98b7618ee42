// Far end of the link at the PHY pins, a complete link end
package fsb_peer_pkg;
  import fsb_tb_pkg::*;

  localparam int RX_SEARCH = 0;
  localparam int RX_CONFIRM = 1;
  localparam int RX_ALIGNED = 2;
  localparam int RX_UP = 3;

  localparam int HISTORY_BITS = 512;
  localparam int PERIOD_BITS = 16 * TRAIN_PERIOD;

  localparam int TX_TRAIN = 0;
  localparam int TX_UP = 1;

  localparam int FIELD_DATA = 0;
  localparam int FIELD_COMMAND = 1;
  localparam int FIELD_HEADER = 2;
  localparam int FIELD_CRC = 3;
  // Every type copy set: an idle flit that the far end takes for a payload flit until its CRC verdict
  localparam int FIELD_TYPE = 4;

  typedef struct {
    message_t message;
    int unsigned last_word_cycle;
    int unsigned sent_cycle;
    int epoch;
    int seq;
    bit left_ingress;
    int session;
    int resets;
  } sent_t;

  typedef struct {
    message_t message;
    int unsigned cycle;
  } delivery_t;

  typedef struct {
    int unsigned cycle;
    header_t header;
    bit fresh;
  } header_record_t;

  // One of our headers that the far end takes its acknowledge from, and the cycle in which it does
  typedef struct {
    int unsigned ack;
    int unsigned accepted;
  } ack_sent_t;

  // Whole link cycles of channel between two sets of pins. Words in flight when the delay grows are
  // zero, as from a silent far end.
  class fsb_channel;
    logic [511:0] words[$];

    function logic [511:0] pass(logic [511:0] word, int cycles);
      words.push_back(word);
      while (words.size() > cycles + 1)
        void'(words.pop_front());
      if (words.size() <= cycles)
        return '0;
      return words.pop_front();
    endfunction
  endclass

  class fsb_peer;
    string name;
    int unsigned cycle;
    int errors;
    int messages_printed;
    bit verbose;

    // Knobs
    bit silent;
    logic [LANES-1:0] silent_train_lanes;
    int silent_position;
    bit hold_payload;
    bit idle_between;
    bit shuffle_slots;
    int max_messages;
    bit sink_ready[CLASSES];
    int pool[CLASSES];
    bit allow_far_retrain;
    bit hold_not_ready;
    bit hold_end;
    int stray_ready_position;
    logic [LANES-1:0] decoy_lanes;
    int decoy_position;
    logic [15:0] decoy_word;
    bit hide_ready;
    bit expect_far_not_ready;
    int skew[LANES];
    int capture_offset[QUADS];
    // Channel delay in link cycles from our pins to the far end's, and back
    int delay_to_far;
    int delay_from_far;
    fsb_channel to_far;
    fsb_channel from_far;
    // Our headers carry 0 as acknowledge, NAK count and credit returns until our receiver is up
    bit zero_counters_until_up;

    // Faults on our own flits (into the far receiver) and on the far end's flits
    int tx_fault_payload;
    int tx_fault_idle;
    int tx_fault_seq;
    int tx_fault_seq_count;
    int tx_fault_seq_sends;
    int tx_fault_seq_chain;
    int tx_fault_replay_first;
    int tx_fault_any;
    int tx_fault_field;
    int rx_fault_payload;
    int rx_fault_idle;
    int rx_fault_field;
    int rx_fault_replay_first;
    bit far_replay_started;
    bit measure_fresh_gap;
    int fresh_gap_max;
    int unsigned fresh_gap_end;
    int unsigned last_fresh_cycle;
    int tx_faults_sent;
    int rx_faults;
    int stale_lag_max;
    int stale_lag_hits;

    // Statistics
    bit count_slots;
    int flits_sent;
    int slots_sent;
    int flits_received;
    int slots_received;
    int replay_latency_max;
    int replay_latency_count;
    int epoch;
    int retrains;
    int crc_errors;
    int naks_issued;
    int replays_started;
    int far_replays;
    int hunts;
    int unsigned tx_up_cycle;
    int unsigned rx_up_cycle;

    // Fabric side
    fsb_fifo #(message_t) ingress[CLASSES];
    fsb_fifo #(sent_t) sent[CLASSES];
    fsb_fifo #(delivery_t) delivered[CLASSES];
    fsb_fifo #(message_t) pending[CLASSES];
    header_record_t far_headers[$];
    int delivered_since_up[CLASSES];

    // Transmitter
    int tx_state;
    int train_position;
    bit sending_end;
    flit_t stripe[REPLAY_DEPTH];
    int unsigned next_seq;
    int unsigned oldest;
    int unsigned echo;
    int unsigned far_nak_record;
    int unsigned far_ack_record;
    int unsigned credit_record[CLASSES];
    int unsigned credit_used[CLASSES];
    bit replaying;
    bit replay_restart;
    bit replay_first_pending;
    int unsigned replay_seq;
    int replay_since_idle;
    int data_turn;
    int slot_turn;
    flit_t current_flit;
    int beat;
    bit last_was_payload;
    bit first_flit;
    int unsigned last_nak_sent;
    int unsigned nak_flit_last_cycle;
    bit nak_flit_pending;
    int unsigned restart_window_start;
    int unsigned restart_window_end;
    logic [HISTORY_BITS-1:0] out_history[LANES];

    // Receiver training
    int rx_state;
    logic [HISTORY_BITS-1:0] lane_history[LANES];
    int unsigned words_in;
    int marker_position[LANES];
    logic [LANES-1:0] marker_found;
    int lane_delay[LANES];
    int next_position;
    int aligned_index;
    int period_position;
    bit seen_ready;
    bit far_ready_seen;
    bit end_seen;
    logic [511:0] beat0_word;
    int unsigned beat0_cycle;
    int rx_beat;
    bit hunting;
    int hunt_left;
    logic [LANES-1:0] hunt_found;

    // Receiver link state, and our copy of the far receiver fed with what we send
    receiver_t rx;
    receiver_t far_rx;
    int fails_in_row;
    int unsigned credit_return[CLASSES];

    // Checker of the far transmitter
    flit_t far_store[SEQ_MOD];
    int unsigned far_next_new;
    bit far_replaying;
    int unsigned far_replay_next;
    int far_replay_since_idle;
    int naks_since_up;
    bit first_far_flit;
    bit far_stored[SEQ_MOD];
    int far_bad_allowed;
    int far_extra_naks;
    bit far_resync;
    logic [15:0] far_status_last;
    int unsigned end_marker_cycle;

    // Our latest end marker, by the cycle in which its first bits reach the far pins
    int end_markers_sent;
    int unsigned end_marker_due;

    // Far end's link resets, from the bench
    bit far_reset_seen;
    int unsigned far_reset_fall;

    function new(string name);
      this.name = name;
      shuffle_slots = 1;
      max_messages = 3;
      tx_fault_seq = -1;
      tx_fault_field = -1;
      rx_fault_field = -1;
      silent_train_lanes = '0;
      decoy_lanes = '0;
      replay_latency_max = -1;
      for (int c = 0; c < CLASSES; c++) begin
        sink_ready[c] = 1;
        pool[c] = POOL_DEFAULT;
        ingress[c] = new;
        sent[c] = new;
        delivered[c] = new;
        pending[c] = new;
      end
      for (int l = 0; l < LANES; l++) begin
        out_history[l] = '0;
        lane_history[l] = '0;
      end
      to_far = new;
      from_far = new;
      delay_to_far = 0;
      delay_from_far = 0;
      self_check();
      enter_training("start");
      retrains = 0;
      epoch = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (messages_printed < 30)
        $display("ERROR %s cycle %0d: %s", name, cycle, text);
      messages_printed++;
    endfunction

    function void note(string text);
      if (verbose)
        $display("%s cycle %0d: %s", name, cycle, text);
    endfunction

    // The training pattern must fail the flit CRC at every beat alignment
    function void self_check();
      flit_t f;
      f = '0;
      if (crc_ok(f))
        fail("an all-zero flit passes the CRC");
      for (int status = 0; status < 3; status++)
        for (int next_status = 0; next_status < 3; next_status++)
          for (int p = 0; p < TRAIN_PERIOD; p++) begin
            logic [511:0] beat0;
            logic [511:0] beat1;
            logic [15:0] word1;
            word1 = p == TRAIN_PERIOD - 1 ? train_word(0, next_status) : train_word(p + 1, status);
            beat0 = {LANES{train_word(p, status)}};
            beat1 = {LANES{word1}};
            if (crc_ok(flit_from_beats(beat0, beat1)))
              fail($sformatf("training words at position %0d pass the flit CRC", p));
          end
    endfunction

    // One link cycle: take the far end's word of this cycle, give our pin word for the next
    function logic [511:0] step(logic [511:0] word_in, int unsigned now);
      logic [511:0] word;
      cycle = now;
      receive(from_far.pass(word_in, delay_from_far));
      release_kept_counters();
      deliver();
      word = transmit();
      return to_far.pass(lanes_out(word), delay_to_far);
    endfunction

    // Cycle in which the word now received left the far pins
    function int unsigned far_cycle();
      return cycle - delay_from_far;
    endfunction

    function bit up();
      return rx_state == RX_UP && tx_state == TX_UP;
    endfunction

    function int unsigned credits_available(int c);
      return (credit_record[c] - credit_used[c]) & 255;
    endfunction

    function int unsigned outstanding();
      return mod_distance(next_seq, oldest, 10);
    endfunction

    function int ingress_total();
      int total = 0;
      for (int c = 0; c < CLASSES; c++)
        total += ingress[c].size();
      return total;
    endfunction

    function int pending_total();
      int total = 0;
      for (int c = 0; c < CLASSES; c++)
        total += pending[c].size();
      return total;
    endfunction

    // Cycle in which the last word of a flit is at the far pins, latest lane
    function int unsigned last_word_cycle(int unsigned beat1_cycle);
      int unsigned latest = 0;
      for (int l = 0; l < LANES; l++) begin
        int unsigned at;
        at = beat1_cycle + delay_to_far + (15 + skew[l]) / 16 + capture_offset[l / 4];
        if (at > latest)
          latest = at;
      end
      return latest;
    endfunction

    // Cycle in which the first bits of a word reach the far pins, earliest lane
    function int unsigned first_word_cycle(int unsigned word_cycle);
      int unsigned earliest = '1;
      for (int l = 0; l < LANES; l++) begin
        int unsigned at;
        at = word_cycle + delay_to_far + skew[l] / 16 + capture_offset[l / 4];
        if (at < earliest)
          earliest = at;
      end
      return earliest;
    endfunction

    // Link state
    function void clear_rx_link();
      rx = '{default: 0};
      fails_in_row = 0;
      hunting = 0;
      for (int c = 0; c < CLASSES; c++) begin
        credit_return[c] = pool[c];
        pending[c].clear();
      end
    endfunction

    function void clear_tx_link();
      next_seq = 0;
      oldest = 0;
      echo = 0;
      far_nak_record = 0;
      far_ack_record = 0;
      replaying = 0;
      replay_restart = 0;
      replay_first_pending = 0;
      replay_since_idle = 0;
      beat = 0;
      last_was_payload = 0;
      first_flit = 1;
      last_nak_sent = 0;
      nak_flit_pending = 0;
      far_rx = '{default: 0};
      for (int c = 0; c < CLASSES; c++) begin
        credit_record[c] = 0;
        credit_used[c] = 0;
      end
    endfunction

    function void enter_training(string reason);
      if (tx_state == TX_UP || rx_state == RX_UP) begin
        retrains++;
        epoch++;
        note($sformatf("back to training: %s", reason));
      end
      rx_state = RX_SEARCH;
      tx_state = TX_TRAIN;
      train_position = 0;
      sending_end = 0;
      seen_ready = 0;
      end_seen = 0;
      marker_found = '0;
      clear_rx_link();
    endfunction

    function void request_retrain();
      enter_training("retrain requested");
    endfunction

    // Receiver, lane side
    function void receive(logic [511:0] word_in);
      for (int l = 0; l < LANES; l++)
        lane_history[l] = {word_in[16 * l +: 16], lane_history[l][HISTORY_BITS-1:16]};
      words_in++;

      if (hunting) begin
        search_markers(1);
        if (&hunt_found) begin
          hunts++;
          enter_training("markers found while up");
          return;
        end
        hunt_left--;
        if (hunt_left == 0)
          hunting = 0;
      end

      if (rx_state == RX_SEARCH) begin
        search_markers(0);
        if (&marker_found)
          set_alignment();
        return;
      end

      while (next_position + 16 <= int'(16 * words_in)) begin
        logic [511:0] aligned;
        for (int l = 0; l < LANES; l++) begin
          int index;
          index = next_position - lane_delay[l] - (int'(16 * words_in) - HISTORY_BITS);
          aligned[16 * l +: 16] = lane_history[l][index +: 16];
        end
        next_position += 16;
        take_aligned(aligned);
        if (rx_state == RX_SEARCH)
          return;
      end
    endfunction

    function void search_markers(bit hunt);
      for (int l = 0; l < LANES; l++) begin
        logic [31:0] window;
        window = lane_history[l][HISTORY_BITS-1 -: 32];
        for (int p = 0; p < 16; p++)
          if (window[p +: 16] == MARKER) begin
            if (hunt)
              hunt_found[l] = 1;
            else begin
              marker_found[l] = 1;
              marker_position[l] = int'(16 * words_in) - 32 + p;
            end
          end
      end
    endfunction

    // Line every lane up with the latest one; markers repeat every period
    function void set_alignment();
      int reference = -1;
      int aligned_at = 0;
      for (int r = 0; r < LANES && reference < 0; r++) begin
        bit fits = 1;
        for (int l = 0; l < LANES; l++)
          if (((marker_position[r] - marker_position[l]) & (PERIOD_BITS - 1)) >= PERIOD_BITS / 2)
            fits = 0;
        if (fits)
          reference = r;
      end
      if (reference < 0) begin
        marker_found = '0;
        return;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_delay[l] = (marker_position[reference] - marker_position[l]) & (PERIOD_BITS - 1);
        if (marker_position[l] + lane_delay[l] > aligned_at)
          aligned_at = marker_position[l] + lane_delay[l];
      end
      next_position = aligned_at;
      aligned_index = 0;
      period_position = 0;
      rx_state = RX_CONFIRM;
    endfunction

    function bit lanes_equal(logic [511:0] word, logic [15:0] value);
      return word == {LANES{value}};
    endfunction

    // Once our end period has started the far end may already be framing, so we retrain
    function void lost_alignment();
      if (tx_state == TX_UP || sending_end)
        enter_training("far end lost its period");
      else begin
        rx_state = RX_SEARCH;
        marker_found = '0;
        seen_ready = 0;
        end_seen = 0;
      end
    endfunction

    function void take_aligned(logic [511:0] aligned);
      if (rx_state == RX_UP) begin
        take_beat(aligned);
        return;
      end

      if (rx_state == RX_CONFIRM) begin
        if (aligned_index == TRAIN_PERIOD) begin
          if (lanes_equal(aligned, MARKER) || lanes_equal(aligned, END_MARKER)) begin
            rx_state = RX_ALIGNED;
            period_position = 0;
            end_seen = lanes_equal(aligned, END_MARKER);
            end_marker_cycle = far_cycle();
            far_status_last = STATUS_NOT_READY;
            note("receiver aligned");
          end else
            lost_alignment();
        end
        aligned_index++;
        return;
      end

      // Aligned: watch the far end's periods
      period_position = (period_position + 1) % TRAIN_PERIOD;
      if (period_position == 0) begin
        if (end_seen) begin
          rx_state = RX_UP;
          rx_up_cycle = cycle;
          rx_beat = 0;
          clear_rx_link();
          far_next_new = 0;
          far_replaying = 0;
          far_replays = 0;
          naks_since_up = 0;
          first_far_flit = 1;
          far_resync = 0;
          for (int i = 0; i < SEQ_MOD; i++)
            far_stored[i] = 0;
          for (int c = 0; c < CLASSES; c++)
            delivered_since_up[c] = 0;
          note("receiver up");
          take_beat(aligned);
          return;
        end
        if (lanes_equal(aligned, END_MARKER)) begin
          end_seen = 1;
          end_marker_cycle = far_cycle();
        end else if (!lanes_equal(aligned, MARKER))
          lost_alignment();
      end else if (period_position == 1) begin
        if (lanes_equal(aligned, STATUS_READY)) begin
          seen_ready = 1;
          if (expect_far_not_ready)
            fail("far end sends status ready while it is held not ready");
          far_status_last = STATUS_READY;
        end else if (lanes_equal(aligned, STATUS_NOT_READY)) begin
          if (end_seen && !end_cut_by_reset())
            fail("far end sends status not ready in its end period");
          if (far_status_last == STATUS_READY && !end_seen)
            note("far end status fell back to not ready");
          far_status_last = STATUS_NOT_READY;
        end else
          fail($sformatf("far end status word %h is not a status", aligned[15:0]));
      end else if (!lanes_equal(aligned, 16'h0000))
        fail($sformatf("far end filler word at position %0d is not zero", period_position));
    endfunction

    // End period cut by a link reset
    function bit end_cut_by_reset();
      return far_reset_seen && far_reset_fall + RESET_ASSERT_CYCLES >= end_marker_cycle && far_reset_fall <= far_cycle();
    endfunction

    // Receiver, flit side
    function void take_beat(logic [511:0] aligned);
      flit_t original;
      flit_t seen;
      if (rx_beat == 0) begin
        beat0_word = aligned;
        beat0_cycle = far_cycle();
        rx_beat = 1;
        return;
      end
      rx_beat = 0;
      original = flit_from_beats(beat0_word, aligned);
      far_replay_started = 0;
      judge_far_flit(original);
      check_far_flit(original);
      seen = original;
      if (far_replay_started && rx_fault_replay_first > 0) begin
        seen = corrupt(original, rx_fault_field);
        rx_fault_replay_first--;
        rx_faults++;
      end else if (type_copies(original.hdr) == 8'hFF && rx_fault_payload > 0) begin
        seen = corrupt(original, rx_fault_field);
        rx_fault_payload--;
        rx_faults++;
      end else if (type_copies(original.hdr) == 8'h00 && rx_fault_idle > 0) begin
        seen = corrupt(original, rx_fault_field);
        rx_fault_idle--;
        rx_faults++;
      end
      take_flit(seen);
    endfunction

    function void take_flit(flit_t f);
      header_t h;
      bit fresh;
      int events;
      h = header_unpack(f.hdr);
      fresh = !h.payload || h.echo == rx.nak_count;
      rx = receiver_step(rx, f, events);
      if (events & EVENT_NAK) begin
        naks_issued++;
        naks_since_up++;
        note($sformatf("NAK %0d, expecting %0d", rx.nak_count, rx.expected));
      end
      if (events & EVENT_CRC) begin
        crc_errors++;
        fails_in_row++;
        // A far end that stays silent past one search is searched for again after four more
        if (fails_in_row % HUNT_FAILS == 0 && !hunting) begin
          hunting = 1;
          hunt_left = HUNT_CYCLES;
          hunt_found = '0;
        end
      end else begin
        fails_in_row = 0;
        take_far_nak(h.nak);
        if (fresh) begin
          if (measure_fresh_gap && int'(cycle - last_fresh_cycle) > fresh_gap_max) begin
            fresh_gap_max = cycle - last_fresh_cycle;
            fresh_gap_end = cycle;
          end
          last_fresh_cycle = cycle;
          take_far_ack(h.ack);
          for (int c = 0; c < CLASSES; c++)
            if (tx_state == TX_UP && advances(h.credit[c], credit_record[c], 8))
              credit_record[c] = h.credit[c];
        end
        if (tx_state == TX_UP) begin
          header_record_t record;
          record.cycle = cycle;
          record.header = h;
          record.fresh = fresh;
          far_headers.push_back(record);
        end
        if (events & EVENT_ACCEPT)
          accept(f, h);
      end
      if (events & EVENT_RETRAIN)
        enter_training("eight NAKs in one discard state");
    endfunction

    function void accept(flit_t f, header_t h);
      for (int s = 0; s < 3; s++)
        if (h.slot[s] != 0 && h.slot[s] <= CLASSES) begin
          int c;
          message_t m;
          c = h.slot[s] - 1;
          m.cmd = f.cmd[s];
          m.has_data = h.owner == s + 1;
          m.data = m.has_data ? f.data : '0;
          pending[c].push(m);
          if (pending[c].size() > pool[c])
            fail($sformatf("far end sent class %s beyond its credits (%0d held, pool %0d)",
                           class_name(c), pending[c].size(), pool[c]));
        end
    endfunction

    function void deliver();
      if (rx_state != RX_UP)
        return;
      for (int c = 0; c < CLASSES; c++)
        if (sink_ready[c] && pending[c].size() > 0) begin
          delivery_t record;
          record.message = pending[c].pop();
          record.cycle = cycle;
          delivered[c].push(record);
          credit_return[c] = (credit_return[c] + 1) % 256;
          delivered_since_up[c]++;
        end
    endfunction

    function void take_far_nak(int unsigned value);
      if (tx_state == TX_UP && advances(value, far_nak_record, 8)) begin
        far_nak_record = value;
        echo = value;
        replay_restart = 1;
        replays_started++;
      end
    endfunction

    function void take_far_ack(int unsigned value);
      if (tx_state == TX_UP && advances(value, far_ack_record, 10)) begin
        if (mod_distance(next_seq, value, 10) > MAX_OUTSTANDING)
          fail($sformatf("far end acknowledges %0d, beyond the last flit sent (%0d)", value, next_seq));
        far_ack_record = value;
        oldest = value;
      end
    endfunction

    // Checks of every flit the far end transmits, before any fault of ours
    function void check_far_flit(flit_t f);
      header_t h;
      int messages;
      bit [CLASSES-1:0] classes_seen;
      bit built_fresh;
      if (!crc_ok(f)) begin
        if (far_bad_allowed > 0) begin
          far_bad_allowed--;
          far_resync = 1;
        end else if (!allow_far_retrain)
          fail("far flit fails its CRC");
        return;
      end
      h = header_unpack(f.hdr);
      if (type_copies(f.hdr) != 8'h00 && type_copies(f.hdr) != 8'hFF)
        fail($sformatf("type copies disagree: %b", type_copies(f.hdr)));
      if (h.reserved)
        fail("reserved header bit set");
      if (first_far_flit && h.payload)
        fail("first flit after training is payload");
      if (expect_zero_echo && rx_state == RX_UP && rx.nak_count == 0 && h.echo != 0) begin
        fail($sformatf("far end sends echo %0d before our first NAK after training", h.echo));
        expect_zero_echo = 0;
      end
      first_far_flit = 0;

      messages = 0;
      classes_seen = '0;
      if (!h.payload) begin
        if (f.data != '0 || f.cmd != '0)
          fail("idle flit carries nonzero data or command bits");
        if (h.slot != '0 || h.owner != 0)
          fail("idle flit has slot descriptors");
      end else begin
        for (int s = 0; s < 3; s++) begin
          if (h.slot[s] > CLASSES)
            fail($sformatf("slot %0d has class code %0d", s, h.slot[s]));
          else if (h.slot[s] != 0) begin
            if (classes_seen[h.slot[s] - 1])
              fail($sformatf("two messages of class %s in one flit", class_name(h.slot[s] - 1)));
            classes_seen[h.slot[s] - 1] = 1;
            messages++;
          end else if (f.cmd[s] != '0)
            fail($sformatf("empty slot %0d carries command bits", s));
        end
        if (messages == 0)
          fail("payload flit carries no message");
        if (h.owner != 0) begin
          int owner_class;
          owner_class = h.slot[h.owner - 1];
          if (owner_class != 3 && owner_class != 4)
            fail($sformatf("data slot owned by slot %0d of class code %0d", h.owner - 1, owner_class));
        end else if (f.data != '0)
          fail("data slot without owner carries nonzero bits");
      end

      if (count_slots) begin
        flits_received++;
        slots_received += messages + (h.owner != 0 ? 1 : 0);
      end

      // Until our own flits start, the far receiver's counters may be old or already cleared
      if (tx_state == TX_UP && mod_distance(far_rx.nak_count + far_extra_naks, h.nak, 8) > 127)
        fail($sformatf("far NAK count %0d is ahead of what our flits can cause (%0d)", h.nak, far_rx.nak_count));
      if (tx_state == TX_UP && !h.payload && mod_distance(far_rx.expected, h.ack, 10) > DUPLICATE_WINDOW)
        fail($sformatf("far acknowledge %0d is ahead of our flits (%0d)", h.ack, far_rx.expected));

      built_fresh = !h.payload || (!far_replaying && h.seq == far_next_new);
      if (built_fresh)
        if (mod_distance(rx.nak_count, h.echo, 8) > 127)
          fail($sformatf("far echo %0d is ahead of our NAK count %0d", h.echo, rx.nak_count));

      // After a far flit that was meant to fail, pick up its numbering again
      if (far_resync) begin
        far_resync = 0;
        nak_flit_pending = 0;
        if (mod_distance(h.seq, far_next_new, 10) <= 4) begin
          far_replaying = 0;
          far_next_new = h.seq;
        end else begin
          far_replaying = 1;
          far_replay_next = h.seq;
          far_replay_since_idle = 0;
        end
        if (h.payload)
          check_far_sequence(f, h);
        return;
      end

      if (h.payload)
        check_far_sequence(f, h);
      else
        check_far_idle(h);

      // A header built after our latest NAK with no replay seen: nothing may be missing
      if (nak_flit_pending && built_fresh && !far_replaying && h.echo == rx.nak_count) begin
        nak_flit_pending = 0;
        if (rx.expected != far_next_new)
          fail($sformatf("far end answers NAK %0d without replaying from flit %0d (next new %0d)", rx.nak_count,
                         rx.expected, far_next_new));
      end
    endfunction

    // Each replay answers at least one NAK of ours; several NAKs may share one
    function void count_far_replay();
      far_replays++;
      if (far_replays > naks_since_up)
        fail($sformatf("far end starts replay %0d after only %0d NAKs", far_replays, naks_since_up));
    endfunction

    function void store_or_compare(flit_t f, int unsigned seq);
      if (!far_stored[seq]) begin
        far_store[seq] = f;
        far_stored[seq] = 1;
      end else if (far_store[seq] != f)
        fail($sformatf("replayed flit %0d differs from its first send", seq));
    endfunction

    // A far replay may restart at a flit we cannot tell from the next one; the count then starts afresh
    function bit may_restart();
      return far_replaying && nak_flit_pending && beat0_cycle > restart_window_start
             && beat0_cycle <= restart_window_end;
    endfunction

    // A replay may pass over flits that we acknowledged after it started
    function bit far_skip(int unsigned seq);
      int unsigned ahead;
      ahead = mod_distance(seq, far_replay_next, 10);
      return far_replaying && ahead <= mod_distance(far_next_new, far_replay_next, 10)
             && ahead <= mod_distance(rx.expected, far_replay_next, 10);
    endfunction

    function void far_replay_advance(int unsigned next);
      far_replay_next = next;
      if (far_replay_next == far_next_new)
        far_replaying = 0;
    endfunction

    // The idle flit's number is the next flit, replayed or new
    function void check_far_idle(header_t h);
      int unsigned behind;
      if (far_replaying && far_skip(h.seq)) begin
        if (h.seq == far_replay_next && h.seq != far_next_new && far_replay_since_idle < IDLE_EVERY
            && !may_restart())
          fail($sformatf("idle flit in a replay after %0d replayed flits, not %0d", far_replay_since_idle,
                         IDLE_EVERY));
        far_replay_since_idle = 0;
        far_replay_advance(h.seq);
        return;
      end
      if (!far_replaying && h.seq == far_next_new)
        return;
      behind = mod_distance(far_next_new, h.seq, 10);
      if (behind >= 1 && behind <= MAX_OUTSTANDING && mod_distance(rx.expected, h.seq, 10) <= MAX_OUTSTANDING) begin
        count_far_replay();
        far_replaying = 1;
        far_replay_next = h.seq;
        far_replay_since_idle = 0;
        return;
      end
      fail($sformatf("idle flit carries number %0d, the next flit is %0d", h.seq,
                     far_replaying ? far_replay_next : far_next_new));
    endfunction

    function void check_far_sequence(flit_t f, header_t h);
      int unsigned behind;

      if (far_replaying && h.seq == far_next_new && far_skip(h.seq))
        far_replaying = 0;
      if (!far_replaying && h.seq == far_next_new) begin
        if (mod_distance(h.seq, rx.expected, 10) >= MAX_OUTSTANDING && mod_distance(h.seq, rx.expected, 10) < SEQ_MOD / 2)
          fail($sformatf("far end sends flit %0d with %0d unacknowledged", h.seq, mod_distance(h.seq, rx.expected, 10)));
        far_store[h.seq] = f;
        far_stored[h.seq] = 1;
        far_next_new = (far_next_new + 1) % SEQ_MOD;
        return;
      end
      if (far_replaying && far_skip(h.seq)) begin
        if (may_restart())
          far_replay_since_idle = 0;
        if (far_replay_since_idle >= IDLE_EVERY)
          fail("no idle flit after 16 replayed flits");
        store_or_compare(f, h.seq);
        far_replay_since_idle++;
        far_replay_advance((h.seq + 1) % SEQ_MOD);
        return;
      end
      behind = mod_distance(far_next_new, h.seq, 10);
      if (behind == 0 || behind > MAX_OUTSTANDING) begin
        fail($sformatf("far payload flit %0d out of order (next new %0d, replaying %0d from %0d)", h.seq,
                       far_next_new, far_replaying, far_replay_next));
        return;
      end
      if (mod_distance(rx.expected, h.seq, 10) > MAX_OUTSTANDING)
        fail($sformatf("replay starts at %0d, after the flit we expect (%0d)", h.seq, rx.expected));
      store_or_compare(f, h.seq);
      count_far_replay();
      far_replay_started = 1;
      if (nak_flit_pending) begin
        int latency;
        latency = int'(beat0_cycle) - int'(nak_flit_last_cycle) - FRONT_CYCLES - NAK_ACCEPT_CYCLES;
        if (latency > replay_latency_max)
          replay_latency_max = latency;
        replay_latency_count++;
        if (latency > REPLAY_LATENCY_BOUND)
          fail($sformatf("replay latency %0d cycles", latency));
        nak_flit_pending = 0;
      end
      far_replaying = 1;
      far_replay_since_idle = 1;
      far_replay_advance((h.seq + 1) % SEQ_MOD);
    endfunction

    // Transmitter
    function logic [511:0] transmit();
      logic [511:0] word;
      if (silent) begin
        if (tx_state == TX_UP) begin
          int events;
          if (beat == 0)
            far_rx = receiver_step(far_rx, '0, events);
          beat = 1 - beat;
        end
        word = '0;
        if (silent_train_lanes != '0) begin
          for (int l = 0; l < LANES; l++)
            if (silent_train_lanes[l])
              word[16 * l +: 16] = train_word(silent_position, 0);
          silent_position = (silent_position + 1) % TRAIN_PERIOD;
        end
        return word;
      end
      if (tx_state == TX_TRAIN) begin
        int status;
        status = sending_end ? 2 : (rx_state >= RX_ALIGNED && !hold_not_ready && !hide_ready ? 1 : 0);
        word = {LANES{train_word(train_position, status)}};
        if (status == 2 && train_position == 0) begin
          end_markers_sent++;
          end_marker_due = first_word_cycle(cycle + 1);
        end
        if (stray_ready_position > 1 && train_position == stray_ready_position)
          word = {LANES{STATUS_READY}};
        if (decoy_lanes != '0 && train_position == decoy_position)
          for (int l = 0; l < LANES; l++)
            if (decoy_lanes[l])
              word[16 * l +: 16] = decoy_word;
        train_position++;
        if (train_position == TRAIN_PERIOD) begin
          train_position = 0;
          if (sending_end) begin
            sending_end = 0;
            tx_state = TX_UP;
            tx_up_cycle = cycle + 1;
            clear_tx_link();
            note("transmitter up");
          end else if (rx_state >= RX_ALIGNED && seen_ready && !hold_not_ready && !hold_end)
            sending_end = 1;
        end
        return word;
      end

      if (beat == 0) begin
        current_flit = choose_flit();
        beat = 1;
        return flit_beat(current_flit, 0);
      end
      beat = 0;
      return flit_beat(current_flit, 1);
    endfunction

    function bit sendable(int c);
      return ingress[c].size() > 0 && credits_available(c) > 0 && credits_available(c) < 128;
    endfunction

    function bit head_has_data(int c);
      message_t m;
      m = ingress[c].head();
      return m.has_data;
    endfunction

    function flit_t choose_flit();
      flit_t f;
      bit is_payload = 0;
      bit first_of_replay = 0;
      bit replayed = 0;
      bit corrupted = 1;
      int unsigned seq = 0;
      kept_in_flit = 0;
      if (replay_restart) begin
        replaying = 1;
        replay_restart = 0;
        replay_seq = oldest;
        replay_since_idle = 0;
        replay_first_pending = 1;
      end
      if (replaying) begin
        if (mod_distance(oldest, replay_seq, 10) >= 1 && mod_distance(oldest, replay_seq, 10) <= MAX_OUTSTANDING)
          replay_seq = oldest;
        if (replay_seq == next_seq) begin
          replaying = 0;
          replay_first_pending = 0;
        end
      end
      if (replaying) begin
        if (replay_since_idle == IDLE_EVERY) begin
          f = idle_flit(replay_seq);
          replay_since_idle = 0;
        end else begin
          f = stripe[replay_seq % REPLAY_DEPTH];
          seq = replay_seq;
          is_payload = 1;
          replayed = 1;
          first_of_replay = replay_first_pending;
          replay_first_pending = 0;
          replay_seq = (replay_seq + 1) % SEQ_MOD;
          replay_since_idle++;
        end
      end else if (!hold_payload && !first_flit && !(idle_between && last_was_payload) && outstanding() < MAX_OUTSTANDING
                   && any_sendable()) begin
        f = payload_flit();
        seq = (next_seq + SEQ_MOD - 1) % SEQ_MOD;
        is_payload = 1;
      end else
        f = idle_flit(next_seq);
      last_was_payload = is_payload;
      first_flit = 0;

      if (advances(header_unpack(f.hdr).nak, last_nak_sent, 8)) begin
        last_nak_sent = header_unpack(f.hdr).nak;
        nak_flit_last_cycle = last_word_cycle(cycle + 2);
        nak_flit_pending = 1;
        restart_window_start = nak_flit_last_cycle + FRONT_CYCLES + NAK_ACCEPT_CYCLES;
        restart_window_end = restart_window_start + BIT_ZERO_CYCLES + REPLAY_LATENCY_BOUND;
      end

      if (is_payload && tx_fault_seq >= 0 && seq == tx_fault_seq && tx_fault_seq_count > 0) begin
        f = corrupt(f, tx_fault_field);
        tx_fault_seq_count--;
        tx_faults_sent++;
        // Then the next flit fails as often, which starts another discard state
        if (tx_fault_seq_count == 0 && tx_fault_seq_chain > 1) begin
          tx_fault_seq_chain--;
          tx_fault_seq = (tx_fault_seq + 1) % SEQ_MOD;
          tx_fault_seq_count = tx_fault_seq_sends;
        end
      end else if (first_of_replay && tx_fault_replay_first > 0) begin
        f = corrupt(f, tx_fault_field);
        tx_fault_replay_first--;
        tx_faults_sent++;
      end else if (tx_fault_any > 0) begin
        f = corrupt(f, tx_fault_field);
        tx_fault_any--;
        tx_faults_sent++;
      end else if (is_payload && tx_fault_payload > 0 && !replaying) begin
        f = corrupt(f, tx_fault_field);
        tx_fault_payload--;
        tx_faults_sent++;
      end else if (!is_payload && tx_fault_idle > 0) begin
        f = corrupt(f, tx_fault_field);
        tx_fault_idle--;
        tx_faults_sent++;
      end else
        corrupted = 0;

      // Age of the class A credit return in a replayed header, for the stale-header case
      if (replayed && !corrupted) begin
        int lag;
        lag = mod_distance(credit_return[0], header_unpack(f.hdr).credit[0], 8);
        if (lag > stale_lag_max)
          stale_lag_max = lag;
        if (lag >= 128 + IDLE_EVERY)
          stale_lag_hits++;
      end

      note_header(f, corrupted);
      begin
        int events;
        far_rx = receiver_step(far_rx, f, events);
      end

      if (count_slots) begin
        header_t h;
        h = header_unpack(f.hdr);
        flits_sent++;
        if (h.payload) begin
          for (int s = 0; s < 3; s++)
            if (h.slot[s] != 0)
              slots_sent++;
          if (h.owner != 0)
            slots_sent++;
        end
      end
      return f;
    endfunction

    function bit any_sendable();
      for (int c = 0; c < CLASSES; c++)
        if (sendable(c))
          return 1;
      return 0;
    endfunction

    function header_t fresh_header();
      header_t h;
      h = '0;
      h.ack = rx.expected;
      h.nak = rx.nak_count;
      h.echo = echo;
      for (int c = 0; c < CLASSES; c++)
        h.credit[c] = credit_return[c];
      if (zero_counters_until_up && rx_state != RX_UP) begin
        h.ack = 0;
        h.nak = 0;
        h.credit = '0;
      end else if (cycle < late_kept_until) begin
        h.ack = late_kept.ack;
        h.nak = late_kept.nak;
        h.credit = late_kept.credit;
        kept_in_flit = 1;
      end
      return h;
    endfunction

    // An idle flit carries the number of the next flit to be sent
    function flit_t idle_flit(int unsigned next);
      flit_t f;
      header_t h;
      h = fresh_header();
      h.seq = next;
      f = '0;
      f.hdr = header_pack(h);
      f.crc = crc_field(f);
      return f;
    endfunction

    function flit_t payload_flit();
      flit_t f;
      header_t h;
      int chosen[$];
      int positions[3];
      int data_class = -1;
      int unsigned last_cycle;

      for (int t = 0; t < 2 && data_class < 0; t++) begin
        int c;
        c = (data_turn + t) % 2 == 0 ? 2 : 3;
        if (sendable(c) && head_has_data(c)) begin
          data_class = c;
          data_turn = c == 2 ? 1 : 0;
        end
      end
      if (data_class >= 0)
        chosen.push_back(data_class);
      for (int t = 0; t < CLASSES && chosen.size() < max_messages; t++) begin
        int c;
        c = (slot_turn + t) % CLASSES;
        if (c != data_class && sendable(c) && !head_has_data(c))
          chosen.push_back(c);
      end
      slot_turn = (slot_turn + 1) % CLASSES;

      positions = '{0, 1, 2};
      if (shuffle_slots)
        for (int i = 2; i > 0; i--) begin
          int j;
          int swap;
          j = $urandom_range(0, i);
          swap = positions[i];
          positions[i] = positions[j];
          positions[j] = swap;
        end

      h = fresh_header();
      h.payload = 1;
      h.seq = next_seq;
      f = '0;
      last_cycle = last_word_cycle(cycle + 2);
      foreach (chosen[i]) begin
        int c;
        int s;
        message_t m;
        c = chosen[i];
        s = positions[i];
        m = ingress[c].pop();
        credit_used[c] = (credit_used[c] + 1) % 256;
        f.cmd[s] = m.cmd;
        h.slot[s] = c + 1;
        if (m.has_data) begin
          f.data = m.data;
          h.owner = s + 1;
        end
        begin
          sent_t record;
          record.message = m;
          record.last_word_cycle = last_cycle;
          record.sent_cycle = cycle + 1 + delay_to_far;
          record.epoch = epoch;
          record.seq = next_seq;
          sent[c].push(record);
        end
      end
      f.hdr = header_pack(h);
      f.crc = crc_field(f);
      stripe[next_seq % REPLAY_DEPTH] = f;
      next_seq = (next_seq + 1) % SEQ_MOD;
      return f;
    endfunction

    function flit_t corrupt(flit_t f, int field);
      int position;
      int slot;
      if (field < 0)
        field = $urandom_range(0, 3);
      slot = $urandom_range(0, 2);
      case (field)
        FIELD_DATA: begin
          position = $urandom_range(0, 511);
          f.data[position] = ~f.data[position];
        end
        FIELD_COMMAND: begin
          position = $urandom_range(0, 127);
          f.cmd[slot][position] = ~f.cmd[slot][position];
        end
        FIELD_HEADER: begin
          position = $urandom_range(0, 95);
          f.hdr[position] = ~f.hdr[position];
        end
        FIELD_TYPE: begin
          for (int q = 0; q < QUADS; q++)
            f.hdr[12 * q] = 1'b1;
        end
        default: begin
          position = $urandom_range(0, 31);
          f.crc[position] = ~f.crc[position];
        end
      endcase
      return f;
    endfunction

    // Lane delay in bits, applied to the serial stream of each lane
    function logic [511:0] lanes_out(logic [511:0] word);
      logic [511:0] pins;
      for (int l = 0; l < LANES; l++) begin
        out_history[l] = {word[16 * l +: 16], out_history[l][HISTORY_BITS-1:16]};
        pins[16 * l +: 16] = out_history[l][HISTORY_BITS - 16 - skew[l] +: 16];
      end
      return pins;
    endfunction

    // Replays of the far end, judged against the acknowledges it has taken from our headers. Only the
    // nak_replay run turns this on.
    bit judge_replays;
    ack_sent_t acks_pending[$];
    int unsigned ack_in_force;
    bit ack_in_force_valid;
    int unsigned last_fresh_ack;
    int unsigned nak_seen_far;
    int unsigned judged_rx_up;
    int unsigned judged_tx_up;

    // Our latest header with a NAK count new to the far end
    bit nak_header_valid;
    int unsigned nak_header_accepted;
    int unsigned nak_header_ack;
    bit nak_header_jump;

    // Replay starts of the far end
    int far_replay_starts;
    int unsigned far_replay_start_seq;
    int starts_with_ack;
    int restarts_with_ack;
    int all_acked_naks;
    logic [7:0] first_far_echo;

    // Receiver counters kept through our retrain
    bit counters_kept;
    int kept_flits;

    // Our headers go on carrying the kept counters for this many cycles after the far end marker, as
    // from a peer whose receiver comes up late; 0 ends them at the marker
    int kept_late_cycles;
    int unsigned late_kept_until;
    header_t late_kept;
    bit kept_in_flit;
    int late_kept_flits;
    int unsigned late_kept_last_word;

    // Until our first NAK after training, every far header must carry echo 0
    bit expect_zero_echo;

    function void refresh_judge_session();
      if (judged_rx_up == rx_up_cycle && judged_tx_up == tx_up_cycle)
        return;
      judged_rx_up = rx_up_cycle;
      judged_tx_up = tx_up_cycle;
      acks_pending.delete();
      ack_in_force_valid = 0;
      last_fresh_ack = 0;
      nak_seen_far = 0;
      nak_header_valid = 0;
    endfunction

    // Freshness as the far receiver judges it, from our copy of its NAK count before this flit
    function void note_header(flit_t f, bit corrupted);
      header_t h;
      bit fresh;
      int unsigned accepted;
      if (counters_kept && tx_state == TX_UP)
        kept_flits++;
      if (kept_in_flit) begin
        late_kept_flits++;
        late_kept_last_word = last_word_cycle(cycle + 2);
      end
      // The far end must not act on kept counters, so the judge leaves those headers out
      if (!judge_replays || corrupted || !up() || kept_in_flit)
        return;
      refresh_judge_session();
      h = header_unpack(f.hdr);
      fresh = !h.payload || h.echo == far_rx.nak_count;
      accepted = last_word_cycle(cycle + 2) + FRONT_CYCLES + NAK_ACCEPT_CYCLES;
      if (advances(h.nak, nak_seen_far, 8)) begin
        nak_seen_far = h.nak;
        nak_header_valid = 1;
        nak_header_accepted = accepted;
        nak_header_jump = fresh && advances(h.ack, last_fresh_ack, 10);
        nak_header_ack = nak_header_jump ? h.ack : last_fresh_ack;
        if (nak_header_jump && nak_header_ack == far_next_new && !far_replaying)
          all_acked_naks++;
      end
      if (fresh && advances(h.ack, last_fresh_ack, 10)) begin
        ack_sent_t record;
        last_fresh_ack = h.ack;
        record.ack = h.ack;
        record.accepted = accepted;
        acks_pending.push_back(record);
      end
    endfunction

    // A replayed flit must still be stored at the far end. An acknowledge frees flits within the replay
    // latency bound of its header's acceptance, and the first flit of a replay that answers our NAK
    // takes the acknowledge of the NAK's own header into account.
    function void judge_far_flit(flit_t f);
      header_t h;
      bit start;
      int unsigned behind;
      if (!judge_replays || !crc_ok(f))
        return;
      h = header_unpack(f.hdr);
      if (first_far_flit)
        first_far_echo = h.echo;
      if (!up() || !h.payload || far_resync)
        return;
      refresh_judge_session();
      if (h.seq == far_next_new && (!far_replaying || far_skip(h.seq)))
        return;
      behind = mod_distance(far_next_new, h.seq, 10);
      if (behind == 0 || behind > MAX_OUTSTANDING)
        return;
      start = !(far_replaying && far_skip(h.seq));

      while (acks_pending.size() > 0
             && acks_pending[0].accepted + BIT_ZERO_CYCLES + REPLAY_LATENCY_BOUND < beat0_cycle) begin
        ack_in_force = acks_pending[0].ack;
        ack_in_force_valid = 1;
        void'(acks_pending.pop_front());
      end
      if (ack_in_force_valid && advances(ack_in_force, h.seq, 10))
        fail($sformatf("far end resends flit %0d, freed by our acknowledge %0d more than %0d cycles earlier", h.seq,
                       ack_in_force, BIT_ZERO_CYCLES + REPLAY_LATENCY_BOUND));
      if (!start)
        return;

      far_replay_starts++;
      far_replay_start_seq = h.seq;
      if (!nak_header_valid || beat0_cycle <= nak_header_accepted
          || beat0_cycle > nak_header_accepted + BIT_ZERO_CYCLES + REPLAY_LATENCY_BOUND)
        return;
      if (nak_header_jump && far_replaying)
        restarts_with_ack++;
      else if (nak_header_jump)
        starts_with_ack++;
      if (advances(nak_header_ack, h.seq, 10))
        fail($sformatf("far end %0s its replay at flit %0d for our NAK %0d, whose header acknowledges up to %0d",
                       far_replaying ? "restarts" : "starts", h.seq, nak_seen_far, nak_header_ack));
    endfunction

    // A receiver need only clear its counters when it is up. Ours keep theirs through our own retrain
    // until the far end marker arrives, and our first idle flits carry them.
    function void retrain_keeping_counters();
      receiver_t kept;
      int unsigned kept_credit[CLASSES];
      kept = rx;
      kept_credit = credit_return;
      request_retrain();
      rx = kept;
      credit_return = kept_credit;
      counters_kept = 1;
    endfunction

    function void release_kept_counters();
      if (counters_kept && (end_seen || rx_state == RX_UP)) begin
        if (kept_late_cycles > 0) begin
          late_kept = '0;
          late_kept.ack = rx.expected;
          late_kept.nak = rx.nak_count;
          for (int c = 0; c < CLASSES; c++)
            late_kept.credit[c] = credit_return[c];
          late_kept_until = cycle + kept_late_cycles;
        end
        clear_rx_link();
        counters_kept = 0;
      end
    endfunction

  endclass

endpackage
