`timescale 1ns/1ps
// Self-checking bench of fsb_link against the peer model
module fsb_link_tb;
  import fsb_tb_pkg::*;
  import fsb_peer_pkg::*;

  localparam int APB_TIMEOUT = 50;
  // Flits after the last stall within which queues drain and slots fill again
  localparam int DRAIN_FLITS = 100;
  localparam int WATCHDOG_CYCLES = 60000;
  // Valid drop ahead of the first training word
  localparam int FALL_LEAD_CYCLES = 16;
  // Lag of quad 0's lanes behind the others in the detection run, and its bound on training
  localparam int QUAD0_LAG_BITS = 160;
  localparam int READY_BOUND_CYCLES = 4 * TRAIN_PERIOD;
  // The end falls back to training 255 cycles after it took the peer's ready, which precedes its own end
  // marker by up to a period
  localparam int FINISH_DROP_MIN = 255 - TRAIN_PERIOD;
  localparam int FINISH_DROP_MAX = 255 + QUAD_TX_CYCLES + 4;
  // Start of the pool write after the peer's end period begins, in the pool case of the APB run
  localparam int END_WINDOW_DELAY = 10;
  // Headers stay stale from our NAK until the replay it starts reaches its idle flit
  localparam int FRESH_GAP_MAX = FRONT_CYCLES + NAK_ACCEPT_CYCLES + REPLAY_LATENCY_BOUND + 2 * (IDLE_EVERY + 1) + 4;

  // Clocks and resets
  real period_ns = 1.0;
  logic link_clk = 0;
  logic apb_clk = 0;
  logic [7:0] rx_clk = '0;
  logic link_rst_n = 0;
  logic apb_rst_n = 0;

  // PHY side
  logic [511:0] phy_rx_data = '0;
  wire [511:0] phy_tx_data;

  // Fabric channels, index 0 to 4 for classes A to E
  logic tx_valid [CLASSES];
  wire tx_ready [CLASSES];
  logic [127:0] tx_cmd [CLASSES];
  logic tx_has_data [CLASSES];
  logic [511:0] tx_data [CLASSES];
  wire rx_valid [CLASSES];
  logic rx_ready [CLASSES];
  wire [127:0] rx_cmd [CLASSES];
  wire rx_has_data [CLASSES];
  wire [511:0] rx_data [CLASSES];

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [40:0] scan_out;

  fsb_link dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .rx_clk_0(rx_clk[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_clk_7(rx_clk[7]),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(41'd0),
    .scan_out(scan_out),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(phy_tx_data),
    .fab_tx_a_valid(tx_valid[0]),
    .fab_tx_a_ready(tx_ready[0]),
    .fab_tx_a_cmd(tx_cmd[0]),
    .fab_tx_b_valid(tx_valid[1]),
    .fab_tx_b_ready(tx_ready[1]),
    .fab_tx_b_cmd(tx_cmd[1]),
    .fab_tx_c_valid(tx_valid[2]),
    .fab_tx_c_ready(tx_ready[2]),
    .fab_tx_c_cmd(tx_cmd[2]),
    .fab_tx_c_has_data(tx_has_data[2]),
    .fab_tx_c_data(tx_data[2]),
    .fab_tx_d_valid(tx_valid[3]),
    .fab_tx_d_ready(tx_ready[3]),
    .fab_tx_d_cmd(tx_cmd[3]),
    .fab_tx_d_has_data(tx_has_data[3]),
    .fab_tx_d_data(tx_data[3]),
    .fab_tx_e_valid(tx_valid[4]),
    .fab_tx_e_ready(tx_ready[4]),
    .fab_tx_e_cmd(tx_cmd[4]),
    .fab_rx_a_valid(rx_valid[0]),
    .fab_rx_a_ready(rx_ready[0]),
    .fab_rx_a_cmd(rx_cmd[0]),
    .fab_rx_b_valid(rx_valid[1]),
    .fab_rx_b_ready(rx_ready[1]),
    .fab_rx_b_cmd(rx_cmd[1]),
    .fab_rx_c_valid(rx_valid[2]),
    .fab_rx_c_ready(rx_ready[2]),
    .fab_rx_c_cmd(rx_cmd[2]),
    .fab_rx_c_has_data(rx_has_data[2]),
    .fab_rx_c_data(rx_data[2]),
    .fab_rx_d_valid(rx_valid[3]),
    .fab_rx_d_ready(rx_ready[3]),
    .fab_rx_d_cmd(rx_cmd[3]),
    .fab_rx_d_has_data(rx_has_data[3]),
    .fab_rx_d_data(rx_data[3]),
    .fab_rx_e_valid(rx_valid[4]),
    .fab_rx_e_ready(rx_ready[4]),
    .fab_rx_e_cmd(rx_cmd[4]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // A and B, E have no data port
  assign rx_has_data[0] = 1'b0;
  assign rx_has_data[1] = 1'b0;
  assign rx_has_data[4] = 1'b0;
  assign rx_data[0] = '0;
  assign rx_data[1] = '0;
  assign rx_data[4] = '0;

  // Bench state
  fsb_peer peer;
  string test_name;
  int seed = 1;
  int errors = 0;
  int messages_printed = 0;
  int unsigned cycle = 0;
  int link_resets = 0;
  int unsigned link_reset_fall = 0;
  int unsigned link_reset_rise = 0;
  realtime link_fall_time = 0;
  realtime link_rise_time = 0;
  bit link_in_reset = 1;
  bit apb_in_reset = 1;
  bit apb_dropped;
  int apb_wait_states;
  int unsigned apb_started_cycle;
  int link_reset_min_cycles;
  int apb_reset_min_cycles;

  // Sources at fab_tx: 0 off, 1 always, 2 random, 3 a budget of messages
  int source_mode [CLASSES];
  int source_rate [CLASSES];
  int source_data_pct [CLASSES];
  int source_budget [CLASSES];
  int unsigned source_serial [CLASSES];
  bit source_busy [CLASSES];
  message_t source_message [CLASSES];

  // Sinks at fab_rx: 0 ready, 1 stalled, 2 random
  int sink_mode [CLASSES];
  int sink_rate [CLASSES];
  int unsigned ready_drop_at [CLASSES];

  // Peer-side sources
  int peer_mode [CLASSES];
  int peer_data_pct [CLASSES];
  int unsigned peer_serial [CLASSES];
  message_t peer_pattern;
  bit peer_use_pattern;

  // Scoreboards
  fsb_fifo #(sent_t) expect_at_dut [CLASSES];
  fsb_fifo #(sent_t) expect_at_peer [CLASSES];
  int delivered_at_dut [CLASSES];
  int delivered_at_peer [CLASSES];
  int delivered_since_up [CLASSES];
  int lost_at_dut;
  int lost_at_peer;
  int dut_pool [CLASSES];

  // Previous cycle at fab_rx
  bit last_valid [CLASSES];
  bit last_ready [CLASSES];
  message_t last_message [CLASSES];
  int unsigned valid_since [CLASSES];

  // Delivery cycles at fab_rx
  typedef struct {
    int c;
    int unsigned cycle;
  } logged_delivery_t;
  bit log_deliveries;
  logged_delivery_t delivery_log [$];

  // Latency
  bit measure_latency;
  int rx_latency_max = -1;
  int rx_latency_count;
  int unsigned last_latency [CLASSES];

  // Framing of the DUT's own lanes: a message leaves the ingress register with beat 0 of its first flit
  bit monitor_framing;
  bit monitor_beat;
  int monitor_countdown;
  int monitor_session;
  int unsigned monitor_next_seq;
  int unsigned framing_since;
  int sent_in_session [CLASSES];

  // Training starts: first word after the last flit, and first nonzero word
  int unsigned dut_train_starts [$];
  int unsigned dut_pattern_starts [$];
  bit awaiting_pattern;
  bit dut_retrain_open;
  int unsigned dut_marker_cycle;
  int unsigned dut_end_cycle;
  int unsigned dut_ready_cycle;
  int valid_drops [CLASSES];

  // Valid drops awaiting a verdict
  typedef struct {
    int c;
    int unsigned cycle;
  } valid_fall_t;
  valid_fall_t valid_falls [$];

  // Data slot owners of the DUT's new flits, by class
  bit log_data_owners;
  int data_owners [$];

  // Credit returns seen in the DUT's headers
  int unsigned dut_credit_seen [CLASSES];
  bit dut_credit_valid;

  // The peer's end markers, by the cycle in which they reach the DUT's pins, and the DUT's headers before
  // the first of a training arrives. Only the long channel case of nak_replay judges those headers. A
  // transmitter that returns its pools before its receiver is up, as the previous release does, also
  // fails the resets, apb, detection and full_stripe runs on them.
  int unsigned peer_end_arrivals [$];
  int peer_end_markers_seen = 0;
  bit judge_early_headers = 0;
  int early_headers = 0;
  int early_failed_session = -1;

  // First credit return of each class that the peer takes after its transmitter comes up
  bit peer_credit_taken [CLASSES] = '{default: 0};

  // Receive clocks
  int unsigned generated = 0;
  logic [511:0] peer_words [0:7];
  int unsigned next_drive [QUADS];
  int unsigned driven [QUADS];

  function automatic void fail(string text);
    errors++;
    if (messages_printed < 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    messages_printed++;
  endfunction

  // Messages the peer sent before a retrain of its own may be lost
  function automatic int current_epoch();
    return peer.epoch + link_resets;
  endfunction


  // Clocks: receive clocks at the link period with their own phases
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) link_clk = ~link_clk;
    end
  end

  initial begin
    #(period_ns * 3.0 + 0.3);
    forever begin
      #(period_ns * 5.0) apb_clk = ~apb_clk;
    end
  end

  // Quads 0 to 3 take their receive clock's rising edge a quarter of a
  // period after link_clk's, in its high phase, and quads 4 to 7 at 0.65 of
  // it, in its low phase. A zero-delay simulation tells edges apart only by
  // their order against link_clk's edges, so one time for each half period
  // gives the same cycles as a phase per quad, at a third of the times.
  for (genvar q = 0; q < QUADS; q++) begin : g_rx_clock
    localparam int PHASE_TWENTIETHS = q < 4 ? 5 : 13;

    initial begin
      #(period_ns / 2.0 + period_ns * PHASE_TWENTIETHS / 20.0);
      forever begin
        rx_clk[q] = 1'b1;
        #(period_ns / 2.0);
        rx_clk[q] = 1'b0;
        #(period_ns / 2.0);
      end
    end

    // Each receive clock takes the peer's words in order, one a cycle
    always @(negedge rx_clk[q]) begin
      if (next_drive[q] <= generated && next_drive[q] != 0) begin
        phy_rx_data[64 * q +: 64] = peer_words[next_drive[q] % 8][64 * q +: 64];
        driven[q] = next_drive[q];
        next_drive[q]++;
      end
    end

    always @(posedge rx_clk[q]) begin
      if (driven[q] != 0 && peer != null)
        peer.capture_offset[q] = cycle - driven[q];
    end
  end

  // Per-cycle work of the bench, in a fixed order
  always @(posedge link_clk) begin
    if (peer != null) begin
      logic [511:0] word;
      cycle <= cycle + 1;
      check_reset_outputs();

      // Outputs are judged once the first reset has acted
      if (cycle >= RESET_ASSERT_CYCLES) begin
        monitor_fab_tx();
        monitor_dut_tx();
        monitor_fab_rx();
        close_retrain();
        judge_valid_falls();
      end
      word = peer.step(phy_tx_data, cycle);
      note_peer_end();
      generated = cycle + 1;
      peer_words[generated % 8] = word;
      for (int q = 0; q < QUADS; q++)
        if (next_drive[q] == 0)
          next_drive[q] = generated;
      score_peer();
      check_dut_headers();
      feed_peer();
      check_first_credit();
      plan_sources();
      plan_sinks();
    end
  end

  // Drives of the next cycle
  logic next_tx_valid [CLASSES];
  logic next_rx_ready [CLASSES];

  always @(negedge link_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      tx_valid[c] = next_tx_valid[c];
      tx_cmd[c] = source_message[c].cmd;
      tx_has_data[c] = source_message[c].has_data;
      tx_data[c] = source_message[c].data;
      rx_ready[c] = next_rx_ready[c];
    end
  end

  // Link reset tracking
  always @(negedge link_rst_n) begin
    link_reset_fall = cycle;
    link_fall_time = $realtime;
    link_in_reset = 1;
    if (peer != null) begin
      peer.far_reset_fall = cycle;
      peer.far_reset_seen = 1;
    end
  end

  always @(posedge link_rst_n) begin
    link_reset_rise = cycle;
    link_rise_time = $realtime;
    link_in_reset = 0;
  end

  function automatic bit link_domain_in_reset();
    return link_in_reset && cycle >= link_reset_fall + RESET_ASSERT_CYCLES;
  endfunction

  function automatic void check_reset_outputs();
    if (!link_domain_in_reset())
      return;
    if (cycle >= link_reset_fall + RESET_ASSERT_CYCLES + QUAD_TX_CYCLES && phy_tx_data !== '0)
      fail("phy_tx_data is not zero in link reset");
    for (int c = 0; c < CLASSES; c++) begin
      if (tx_ready[c] !== 1'b0)
        fail($sformatf("fab_tx_%s_ready is %b in link reset", class_name(c), tx_ready[c]));
      if (rx_valid[c] !== 1'b0)
        fail($sformatf("fab_rx_%s_valid is %b in link reset", class_name(c), rx_valid[c]));
    end
  endfunction

  // Messages taken at fab_tx go to the peer's scoreboard
  function automatic void monitor_fab_tx();
    for (int c = 0; c < CLASSES; c++) begin
      if (!link_in_reset && tx_ready[c] === 1'bx)
        fail($sformatf("fab_tx_%s_ready is unknown", class_name(c)));
      if (tx_valid[c] && tx_ready[c] === 1'b1) begin
        sent_t record;
        if (link_domain_in_reset())
          fail($sformatf("fab_tx_%s takes a message in link reset", class_name(c)));
        record.message = source_message[c];
        record.sent_cycle = cycle;
        record.epoch = 0;
        record.last_word_cycle = 0;
        record.seq = 0;
        record.left_ingress = 0;
        record.session = 0;
        record.resets = link_in_reset ? link_resets - 1 : link_resets;
        expect_at_peer[c].push(record);
        source_busy[c] = 0;
      end
    end
  endfunction

  // Taken 0 to PACK_CYCLES - 1 cycles before a training start
  function automatic bit packed_at_training(sent_t e);
    foreach (dut_train_starts[i])
      if (e.sent_cycle <= dut_train_starts[i] && e.sent_cycle + PACK_CYCLES > dut_train_starts[i])
        return 1;
    return 0;
  endfunction

  // A message taken at fab_tx may be lost after its first flit went out in an earlier session, when
  // it was taken just before a training start, or at a link reset. Flits can still leave in the
  // first cycles of a link reset.
  function automatic bit loss_allowed(sent_t e);
    return (e.left_ingress && e.session < monitor_session) || (!e.left_ingress && packed_at_training(e))
           || e.resets < link_resets;
  endfunction

  function automatic void mark_sent(flit_t f);
    header_t h;
    h = header_unpack(f.hdr);
    if (type_copies(f.hdr) != 8'hFF || h.seq != monitor_next_seq)
      return;
    monitor_next_seq = (monitor_next_seq + 1) % SEQ_MOD;
    if (log_data_owners && h.owner != 0 && h.slot[h.owner - 1] != 0)
      data_owners.push_back(h.slot[h.owner - 1] - 1);
    for (int s = 0; s < 3; s++) begin
      int c;
      int first;
      int found;
      sent_t e;
      if (h.slot[s] == 0 || h.slot[s] > CLASSES)
        continue;
      c = h.slot[s] - 1;
      sent_in_session[c]++;
      first = -1;
      found = -1;
      for (int i = 0; i < expect_at_peer[c].size() && found < 0; i++) begin
        e = expect_at_peer[c].at(i);
        if (!e.left_ingress && e.resets >= link_resets - link_in_reset) begin
          if (first < 0)
            first = i;
          if (e.message.cmd === f.cmd[s])
            found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("DUT sends class %s message %h that was never taken at fab_tx", class_name(c),
                       f.cmd[s][31:0]));
        continue;
      end

      // Messages skipped over may only have been packed when training began; others are reported once
      begin
        int kept;
        sent_t oldest;
        kept = 0;
        for (int i = first; i < found; i++) begin
          e = expect_at_peer[c].at(i);
          if (!e.left_ingress && e.resets >= link_resets - link_in_reset && !packed_at_training(e)) begin
            if (kept == 0)
              oldest = e;
            kept++;
          end
        end
        if (kept > 0)
          fail($sformatf("DUT sends class %s message %h; %0d taken before it at fab_tx from cycle %0d on (%h) never left%s",
                         class_name(c), f.cmd[s][31:0], kept, oldest.sent_cycle, oldest.message.cmd[31:0],
                         dut_train_starts.size() == 0 ? "" :
                         $sformatf(", the DUT's flits stopping at cycle %0d", dut_train_starts[$])));
      end
      for (int i = first; i <= found; i++) begin
        e = expect_at_peer[c].at(i);
        if (!e.left_ingress && e.resets >= link_resets - link_in_reset) begin
          e.left_ingress = 1;
          e.session = i == found ? monitor_session : -1;
          expect_at_peer[c].set(i, e);
        end
      end
    end
  endfunction

  // The DUT's flits start 32 words after its end marker and stop at the first that fails the CRC
  logic [511:0] monitor_beat0;

  function automatic void monitor_dut_tx();
    logic [511:0] word;
    word = phy_tx_data;
    if (awaiting_pattern && word !== '0) begin
      dut_pattern_starts.push_back(cycle);
      awaiting_pattern = 0;
    end
    if (monitor_framing) begin
      if (!monitor_beat) begin
        monitor_beat0 = word;
        monitor_beat = 1;
        mark_sent(flit_from_beats(word, '0));
      end else begin
        flit_t f;
        monitor_beat = 0;
        f = flit_from_beats(monitor_beat0, word);
        if (crc_ok(f))
          check_header_before_rx_up(f.hdr, cycle - 1);
        else begin
          monitor_framing = 0;
          if (training_word(monitor_beat0)) begin
            dut_train_starts.push_back(cycle - 1);
            awaiting_pattern = monitor_beat0 === '0;
          end else begin
            dut_train_starts.push_back(cycle);
            awaiting_pattern = 1;
          end
          if (!awaiting_pattern)
            dut_pattern_starts.push_back(cycle - 1);
          else if (word !== '0 && training_word(word)) begin
            dut_pattern_starts.push_back(cycle);
            awaiting_pattern = 0;
          end
          dut_retrain_open = 1;
        end
      end
    end else if (monitor_countdown > 0) begin
      monitor_countdown--;
      if (monitor_countdown == 0) begin
        monitor_framing = 1;
        monitor_beat = 0;
        monitor_next_seq = 0;
        sent_in_session = '{default: 0};
        monitor_session++;
        framing_since = cycle + 1;
      end
    end else if (word === {LANES{END_MARKER}}) begin
      monitor_countdown = TRAIN_PERIOD - 1;
      dut_end_cycle = cycle;
    end else if (word === {LANES{MARKER}})
      dut_marker_cycle = cycle;
    else if (word === {LANES{STATUS_READY}})
      dut_ready_cycle = cycle;
  endfunction

  function automatic void note_peer_end();
    if (peer.end_markers_sent != peer_end_markers_seen) begin
      peer_end_markers_seen = peer.end_markers_sent;
      peer_end_arrivals.push_back(peer.end_marker_due);
    end
  endfunction

  // The DUT's receiver cannot be up before the peer's end marker of this training reaches its pins.
  // Until then every header carries 0 as acknowledge, NAK count and credit returns (Training).
  function automatic void check_header_before_rx_up(logic [95:0] hdr, int unsigned beat0_cycle);
    int unsigned since;
    header_t h;
    if (!judge_early_headers)
      return;
    since = dut_train_starts.size() > 0 ? dut_train_starts[$] : 0;
    foreach (peer_end_arrivals[i])
      if (peer_end_arrivals[i] > since && peer_end_arrivals[i] <= beat0_cycle)
        return;
    early_headers++;
    h = header_unpack(hdr);
    if ((h.ack != 0 || h.nak != 0 || h.credit != '0) && early_failed_session != monitor_session) begin
      early_failed_session = monitor_session;
      fail($sformatf("DUT header at cycle %0d, before the peer's end marker reaches its pins, carries acknowledge %0d, NAK count %0d and credit returns %0d %0d %0d %0d %0d",
                     beat0_cycle, h.ack, h.nak, h.credit[0], h.credit[1], h.credit[2], h.credit[3], h.credit[4]));
    end
  endfunction

  function automatic bit training_word(logic [511:0] word);
    return word === {LANES{MARKER}} || word === {LANES{END_MARKER}} || word === {LANES{STATUS_NOT_READY}}
           || word === {LANES{STATUS_READY}};
  endfunction

  // End of a retrain
  function automatic void close_retrain();
    int unsigned start;
    int unsigned peer_first_flit;
    if (!dut_retrain_open || !monitor_framing || peer.tx_state != TX_UP)
      return;
    start = dut_train_starts[$];
    peer_first_flit = peer.last_word_cycle(peer.tx_up_cycle + 1);
    if (framing_since > start && peer.tx_up_cycle > start
        && cycle > peer_first_flit + FRONT_CYCLES + BIT_ZERO_CYCLES + RX_LATENCY_BOUND)
      dut_retrain_open = 0;
  endfunction

  // Valid drops only at retrains
  function automatic void judge_valid_falls();
    while (valid_falls.size() > 0) begin
      valid_fall_t f;
      bit allowed;
      f = valid_falls[0];
      allowed = 0;
      foreach (dut_train_starts[i])
        if (dut_train_starts[i] + FALL_LEAD_CYCLES >= f.cycle && dut_train_starts[i] <= f.cycle + FALL_LEAD_CYCLES)
          allowed = 1;
      if (!allowed && cycle <= f.cycle + FALL_LEAD_CYCLES)
        return;
      if (!allowed)
        fail($sformatf("fab_rx_%s_valid fell before the transfer at cycle %0d, with no retrain", class_name(f.c),
                       f.cycle));
      void'(valid_falls.pop_front());
    end
  endfunction

  function automatic message_t rx_message(int c);
    message_t m;
    m.cmd = rx_cmd[c];
    m.has_data = class_has_data_port(c) ? rx_has_data[c] : 1'b0;
    m.data = rx_data[c];
    return m;
  endfunction

  // Messages delivered at fab_rx against what the peer sent
  function automatic void monitor_fab_rx();
    for (int c = 0; c < CLASSES; c++) begin
      message_t m;
      bit valid;
      valid = rx_valid[c] === 1'b1;
      if (!link_domain_in_reset() && rx_valid[c] === 1'bx && cycle > link_reset_fall + link_reset_min_cycles)
        fail($sformatf("fab_rx_%s_valid is unknown", class_name(c)));
      m = rx_message(c);
      if (last_valid[c] && !last_ready[c]) begin
        if (!valid) begin
          valid_drops[c]++;
          if (!link_in_reset && !dut_retrain_open) begin
            valid_fall_t f;
            f.c = c;
            f.cycle = cycle;
            valid_falls.push_back(f);
          end
        end else if (!message_equal(last_message[c], m, c))
          fail($sformatf("fab_rx_%s changed its message before the transfer", class_name(c)));
      end
      if (valid && (!last_valid[c] || last_ready[c]))
        valid_since[c] = cycle;
      if (valid && rx_ready[c])
        take_dut_delivery(c, m);
      last_valid[c] = valid;
      last_ready[c] = rx_ready[c];
      last_message[c] = m;
    end
  endfunction

  function automatic void take_dut_delivery(int c, message_t m);
    bit matched;
    sent_t e;
    matched = 0;
    delivered_at_dut[c]++;
    delivered_since_up[c]++;
    while (expect_at_dut[c].size() > 0 && !matched) begin
      e = expect_at_dut[c].head();
      if (message_equal(e.message, m, c)) begin
        matched = 1;
        void'(expect_at_dut[c].pop());
      end else if (e.epoch < current_epoch()) begin
        lost_at_dut++;
        void'(expect_at_dut[c].pop());
      end else
        break;
    end
    if (matched && dut_pattern_starts.size() > 0 && e.sent_cycle < dut_train_starts[dut_pattern_starts.size() - 1]
        && cycle > dut_pattern_starts[$])
      fail($sformatf("fab_rx_%s delivers %h, sent at cycle %0d before the retrain at cycle %0d", class_name(c),
                     m.cmd[31:0], e.sent_cycle, dut_pattern_starts[$]));
    if (!matched) begin
      int later;
      later = find_message(expect_at_dut[c], m, c);
      fail($sformatf("fab_rx_%s delivers %h (has_data %b), not the next message sent (%s)", class_name(c),
                     m.cmd[31:0], m.has_data, later < 0 ? "never sent" : $sformatf("%0d before it lost", later)));
      repeat (later + 1)
        void'(expect_at_dut[c].pop());
      return;
    end
    if (log_deliveries) begin
      logged_delivery_t d;
      d.c = c;
      d.cycle = cycle;
      delivery_log.push_back(d);
    end
    last_latency[c] = valid_since[c] - e.last_word_cycle - FRONT_CYCLES;
    if (measure_latency) begin
      int latency;
      latency = int'(valid_since[c]) - int'(e.last_word_cycle) - FRONT_CYCLES;
      rx_latency_count++;
      if (latency > rx_latency_max)
        rx_latency_max = latency;
      if (latency > RX_LATENCY_BOUND)
        fail($sformatf("receive latency %0d cycles at fab_rx_%s", latency, class_name(c)));
    end
  endfunction

  // Position of a message further down a scoreboard, so that one loss is reported once
  function automatic int find_message(fsb_fifo #(sent_t) fifo, message_t m, int c);
    for (int i = 0; i < fifo.size(); i++)
      if (message_equal(fifo.at(i).message, m, c))
        return i;
    return -1;
  endfunction

  // Messages the peer sent and delivered
  function automatic void score_peer();
    for (int c = 0; c < CLASSES; c++) begin
      while (peer.sent[c].size() > 0) begin
        sent_t record;
        record = peer.sent[c].pop();
        record.epoch = current_epoch();
        expect_at_dut[c].push(record);
      end
      while (peer.delivered[c].size() > 0) begin
        delivery_t d;
        sent_t e;
        bit matched;
        matched = 0;
        d = peer.delivered[c].pop();
        delivered_at_peer[c]++;
        while (expect_at_peer[c].size() > 0 && !matched) begin
          e = expect_at_peer[c].head();
          if (message_equal(e.message, d.message, c)) begin
            matched = 1;
            void'(expect_at_peer[c].pop());
          end else if (loss_allowed(e)) begin
            lost_at_peer++;
            void'(expect_at_peer[c].pop());
          end else
            break;
        end
        if (!matched) begin
          int later;
          later = find_message(expect_at_peer[c], d.message, c);
          fail($sformatf("peer receives class %s message %h (has_data %b), not the next one taken at fab_tx (%s)",
                         class_name(c), d.message.cmd[31:0], d.message.has_data,
                         later < 0 ? "never taken" : $sformatf("%0d before it lost", later)));
          repeat (later + 1)
            void'(expect_at_peer[c].pop());
        end
      end
    end
  endfunction

  // Credit returns never run ahead of the messages the DUT delivered
  function automatic void check_dut_headers();
    while (peer.far_headers.size() > 0) begin
      header_record_t record;
      record = peer.far_headers.pop_front();
      if (!record.fresh)
        continue;
      for (int c = 0; c < CLASSES; c++) begin
        int unsigned allowed;
        allowed = (dut_pool[c] + delivered_since_up[c]) % 256;
        if (mod_distance(allowed, record.header.credit[c], 8) > 127)
          fail($sformatf("DUT returns class %s credit %0d with pool %0d and %0d delivered", class_name(c),
                         record.header.credit[c], dut_pool[c], delivered_since_up[c]));
        dut_credit_seen[c] = record.header.credit[c];
      end
      dut_credit_valid = 1;
    end
  endfunction

  // The DUT's link state restarts when our transmitter comes up
  int unsigned peer_tx_up_seen = 0;

  function automatic void feed_peer();
    if (peer.tx_state == TX_UP && peer.tx_up_cycle != peer_tx_up_seen) begin
      peer_tx_up_seen = peer.tx_up_cycle;
      for (int c = 0; c < CLASSES; c++) begin
        delivered_since_up[c] = 0;
        peer_credit_taken[c] = 0;
      end
      dut_credit_valid = 0;
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (peer_mode[c] == 0)
        continue;
      while (peer.ingress[c].size() < 3) begin
        message_t m;
        m = random_message(c, peer_serial[c], $urandom_range(1, 100) <= peer_data_pct[c]);
        if (peer_use_pattern) begin
          m.cmd[127:32] = peer_pattern.cmd[127:32];
          m.data = peer_pattern.data;
          m.has_data = class_has_data_port(c);
        end
        peer.ingress[c].push(m);
        peer_serial[c]++;
        if (peer_mode[c] == 3) begin
          peer_mode[c] = 0;
          break;
        end
      end
    end
  endfunction

  // The first credit return that the peer takes is the DUT's pool as it stood when the DUT's receiver
  // came up, plus what the DUT has delivered since (Credits, Training)
  function automatic void check_first_credit();
    if (peer.tx_state != TX_UP)
      return;
    for (int c = 0; c < CLASSES; c++)
      if (!peer_credit_taken[c] && peer.credit_record[c] != 0) begin
        peer_credit_taken[c] = 1;
        if (mod_distance(peer.credit_record[c], dut_pool[c], 8) > delivered_since_up[c])
          fail($sformatf("peer takes class %s credit return %0d first after training, the DUT's pool being %0d with %0d delivered",
                         class_name(c), peer.credit_record[c], dut_pool[c], delivered_since_up[c]));
      end
  endfunction

  function automatic void plan_sources();
    for (int c = 0; c < CLASSES; c++) begin
      bit offer;
      if (!source_busy[c]) begin
        case (source_mode[c])
          1: offer = 1;
          2: offer = $urandom_range(1, 100) <= source_rate[c];
          3: offer = source_budget[c] > 0;
          default: offer = 0;
        endcase
        if (offer) begin
          source_message[c] = random_message(c, source_serial[c], $urandom_range(1, 100) <= source_data_pct[c]);
          source_serial[c]++;
          source_busy[c] = 1;
          if (source_mode[c] == 3)
            source_budget[c]--;
        end
      end
      next_tx_valid[c] = source_busy[c];
    end
  endfunction

  function automatic void plan_sinks();
    for (int c = 0; c < CLASSES; c++) begin
      case (sink_mode[c])
        1: next_rx_ready[c] = 0;
        2: next_rx_ready[c] = $urandom_range(1, 100) <= sink_rate[c];
        default: next_rx_ready[c] = 1;
      endcase
      if (ready_drop_at[c] == cycle + 1)
        next_rx_ready[c] = 0;
    end
  endfunction

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    realtime started;
    @(negedge apb_clk);
    started = $realtime;
    apb_started_cycle = cycle;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1;
    waited = 0;
    apb_wait_states = 0;
    apb_dropped = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_in_reset) begin
        apb_dropped = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waited++;
      apb_wait_states = waited;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_dropped) begin
      apb_psel = 0;
      apb_penable = 0;
      error = 1;
      return;
    end
    if (apb_pslverr === 1'bx || (!write && ^apb_prdata === 1'bx))
      fail($sformatf("APB access to %h completes with unknown bits", address));
    if (error && !write && rdata !== 32'd0)
      fail($sformatf("APB read of %h with error returns %h", address, rdata));
    if (address[11:2] != 0 && !error && link_in_reset && started >= link_fall_time + APB_LINK_RESET_SEEN_NS)
      fail($sformatf("APB access to %h completes without error in link reset", address));
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected, input bit error_expected);
    logic [31:0] data;
    bit error;
    apb_access(0, address, 0, data, error);
    if (error != error_expected)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, error_expected));
    else if (!error && data !== expected)
      fail($sformatf("APB read of %h returns %h, expected %h", address, data, expected));
  endtask

  task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
    if (error != error_expected)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("APB read of %h fails", address));
  endtask

  // Sequencing helpers
  task automatic wait_cycles(int n);
    repeat (n) @(posedge link_clk);
  endtask

  // Up again since the last link reset
  task automatic wait_up(int limit);
    int start;
    start = cycle;
    while (!peer.up() || peer.rx_up_cycle <= link_reset_rise || peer.tx_up_cycle <= link_reset_rise
           || cycle < peer.rx_up_cycle + 40 || cycle < peer.tx_up_cycle + 40) begin
      @(posedge link_clk);
      if (cycle - start > limit) begin
        fail("the link does not come up");
        return;
      end
    end
  endtask

  task automatic link_reset(int cycles);
    @(negedge link_clk);
    link_rst_n = 0;
    link_resets++;
    repeat (cycles) @(negedge link_clk);
    link_rst_n = 1;
    // Set here too: a wait right after runs before the edge process
    link_reset_rise = cycle;
  endtask

  task automatic apb_reset(int cycles);
    @(negedge apb_clk);
    apb_rst_n = 0;
    apb_in_reset = 1;
    repeat (cycles) @(negedge apb_clk);
    apb_rst_n = 1;
    apb_in_reset = 0;
  endtask

  task automatic set_sources(int mode, int data_pct);
    for (int c = 0; c < CLASSES; c++) begin
      source_mode[c] = mode;
      source_rate[c] = 50;
      source_data_pct[c] = data_pct;
    end
  endtask

  task automatic set_peer_sources(int mode, int data_pct);
    for (int c = 0; c < CLASSES; c++) begin
      peer_mode[c] = mode;
      peer_data_pct[c] = data_pct;
    end
  endtask

  task automatic set_sinks(int mode);
    for (int c = 0; c < CLASSES; c++) begin
      sink_mode[c] = mode;
      sink_rate[c] = 60;
      peer.sink_ready[c] = 1;
    end
  endtask

  function automatic int waiting_total();
    int total;
    total = 0;
    for (int c = 0; c < CLASSES; c++)
      total += expect_at_dut[c].size() + expect_at_peer[c].size() + peer.ingress[c].size() + source_busy[c];
    return total;
  endfunction

  // Everything offered is delivered, then the counters of both ends agree
  task automatic drain(int limit);
    int start;
    start = cycle;
    set_sources(0, 0);
    set_peer_sources(0, 0);
    set_sinks(0);
    while (cycle - start < limit) begin
      @(posedge link_clk);
      if (waiting_total() == 0 && peer.outstanding() == 0 && cycle - start > 60)
        break;
    end
    wait_cycles(40);
    for (int c = 0; c < CLASSES; c++) begin
      int old_dut;
      int old_peer;
      old_dut = older_entries(expect_at_dut[c], current_epoch());
      old_peer = lost_entries(expect_at_peer[c]);
      if (expect_at_dut[c].size() > old_dut)
        fail($sformatf("class %s: %0d messages from the peer never delivered at fab_rx", class_name(c),
                       expect_at_dut[c].size() - old_dut));
      if (expect_at_peer[c].size() > old_peer)
        fail($sformatf("class %s: %0d messages taken at fab_tx never reach the peer", class_name(c),
                       expect_at_peer[c].size() - old_peer));
      lost_at_dut += old_dut;
      lost_at_peer += old_peer;
      expect_at_dut[c].clear();
      expect_at_peer[c].clear();
      if (source_busy[c])
        fail($sformatf("fab_tx_%s never takes its message", class_name(c)));
    end
    if (peer.outstanding() != 0)
      fail($sformatf("%0d peer flits never acknowledged", peer.outstanding()));
    check_settled();
  endtask

  function automatic int lost_entries(fsb_fifo #(sent_t) fifo);
    int count;
    count = 0;
    for (int i = 0; i < fifo.size(); i++)
      if (loss_allowed(fifo.at(i)))
        count++;
    return count;
  endfunction

  function automatic int older_entries(fsb_fifo #(sent_t) fifo, int epoch);
    int count;
    count = 0;
    for (int i = 0; i < fifo.size(); i++) begin
      sent_t e;
      e = fifo.at(i);
      if (e.epoch < epoch)
        count++;
    end
    return count;
  endfunction

  // At rest the DUT's header counters match what it received and delivered
  function automatic void check_settled();
    if (!peer.up())
      return;
    for (int c = 0; c < CLASSES; c++)
      if (dut_credit_valid && dut_credit_seen[c] != (dut_pool[c] + delivered_since_up[c]) % 256)
        fail($sformatf("DUT credit return of class %s is %0d at rest, expected %0d", class_name(c),
                       dut_credit_seen[c], (dut_pool[c] + delivered_since_up[c]) % 256));
    if (peer.far_ack_record != peer.next_seq)
      fail($sformatf("DUT acknowledges %0d at rest, %0d sent", peer.far_ack_record, peer.next_seq));
    if (peer.far_nak_record != peer.far_rx.nak_count)
      fail($sformatf("DUT NAK count %0d at rest, our copy of its receiver has %0d",
                     peer.far_nak_record, peer.far_rx.nak_count));
  endfunction

  task automatic finish();
    errors += peer.errors;
    $display("delivered at fab_rx %0d %0d %0d %0d %0d, at the peer %0d %0d %0d %0d %0d, lost %0d and %0d at retrains",
             delivered_at_dut[0], delivered_at_dut[1], delivered_at_dut[2], delivered_at_dut[3], delivered_at_dut[4],
             delivered_at_peer[0], delivered_at_peer[1], delivered_at_peer[2], delivered_at_peer[3], delivered_at_peer[4],
             lost_at_dut, lost_at_peer);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  endtask

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    fail("watchdog");
    finish();
  end

  // Tests
  `include "fsb_link_tests.svh"

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    link_reset_min_cycles = $rtoi($ceil(LINK_RESET_MIN_NS / period_ns));
    apb_reset_min_cycles = $rtoi($ceil(APB_RESET_MIN_NS / (10.0 * period_ns)));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained_workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CLASSES; c++) begin
      expect_at_dut[c] = new;
      expect_at_peer[c] = new;
      dut_pool[c] = POOL_DEFAULT;
      tx_valid[c] = 0;
      tx_cmd[c] = '0;
      tx_has_data[c] = 0;
      tx_data[c] = '0;
      rx_ready[c] = 1;
      next_tx_valid[c] = 0;
      next_rx_ready[c] = 1;
      source_message[c] = '0;
    end
    for (int q = 0; q < QUADS; q++) begin
      next_drive[q] = 0;
      driven[q] = 0;
    end
    peer = new("peer");
    void'($value$plusargs("verbose=%d", peer.verbose));
    $display("test %s seed %0d", test_name, seed);
    run_test(test_name);
    finish();
  end

endmodule
