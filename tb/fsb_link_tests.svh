// Runs of fsb_link_tb, one task each, chosen by +test=NAME

task automatic start(int link_cycles, int apb_cycles);
  fork
    begin
      repeat (link_cycles) @(negedge link_clk);
      link_rst_n = 1;
    end
    begin
      repeat (apb_cycles) @(negedge apb_clk);
      apb_rst_n = 1;
      apb_in_reset = 0;
    end
  join
endtask

task automatic bring_up();
  set_sinks(0);
  start(2 * link_reset_min_cycles, 2 * apb_reset_min_cycles);
  wait_up(3000);
endtask

task automatic wait_quiet(int limit);
  int start_cycle;
  start_cycle = cycle;
  while (cycle - start_cycle < limit && (waiting_total() != 0 || peer.outstanding() != 0))
    @(posedge link_clk);
  wait_cycles(20);
endtask

function automatic int fill_tenths(int slots, int flits);
  return flits == 0 ? 0 : (1000 * slots) / (4 * flits);
endfunction

// Saturating traffic for the slot fill, the receive latency and the power of full load
task automatic test_sustained();
  int to_peer;
  int to_dut;
  int lower;
  bring_up();
  set_sources(1, 90);
  set_peer_sources(1, 90);
  wait_cycles(150);
  peer.count_slots = 1;
  measure_latency = 1;
  $display("FIGURE load_from_ns %0d", $rtoi($realtime));
  wait_cycles(800);

  // Data slot pressure: A, B, E and D with data always valid, C idle
  source_mode[2] = 0;
  peer_mode[2] = 0;
  source_data_pct[3] = 100;
  peer_data_pct[3] = 100;
  wait_cycles(800);
  peer.count_slots = 0;
  measure_latency = 0;
  $display("FIGURE load_to_ns %0d", $rtoi($realtime));

  to_peer = fill_tenths(peer.slots_received, peer.flits_received);
  to_dut = fill_tenths(peer.slots_sent, peer.flits_sent);
  lower = to_peer < to_dut ? to_peer : to_dut;
  $display("slot fill %0d.%0d%% towards the peer, %0d.%0d%% towards the DUT", to_peer / 10, to_peer % 10,
           to_dut / 10, to_dut % 10);
  $display("FIGURE slot_fill_pct %0d.%0d", lower / 10, lower % 10);
  $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
  if (rx_latency_count == 0)
    fail("no receive latency measured");
  if (lower < 950)
    fail($sformatf("slot fill %0d.%0d%% under saturating traffic", lower / 10, lower % 10));
  drain(2000);
endtask

// Trained link sending idle flits only
task automatic test_idle();
  bring_up();
  wait_cycles(50);
  $display("FIGURE idle_from_ns %0d", $rtoi($realtime));
  wait_cycles(400);
  $display("FIGURE idle_to_ns %0d", $rtoi($realtime));
  if (peer.far_next_new != 0)
    fail($sformatf("DUT sent %0d payload flits with nothing offered", peer.far_next_new));
  for (int c = 0; c < CLASSES; c++)
    if (delivered_at_dut[c] != 0)
      fail($sformatf("fab_rx_%s delivered with nothing sent", class_name(c)));
  check_settled();
  drain(200);
endtask

// CRC errors both ways, crossing errors, long and stale replays
task automatic test_errors();
  int retrains_before;

  // A larger class A pool at the peer keeps class A flowing through the stale-header case
  peer.pool = '{45, 20, 20, 20, 20};
  bring_up();
  set_sources(1, 50);
  set_peer_sources(1, 50);
  wait_cycles(100);

  // Errors into the DUT's receiver, one field at a time
  for (int field = FIELD_DATA; field <= FIELD_CRC; field++) begin
    peer.tx_fault_field = field;
    peer.tx_fault_payload = 1;
    wait_cycles(120);
  end

  // The peer NAKs the DUT, which replays
  for (int field = FIELD_DATA; field <= FIELD_CRC; field++) begin
    peer.rx_fault_field = field;
    peer.rx_fault_payload = 1;
    wait_cycles(120);
  end
  if (peer.replay_latency_count == 0)
    fail("no replay latency measured");
  $display("FIGURE replay_latency_cycles %0d", peer.replay_latency_max);

  // Long replay: the first replayed flit fails three times while the DUT keeps adding flits
  peer.rx_fault_field = -1;
  peer.fresh_gap_max = 0;
  peer.last_fresh_cycle = cycle;
  peer.measure_fresh_gap = 1;
  peer.rx_fault_replay_first = 3;
  peer.rx_fault_payload = 1;
  wait_cycles(500);
  peer.measure_fresh_gap = 0;
  $display("longest gap between fresh DUT headers %0d cycles", peer.fresh_gap_max);
  if (peer.fresh_gap_max > FRESH_GAP_MAX)
    fail($sformatf("%0d cycles without a fresh header from the DUT during a replay, up to cycle %0d",
                   peer.fresh_gap_max, peer.fresh_gap_end));

  // Stale headers: one flit fails on seven sends, then the next, then the next, while class A credits
  // come back from the peer, so the credit returns in the flits replayed behind them fall more than
  // half the counter range behind. Class A then stalls at the peer: a DUT that took a stale return
  // as fresh sends beyond the peer's pool.
  set_sources(0, 0);
  set_peer_sources(0, 0);
  wait_quiet(1000);
  source_mode[0] = 1;
  peer.tx_fault_field = -1;
  peer.tx_fault_seq = peer.next_seq;
  peer.tx_fault_seq_sends = RETRAIN_NAKS - 1;
  peer.tx_fault_seq_count = RETRAIN_NAKS - 1;
  peer.tx_fault_seq_chain = 3;
  peer.stale_lag_hits = 0;
  peer.stale_lag_max = 0;
  peer.max_messages = 1;
  for (int i = 0; i < 2 * POOL_DEFAULT - 4; i++) begin
    int c;
    c = i % 2 == 0 ? 1 : 4;
    peer.ingress[c].push(random_message(c, peer_serial[c], 0));
    peer_serial[c]++;
  end
  retrains_before = peer.retrains;
  while ((peer.tx_fault_seq_chain > 1 || peer.tx_fault_seq_count > 0) && peer.up()) begin
    @(posedge link_clk);
    if (peer.stale_lag_max >= 128 + IDLE_EVERY)
      peer.sink_ready[0] = 0;
  end
  wait_cycles(100);
  $display("stale class A credit returns up to %0d behind, %0d replayed headers past half the range",
           peer.stale_lag_max, peer.stale_lag_hits);
  if (peer.sink_ready[0])
    fail("no replayed header falls more than half the credit range behind");
  if (peer.retrains != retrains_before)
    fail("the link retrained after seven NAKs in each of three discard states");
  peer.sink_ready[0] = 1;
  peer.tx_fault_seq = -1;
  peer.max_messages = 3;
  wait_cycles(100);

  // Crossing errors with an idle far end, both ways round
  set_sources(0, 0);
  set_peer_sources(0, 0);
  wait_quiet(1500);
  peer_mode[1] = 3;
  peer.tx_fault_payload = 1;
  peer.rx_fault_idle = 1;
  wait_quiet(600);
  source_mode[4] = 3;
  source_budget[4] = 1;
  peer.rx_fault_payload = 1;
  peer.tx_fault_idle = 1;
  wait_quiet(600);

  // Four failing flits and no marker: the DUT searches and stays up
  set_sources(1, 50);
  set_peer_sources(1, 50);
  wait_cycles(50);
  retrains_before = peer.retrains;
  peer.tx_fault_any = HUNT_FAILS;
  wait_cycles(300);
  if (peer.retrains != retrains_before)
    fail("the link retrained after four failing flits without markers");

  // Eight NAKs in one discard state take the DUT back to training
  peer.allow_far_retrain = 1;
  peer.tx_fault_payload = 1;
  peer.tx_fault_replay_first = RETRAIN_NAKS - 1;
  wait_cycles(600);
  if (peer.retrains == retrains_before)
    fail("no retrain after eight NAKs in one discard state");
  wait_up(2000);
  peer.tx_fault_replay_first = 0;
  wait_cycles(200);

  // Eight NAKs from the peer in one discard state: the peer retrains while the DUT replays
  retrains_before = peer.retrains;
  peer.rx_fault_payload = 1;
  peer.rx_fault_replay_first = RETRAIN_NAKS - 1;
  wait_cycles(600);
  if (peer.retrains == retrains_before)
    fail("the peer never retrained during the DUT's replay");
  wait_up(2000);
  peer.rx_fault_replay_first = 0;
  peer.allow_far_retrain = 0;
  wait_cycles(200);
  drain(3000);
endtask

// Lane skew at both edges of the window, bit slips, retrain while up, marker-like payload
task automatic test_training();
  logic [31:0] data;
  for (int l = 0; l < LANES; l++)
    case (l % 4)
      0: peer.skew[l] = 0;
      1: peer.skew[l] = SKEW_MAX_BITS;
      2: peer.skew[l] = 15;
      default: peer.skew[l] = 4 * 16;
    endcase
  set_sinks(0);
  fork
    start(2 * link_reset_min_cycles, 2 * apb_reset_min_cycles);
    begin
      wait_cycles(2 * link_reset_min_cycles + 24);
      for (int l = 0; l < LANES; l++)
        peer.skew[l] += peer.skew[l] == SKEW_MAX_BITS ? -1 : 1;
      wait_cycles(11);
      for (int l = 0; l < LANES; l++)
        peer.skew[l] += l % 2 == 0 ? -1 : 1;
    end
  join
  wait_up(3000);
  set_sources(2, 50);
  set_peer_sources(1, 50);
  wait_cycles(300);

  // The peer retrains with the skew reversed while fab_rx_d holds a message; the DUT must train
  // again and drop it
  sink_mode[3] = 1;
  wait_cycles(20);
  begin
    int drops_before;
    drops_before = valid_drops[3];
    if (rx_valid[3] !== 1'b1)
      fail("fab_rx_d_valid is low with class D stalled");
    peer.allow_far_retrain = 1;
    peer.request_retrain();
    for (int l = 0; l < LANES; l++)
      peer.skew[l] = SKEW_MAX_BITS - peer.skew[l];
    wait_cycles(30);
    wait_up(3000);
    if (valid_drops[3] == drops_before)
      fail("fab_rx_d_valid stays high across the retrain");
  end
  sink_mode[3] = 0;
  peer.allow_far_retrain = 0;
  wait_cycles(300);

  // Payload whose lane words are training markers
  peer_pattern = '0;
  for (int q = 0; q < QUADS; q++) begin
    peer_pattern.data[64 * q + 4 +: 48] = {MARKER, END_MARKER, MARKER};
    peer_pattern.data[64 * q +: 4] = MARKER[15:12];
    peer_pattern.cmd[16 * q +: 16] = MARKER;
  end
  peer_use_pattern = 1;
  begin
    int retrains_before;
    retrains_before = peer.retrains;
    wait_cycles(400);
    if (peer.retrains != retrains_before)
      fail("marker-like payload retrained the link");
  end
  peer_use_pattern = 0;

  apb_read_expect(REG_STATUS, 32'hF, 0);
  apb_read_expect(REG_RETRAINS, 32'd1, 0);
  drain(2000);
endtask

// The stored path reads the oldest queue head first. D and E are stalled while the peer sends them in
// groups of three flits (D and E together, E alone, D alone), so that a read often takes both heads and
// the next two differ in age. Both are then released together, and with ready high throughout no
// delivery may pass an older message of the other class.
task automatic stored_order();
  int classes [2] = '{3, 4};
  int unsigned flit_of [2][POOL_DEFAULT];
  int unsigned taken [2][2 * POOL_DEFAULT];
  int count [2] = '{0, 0};
  int sent [2] = '{0, 0};
  int flits;
  int passed_max;
  int passed_at;
  set_peer_sources(0, 0);
  set_sinks(0);
  wait_quiet(1000);
  sink_mode[3] = 1;
  sink_mode[4] = 1;
  flits = 0;
  while (sent[0] < POOL_DEFAULT || sent[1] < POOL_DEFAULT) begin
    for (int step = 0; step < 3; step++) begin
      bit both;
      int only;
      both = step == 0;
      only = step == 1 ? 1 : 0;
      peer.max_messages = both ? 2 : 1;
      for (int x = 0; x < 2; x++)
        if ((both || x == only) && sent[x] < POOL_DEFAULT) begin
          int c;
          c = classes[x];
          peer.ingress[c].push(random_message(c, peer_serial[c], sent[x] % 3 == 0));
          peer_serial[c]++;
          flit_of[x][sent[x]] = flits;
          sent[x]++;
        end
      while (peer.ingress[3].size() != 0 || peer.ingress[4].size() != 0)
        @(posedge link_clk);
      flits++;
    end
  end
  wait_cycles(40);
  if (expect_at_dut[3].size() != POOL_DEFAULT || expect_at_dut[4].size() != POOL_DEFAULT)
    fail($sformatf("%0d D and %0d E messages held with both stalled, the pools hold %0d each",
                   expect_at_dut[3].size(), expect_at_dut[4].size(), POOL_DEFAULT));

  delivery_log.delete();
  log_deliveries = 1;
  sink_mode[3] = 0;
  sink_mode[4] = 0;
  wait_quiet(500);
  log_deliveries = 0;
  foreach (delivery_log[i])
    for (int x = 0; x < 2; x++)
      if (delivery_log[i].c == classes[x]) begin
        if (count[x] < 2 * POOL_DEFAULT)
          taken[x][count[x]] = delivery_log[i].cycle;
        count[x]++;
      end

  passed_max = 0;
  passed_at = 0;
  if (count[0] != POOL_DEFAULT || count[1] != POOL_DEFAULT)
    fail($sformatf("%0d D and %0d E messages delivered after the release, %0d each sent", count[0], count[1],
                   POOL_DEFAULT));
  for (int x = 0; x < 2; x++)
    for (int k = 0; k < count[x] && k < POOL_DEFAULT; k++) begin
      int passed;
      passed = 0;
      for (int j = 0; j < count[1 - x] && j < POOL_DEFAULT; j++)
        if (flit_of[1 - x][j] < flit_of[x][k] && taken[1 - x][j] > taken[x][k])
          passed++;
      if (passed > passed_max) begin
        passed_max = passed;
        passed_at = taken[x][k];
      end
    end
  $display("stored D and E deliveries pass at most %0d older messages of the other class", passed_max);
  if (passed_max > 0)
    fail($sformatf("a stored delivery at cycle %0d passes %0d older messages of the other class", passed_at,
                   passed_max));
  peer.max_messages = 3;
endtask

// Stalls at fab_rx, single-cycle ready drops, staggered stalls, a full receive stripe
task automatic test_backpressure();
  int baseline;
  int delivered_before [CLASSES];
  bring_up();
  set_sources(1, 50);
  set_peer_sources(1, 80);
  wait_cycles(100);
  measure_latency = 1;
  wait_cycles(200);
  measure_latency = 0;
  baseline = rx_latency_max;
  $display("cut-through latency %0d cycles", baseline);

  // One class stalled, the others flow
  for (int s = 0; s < CLASSES; s++) begin
    sink_mode[s] = 1;
    wait_cycles(60);
    for (int c = 0; c < CLASSES; c++)
      delivered_before[c] = delivered_at_dut[c];
    wait_cycles(200);
    for (int c = 0; c < CLASSES; c++)
      if (c != s && delivered_at_dut[c] - delivered_before[c] < 40)
        fail($sformatf("class %s delivers %0d messages in 200 cycles while %s is stalled", class_name(c),
                       delivered_at_dut[c] - delivered_before[c], class_name(s)));
    sink_mode[s] = 0;
    wait_cycles(60);
  end

  // One-cycle ready drop between two messages of one class in consecutive flits
  set_peer_sources(0, 0);
  wait_quiet(500);
  for (int c = 0; c < CLASSES; c++)
    for (int offset = 0; offset < 8; offset++) begin
      sent_t first;
      for (int i = 0; i < 3; i++)
        peer.ingress[c].push(random_message(c, peer_serial[c] + i, i % 2));
      peer_serial[c] += 3;
      while (peer.sent[c].size() == 0 && expect_at_dut[c].size() == 0)
        @(posedge link_clk);
      @(posedge link_clk);
      first = expect_at_dut[c].head();
      ready_drop_at[c] = first.last_word_cycle + FRONT_CYCLES + 3 + offset;
      wait_cycles(40);
    end
  wait_quiet(500);

  // Staggered stalls, then saturation
  set_peer_sources(1, 80);
  for (int c = 0; c < CLASSES; c++) begin
    sink_mode[c] = 1;
    wait_cycles(40);
  end
  for (int c = 0; c < CLASSES; c++) begin
    sink_mode[c] = 0;
    wait_cycles(40);
  end
  wait_cycles(2 * DRAIN_FLITS);
  peer.flits_sent = 0;
  peer.slots_sent = 0;
  rx_latency_max = -1;
  peer.count_slots = 1;
  measure_latency = 1;
  wait_cycles(64);
  peer.count_slots = 0;
  measure_latency = 0;
  if (fill_tenths(peer.slots_sent, peer.flits_sent) < 950)
    fail($sformatf("slot fill %0d per mille %0d flits after the stalls",
                   fill_tenths(peer.slots_sent, peer.flits_sent), DRAIN_FLITS));
  if (rx_latency_max > baseline)
    fail($sformatf("latency %0d, not back to cut-through %0d, %0d flits after the stalls", rx_latency_max, baseline,
                   DRAIN_FLITS));

  // Every class stalled with one message a flit until the credits run out
  peer.max_messages = 1;
  set_sinks(1);
  wait_cycles(500);
  begin
    int held;
    held = 0;
    for (int c = 0; c < CLASSES; c++) begin
      held += expect_at_dut[c].size();
      if (peer.credits_available(c) != 0)
        fail($sformatf("class %s still has %0d credits with fab_rx stalled", class_name(c),
                       peer.credits_available(c)));
    end
    $display("%0d messages held by the DUT with every class stalled", held);
    if (held != POOL_TOTAL_MAX)
      fail($sformatf("%0d messages held with every class stalled, the pools hold %0d", held, POOL_TOTAL_MAX));
  end

  // With every pool's worth of messages held, idle flits that fail the CRC with their type copies set
  // take the stripe's last three entries until their verdicts
  peer.tx_fault_field = FIELD_TYPE;
  peer.tx_fault_idle = 6;
  wait_cycles(40);
  peer.tx_fault_field = -1;

  // Ready dropping while the stored path drains
  for (int c = 0; c < CLASSES; c++) begin
    sink_mode[c] = 2;
    sink_rate[c] = 50;
  end
  wait_cycles(400);
  peer.max_messages = 3;
  drain(2000);
  stored_order();
  drain(1000);
endtask

// Clock gates: payload after long idle, alternating idle flits, quiet replays, data behind a stall
task automatic test_gating();
  bring_up();
  wait_cycles(300);
  for (int c = 0; c < CLASSES; c++) begin
    peer_mode[c] = 3;
    peer_data_pct[c] = 100;
    source_mode[c] = 3;
    source_budget[c] = 1;
    source_data_pct[c] = 100;
  end
  wait_quiet(400);

  // Payload and idle flits alternating, both ways
  peer.idle_between = 1;
  set_peer_sources(1, 60);
  set_sources(2, 60);
  for (int c = 0; c < CLASSES; c++)
    source_rate[c] = 8;
  wait_cycles(300);
  peer.idle_between = 0;
  set_peer_sources(0, 0);
  set_sources(0, 0);
  wait_quiet(600);

  // One message, a quiet link, and its flit corrupted
  wait_cycles(200);
  peer_mode[3] = 3;
  peer.tx_fault_payload = 1;
  wait_quiet(600);
  wait_cycles(200);
  source_mode[2] = 3;
  source_budget[2] = 1;
  source_data_pct[2] = 100;
  peer.rx_fault_payload = 1;
  wait_quiet(600);

  // D messages behind a low ready while the link goes idle
  sink_mode[3] = 1;
  for (int i = 0; i < 5; i++)
    peer.ingress[3].push(random_message(3, peer_serial[3] + i, i % 2));
  peer_serial[3] += 5;
  wait_cycles(400);
  sink_mode[3] = 0;
  wait_quiet(400);

  // C and D with data always valid and nothing else: the data slot alternates between them
  set_sources(0, 0);
  source_mode[2] = 1;
  source_mode[3] = 1;
  source_data_pct[2] = 100;
  source_data_pct[3] = 100;
  wait_cycles(60);
  data_owners.delete();
  log_data_owners = 1;
  wait_cycles(200);
  log_data_owners = 0;
  begin
    int repeats;
    repeats = 0;
    for (int i = 1; i < data_owners.size(); i++)
      if (data_owners[i] == data_owners[i - 1])
        repeats++;
    $display("%0d flits with data from C and D, %0d with the owner of the flit before", data_owners.size(), repeats);
    if (data_owners.size() < 40 || repeats != 0)
      fail($sformatf("data slot to the same class in %0d of %0d flits with C and D both waiting", repeats,
                     data_owners.size()));
  end
  drain(1000);
endtask

// Resets alone and together, at minimum length, and within an APB transfer
task automatic test_resets();
  logic [31:0] data;
  bit error;
  // Minimum lengths from the start, both together
  set_sinks(0);
  start(link_reset_min_cycles, apb_reset_min_cycles);
  apb_read_expect(REG_ID, ID_VALUE, 0);
  wait_up(3000);
  set_sources(1, 50);
  set_peer_sources(1, 50);
  wait_cycles(200);

  // One error counted before the APB reset
  peer.tx_fault_payload = 1;
  wait_cycles(100);
  apb_read_expect(REG_CRC_ERRORS, 32'd1, 0);

  // APB reset alone in mid-traffic, an access right after
  begin
    int retrains_before;
    retrains_before = peer.retrains;
    apb_reset(2 * apb_reset_min_cycles);
    apb_access(0, REG_ID, 0, data, error);
    if (!error && data !== ID_VALUE)
      fail($sformatf("ID reads %h right after the APB reset", data));
    apb_read_expect(REG_CRC_ERRORS, 32'd1, 0);
    apb_reset(apb_reset_min_cycles);
    apb_read_expect(REG_ID, ID_VALUE, 0);

    // An APB reset in each cycle of a CTRL write; the next access starts right after it
    for (int offset = 0; offset < 6; offset++) begin
      fork
        apb_access(1, REG_CTRL, CTRL_RESET, data, error);
        begin
          repeat (offset) @(negedge apb_clk);
          apb_reset(apb_reset_min_cycles);
        end
      join
      apb_read_expect(REG_CTRL, CTRL_RESET, 0);
    end
    apb_read_expect(REG_CRC_ERRORS, 32'd1, 0);
    if (peer.retrains != retrains_before)
      fail("the link retrained at an APB reset");
  end

  // Link reset alone in mid-traffic: ID stays readable, link-domain accesses fail until it ends
  peer.allow_far_retrain = 1;
  fork
    link_reset(2 * link_reset_min_cycles);
    begin
      @(negedge link_rst_n);
      #(APB_LINK_RESET_SEEN_NS);
      apb_read_expect(REG_CTRL, 32'h0, 1);
      apb_read_expect(REG_ID, ID_VALUE, 0);
    end
  join

  // An access in the first cycle after the reset may still fail; one 40 ns later may not
  apb_access(0, REG_CTRL, 0, data, error);
  if (!error && data !== CTRL_RESET)
    fail($sformatf("CTRL reads %h right after the link reset", data));
  if ($realtime < link_rise_time + APB_LINK_RESET_LAG_NS)
    #(link_rise_time + APB_LINK_RESET_LAG_NS - $realtime);
  apb_read_expect(REG_CTRL, CTRL_RESET, 0);
  wait_up(3000);
  apb_read_expect(REG_CRC_ERRORS, 32'd0, 0);
  wait_cycles(200);

  // The far end goes silent for longer than one marker search, then trains
  peer.silent = 1;
  wait_cycles(4 * HUNT_CYCLES);
  peer.request_retrain();
  peer.silent = 0;
  wait_cycles(30);
  wait_up(3000);
  wait_cycles(100);

  // Markers on quads 0 to 3, and on quads 4 to 7 two searches later, while every flit fails. No one
  // search sees all lanes, so the DUT stays up until the peer trains.
  begin
    int starts_before;
    starts_before = dut_train_starts.size();
    peer.silent = 1;
    wait_cycles(40);
    peer.silent_position = 0;
    peer.silent_train_lanes = {{LANES / 2{1'b0}}, {LANES / 2{1'b1}}};
    wait_cycles(TRAIN_PERIOD);
    peer.silent_train_lanes = '0;
    wait_cycles(2 * HUNT_CYCLES);
    peer.silent_position = 0;
    peer.silent_train_lanes = {{LANES / 2{1'b1}}, {LANES / 2{1'b0}}};
    wait_cycles(TRAIN_PERIOD);
    peer.silent_train_lanes = '0;
    wait_cycles(HUNT_CYCLES);
    if (dut_train_starts.size() != starts_before)
      fail($sformatf("the DUT trains at cycle %0d from markers that no single search could see",
                     dut_train_starts[starts_before]));
    peer.request_retrain();
    peer.silent = 0;
    wait_cycles(30);
    wait_up(3000);
    wait_cycles(100);
  end

  // A link reset returns CTRL and the pools to their reset values
  apb_write_expect(REG_CTRL, 32'h0, 0);
  wait_cycles(300);
  apb_write_expect(REG_POOL_A + 16, 32'd20, 0);
  apb_read_expect(REG_POOL_A + 16, 32'd20, 0);
  link_reset(link_reset_min_cycles);
  if ($realtime < link_rise_time + APB_LINK_RESET_LAG_NS)
    #(link_rise_time + APB_LINK_RESET_LAG_NS - $realtime);
  apb_read_expect(REG_POOL_A + 16, POOL_DEFAULT, 0);
  apb_read_expect(REG_CTRL, CTRL_RESET, 0);
  wait_up(3000);
  wait_cycles(100);

  // Link reset at its minimum length, then both resets at their minimum together
  link_reset(link_reset_min_cycles);
  wait_up(3000);
  wait_cycles(100);
  fork
    link_reset(link_reset_min_cycles);
    apb_reset(apb_reset_min_cycles);
  join
  apb_read_expect(REG_ID, ID_VALUE, 0);
  wait_up(3000);
  wait_cycles(100);

  // A link reset in each APB cycle of a CTRL write
  set_sources(2, 50);
  set_peer_sources(2, 50);
  for (int offset = 0; offset < 10; offset++) begin
    int unsigned done_cycle;
    int unsigned fall_cycle;
    int unsigned rise_cycle;
    fork
      begin
        apb_access(1, REG_CTRL, 32'h0, data, error);
        done_cycle = cycle;
      end
      begin
        repeat (offset) @(negedge apb_clk);
        fall_cycle = cycle;
        link_reset(link_reset_min_cycles);
        rise_cycle = cycle;
      end
    join
    wait_cycles(60);
    apb_access(0, REG_CTRL, 0, data, error);
    if (error)
      fail("CTRL read fails after the link reset");
    else if (data == 32'h0 && done_cycle < rise_cycle)
      fail($sformatf("a CTRL write finished in link reset (offset %0d) and took effect", offset));
    if (data == 32'h0)
      apb_write_expect(REG_CTRL, CTRL_RESET, 0);
    wait_up(3000);
  end

  // Link resets one to three cycles past the minimum in mid-traffic
  for (int extra = 1; extra <= 3; extra++) begin
    link_reset(link_reset_min_cycles + extra);
    wait_up(3000);
    wait_cycles(100);
  end
  peer.allow_far_retrain = 0;
  drain(2000);
endtask

// link_enable cleared inside the DUT's end period. The end period follows the peer's ready after a
// delay that each attempt narrows, and the clear is aimed by its latency while up.
int clear_latency;

task automatic clear_in_end_period();
  bit hit;
  int unsigned delay_low;
  int unsigned delay_high;
  hit = 0;
  delay_low = 0;
  delay_high = 2 * TRAIN_PERIOD;
  for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
    int unsigned end_before;
    int unsigned ready_sent;
    int unsigned end_expected;
    int unsigned landing;
    peer.hold_not_ready = 1;
    apb_write_expect(REG_CTRL, 32'h0, 0);
    wait_cycles(300);
    apb_write_expect(REG_CTRL, 32'h1, 0);
    wait_cycles(2 * TRAIN_PERIOD);
    end_before = dut_end_cycle;
    while (peer.train_position != 0)
      @(posedge link_clk);
    peer.hold_not_ready = 0;
    ready_sent = cycle + 2;
    end_expected = dut_marker_cycle;
    while (end_expected <= ready_sent + (delay_low + delay_high) / 2)
      end_expected += TRAIN_PERIOD;
    while (cycle + clear_latency + 5 < end_expected + TRAIN_PERIOD / 2)
      @(posedge link_clk);
    apb_write_expect(REG_CTRL, 32'h0, 0);
    landing = apb_started_cycle + clear_latency;
    wait_cycles(3 * TRAIN_PERIOD);
    $display("end period from cycle %0d (expected %0d), link_enable clear due at cycle %0d", dut_end_cycle,
             end_expected, landing);
    if (dut_end_cycle == end_before)
      continue;
    if (dut_end_cycle - ready_sent > delay_low + TRAIN_PERIOD)
      delay_low = dut_end_cycle - ready_sent - TRAIN_PERIOD;
    if (dut_end_cycle - ready_sent < delay_high)
      delay_high = dut_end_cycle - ready_sent;
    if (landing >= dut_end_cycle + 4 && landing + 4 <= dut_end_cycle + TRAIN_PERIOD) begin
      bit trained;
      hit = 1;
      trained = 0;
      foreach (dut_train_starts[i])
        if (dut_train_starts[i] == dut_end_cycle + TRAIN_PERIOD)
          trained = 1;
      if (!trained)
        fail($sformatf("link_enable cleared in the end period from cycle %0d, yet no training word follows it",
                       dut_end_cycle));
    end
  end
  if (!hit)
    fail("the link_enable clear never landed inside the DUT's end period");
  wait_cycles(200);
  peer.expect_far_not_ready = 1;
  wait_cycles(2 * TRAIN_PERIOD);
  peer.expect_far_not_ready = 0;
  apb_write_expect(REG_CTRL, 32'h1, 0);
  wait_up(3000);
endtask

// A pool written while STATUS shows RX up and link down. The peer's ready periods are lost, so the DUT
// finishes on the peer's end marker, and its own end period keeps the link down for a period after RX
// is up. The write starts 10 cycles into the peer's end period and reaches the link domain about 25
// cycles in, after RX is up. The register takes it at once, and the credits follow at the next training.
task automatic pool_in_end_window();
  set_sources(0, 0);
  set_peer_sources(0, 0);
  wait_quiet(1000);
  peer.hide_ready = 1;
  peer.request_retrain();
  while (!peer.sending_end)
    @(posedge link_clk);
  wait_cycles(END_WINDOW_DELAY);
  apb_write_expect(REG_POOL_A, 32'd20, 0);
  wait_up(3000);
  peer.hide_ready = 0;
  apb_read_expect(REG_POOL_A, 32'd20, 0);
  if (peer.credits_available(0) != dut_pool[0])
    fail($sformatf("%0d class A credits after a pool write with RX up, %0d before it", peer.credits_available(0),
                   dut_pool[0]));
  apb_write_expect(REG_CTRL, 32'h3, 0);
  dut_pool[0] = 20;
  wait_cycles(50);
  wait_up(3000);
  if (peer.credits_available(0) != dut_pool[0])
    fail($sformatf("%0d class A credits after the next training, the pool is %0d", peer.credits_available(0),
                   dut_pool[0]));
endtask

// Pools written while link_enable is clear, lowered ones first so that the sum rule holds throughout
task automatic set_pools(int pools [CLASSES]);
  set_sources(0, 0);
  set_peer_sources(0, 0);
  wait_quiet(1000);
  apb_write_expect(REG_CTRL, 32'h0, 0);
  wait_cycles(300);
  peer.expect_far_not_ready = 1;
  for (int c = 0; c < CLASSES; c++)
    if (pools[c] < dut_pool[c])
      apb_write_expect(REG_POOL_A + 4 * c, pools[c], 0);
  for (int c = 0; c < CLASSES; c++)
    if (pools[c] > dut_pool[c])
      apb_write_expect(REG_POOL_A + 4 * c, pools[c], 0);
  for (int c = 0; c < CLASSES; c++)
    apb_read_expect(REG_POOL_A + 4 * c, pools[c], 0);
  dut_pool = pools;
  peer.expect_far_not_ready = 0;
  apb_write_expect(REG_CTRL, 32'h1, 0);
  wait_up(3000);
endtask

// Deep receive queues. One class with a pool of 96 and a partner with 29 are stalled; the deep class
// comes one message a flit until it leads by the partner's pool, then the two share flits, so the
// stripe fills to about 90 entries with shared entries at the top. The second round, with pools of
// 102 and 23, fills about 96. The partner is released first and keeps flowing while the deep class
// still holds its half of the shared entries; then the deep class drains and runs behind a ready of
// 50% while the peer keeps sending it, every other class idle.
task automatic deep_queues();
  for (int deep = 0; deep < 2; deep++) begin
    int partner;
    int pools [CLASSES];
    int start_cycle;
    partner = deep + 1;
    pools = '{default: 0};
    pools[deep] = 96 + 6 * deep;
    pools[partner] = POOL_TOTAL_MAX - pools[deep];
    set_pools(pools);
    sink_mode[deep] = 1;
    sink_mode[partner] = 1;
    peer.max_messages = 1;
    peer_mode[deep] = 1;
    start_cycle = cycle;
    while (expect_at_dut[deep].size() < pools[deep] - pools[partner] && cycle - start_cycle < 1000)
      @(posedge link_clk);
    peer.max_messages = 2;
    peer_mode[partner] = 1;
    while ((peer.credits_available(deep) != 0 || peer.credits_available(partner) != 0)
           && cycle - start_cycle < 2000)
      @(posedge link_clk);
    wait_cycles(50);
    if (expect_at_dut[deep].size() + expect_at_dut[partner].size() != POOL_TOTAL_MAX)
      fail($sformatf("%0d class %s and %0d class %s messages held with both stalled, the pools hold %0d",
                     expect_at_dut[deep].size(), class_name(deep), expect_at_dut[partner].size(),
                     class_name(partner), POOL_TOTAL_MAX));
    sink_mode[partner] = 0;
    wait_cycles(300);
    sink_mode[deep] = 0;
    wait_cycles(200);
    sink_mode[deep] = 2;
    sink_rate[deep] = 50;
    wait_cycles(500);
    peer.max_messages = 3;
    set_peer_sources(0, 0);
    sink_mode[deep] = 0;
    wait_quiet(1000);
  end
  set_pools('{POOL_DEFAULT, POOL_DEFAULT, POOL_DEFAULT, POOL_DEFAULT, POOL_DEFAULT});
endtask

function automatic void expect_no_wait_state(logic [11:0] address);
  if (apb_wait_states != 0)
    fail($sformatf("APB access to %h completes after %0d wait states, answered on the APB side", address,
                   apb_wait_states));
endfunction

// Registers
task automatic test_apb();
  logic [31:0] data;
  logic [11:0] unknown [6] = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h040, 12'hFFC};
  logic [11:0] read_only [6] = '{REG_ID, REG_STATUS, REG_CRC_ERRORS, REG_NAKS, REG_REPLAYS, REG_RETRAINS};
  bit error;

  // Reset values with the peer silent, so the link stays down
  peer.silent = 1;
  set_sinks(0);
  start(2 * link_reset_min_cycles, 2 * apb_reset_min_cycles);
  wait_cycles(100);
  apb_read_expect(REG_ID, ID_VALUE, 0);
  apb_read_expect(REG_CTRL, CTRL_RESET, 0);
  apb_read_expect(REG_STATUS, 32'h0, 0);
  for (int c = 0; c < CLASSES; c++)
    apb_read_expect(REG_POOL_A + 4 * c, POOL_DEFAULT, 0);
  for (int i = 0; i < 4; i++)
    apb_read_expect(REG_CRC_ERRORS + 4 * i, 32'h0, 0);
  apb_read_expect(REG_CTRL | 12'h3, CTRL_RESET, 0);

  // A retrain written while the link trains restarts the search and is not counted
  apb_write_expect(REG_CTRL, 32'h3, 0);
  apb_read_expect(REG_CTRL, CTRL_RESET, 0);

  // Unknown offsets and read-only registers, answered with no wait state like ID
  foreach (unknown[i]) begin
    apb_read_expect(unknown[i], 32'h0, 1);
    expect_no_wait_state(unknown[i]);
    apb_write_expect(unknown[i], 32'hFFFF_FFFF, 1);
    expect_no_wait_state(unknown[i]);
  end
  foreach (read_only[i]) begin
    apb_write_expect(read_only[i], 32'hFFFF_FFFF, 1);
    expect_no_wait_state(read_only[i]);
  end
  apb_read_expect(REG_ID, ID_VALUE, 0);
  expect_no_wait_state(REG_ID);
  apb_read_expect(REG_STATUS, 32'h0, 0);
  apb_read_expect(REG_NAKS, 32'h0, 0);

  // The sum rule counts the written value in place of the old one: from the defaults no pool rises alone
  for (int c = 0; c < CLASSES; c++) begin
    int next;
    next = (c + 1) % CLASSES;
    apb_write_expect(REG_POOL_A + 4 * c, POOL_DEFAULT + 1, 1);
    apb_read_expect(REG_POOL_A + 4 * c, POOL_DEFAULT, 0);
    apb_write_expect(REG_POOL_A + 4 * c, POOL_DEFAULT - 1, 0);
    apb_write_expect(REG_POOL_A + 4 * next, POOL_DEFAULT + 1, 0);
    apb_read_expect(REG_POOL_A + 4 * next, POOL_DEFAULT + 1, 0);
    apb_read_expect(REG_POOL_A + 4 * c, POOL_DEFAULT - 1, 0);
    apb_write_expect(REG_POOL_A + 4 * next, POOL_DEFAULT, 0);
    apb_write_expect(REG_POOL_A + 4 * c, POOL_DEFAULT, 0);
  end

  // Pools: writes while down, the sum rule, unused bits
  apb_write_expect(REG_POOL_A, 32'd10, 0);
  apb_write_expect(REG_POOL_A + 4, 32'd41, 1);
  apb_read_expect(REG_POOL_A + 4, POOL_DEFAULT, 0);
  apb_write_expect(REG_POOL_A + 4, 32'd40, 0);
  apb_write_expect(REG_POOL_A + 8, 32'hFFFF_FF00 | 32'd20, 0);
  apb_read_expect(REG_POOL_A + 8, 32'd20, 0);
  apb_write_expect(REG_POOL_A + 12, 32'd31, 1);
  apb_write_expect(REG_POOL_A + 16, 32'd0, 0);
  apb_read_expect(REG_POOL_A, 32'd10, 0);
  apb_read_expect(REG_POOL_A + 4, 32'd40, 0);
  apb_read_expect(REG_POOL_A + 12, POOL_DEFAULT, 0);
  apb_read_expect(REG_POOL_A + 16, 32'd0, 0);
  dut_pool = '{10, 40, 20, POOL_DEFAULT, 0};

  // Up with those pools; class E has no credit towards the DUT
  peer.silent = 0;
  wait_up(3000);
  apb_read_expect(REG_STATUS, 32'hF, 0);
  apb_write_expect(REG_POOL_A, 32'd5, 1);
  apb_read_expect(REG_POOL_A, 32'd10, 0);
  set_sources(1, 50);
  set_peer_sources(1, 50);
  sink_mode[0] = 1;
  wait_cycles(300);
  if (expect_at_dut[0].size() != 10)
    fail($sformatf("%0d class A messages held by the DUT with a pool of 10", expect_at_dut[0].size()));
  if (expect_at_dut[4].size() != 0 || delivered_at_dut[4] != 0)
    fail("class E sent with a pool of 0");
  sink_mode[0] = 0;

  // Counters after isolated errors
  for (int i = 0; i < 3; i++) begin
    peer.tx_fault_payload = 1;
    wait_cycles(150);
  end
  for (int i = 0; i < 2; i++) begin
    peer.rx_fault_payload = 1;
    wait_cycles(150);
  end
  apb_read_expect(REG_CRC_ERRORS, 32'd3, 0);
  apb_read_expect(REG_NAKS, 32'd3, 0);
  apb_read_expect(REG_REPLAYS, 32'd2, 0);
  apb_read_expect(REG_RETRAINS, 32'd0, 0);

  // link_enable cleared holds the DUT in training, not ready
  set_sources(0, 0);
  set_peer_sources(0, 0);
  wait_quiet(1000);
  peer.allow_far_retrain = 1;
  begin
    int starts_before;
    starts_before = dut_train_starts.size();
    apb_write_expect(REG_CTRL, 32'h2, 0);
    wait_cycles(200);
    if (dut_train_starts.size() == starts_before)
      fail("no training word from the DUT after link_enable is cleared");
    else
      clear_latency = dut_train_starts[starts_before] - apb_started_cycle;
    $display("link_enable cleared while up: first training word %0d cycles after the APB access began",
             clear_latency);
  end
  peer.expect_far_not_ready = 1;
  apb_read_expect(REG_CTRL, 32'h0, 0);
  apb_access(0, REG_STATUS, 0, data, error);
  if (data[31:1] != 0)
    fail($sformatf("STATUS %h with link_enable cleared", data));
  if (peer.up())
    fail("the peer is up with the DUT's link_enable cleared");
  wait_cycles(300);
  apb_write_expect(REG_POOL_A + 16, 32'd5, 0);
  dut_pool[4] = 5;
  peer.expect_far_not_ready = 0;
  apb_write_expect(REG_CTRL, 32'h1, 0);
  wait_up(3000);
  apb_read_expect(REG_RETRAINS, 32'd1, 0);

  // A retrain request while up, once
  apb_write_expect(REG_CTRL, 32'h3, 0);
  apb_read_expect(REG_CTRL, CTRL_RESET, 0);
  wait_cycles(50);
  wait_up(3000);
  apb_read_expect(REG_RETRAINS, 32'd2, 0);
  apb_read_expect(REG_STATUS, 32'hF, 0);
  pool_in_end_window();
  clear_in_end_period();
  set_sources(1, 50);
  set_peer_sources(1, 50);
  wait_cycles(200);
  deep_queues();
  peer.allow_far_retrain = 0;
  drain(2000);
endtask

// Cut-through latency of one class A message from the peer, at rest
task automatic one_message_latency(output int latency);
  int earlier;
  earlier = delivered_at_dut[0];
  peer.ingress[0].push(random_message(0, peer_serial[0], 0));
  peer_serial[0]++;
  for (int i = 0; i < 400 && delivered_at_dut[0] == earlier; i++)
    @(posedge link_clk);
  latency = delivered_at_dut[0] == earlier ? -1 : int'(last_latency[0]);
  if (latency < 0)
    fail("a class A message from the peer is never delivered");
  wait_quiet(200);
endtask

// Link reset released at a given word of the peer's training period. The peer trains without
// reporting ready, so its period runs on through the reset.
task automatic reset_at_position(int position, output int ready_cycles);
  int unsigned released;
  peer.hold_not_ready = 1;
  peer.allow_far_retrain = 1;
  peer.request_retrain();
  @(negedge link_clk);
  link_rst_n = 0;
  link_resets++;
  repeat (link_reset_min_cycles) @(negedge link_clk);
  while (peer.train_position != position)
    @(negedge link_clk);
  link_rst_n = 1;
  link_reset_rise = cycle;
  released = cycle;
  while (dut_ready_cycle <= released && cycle < released + 20 * TRAIN_PERIOD)
    @(posedge link_clk);
  ready_cycles = dut_ready_cycle > released ? dut_ready_cycle - released : -1;
  peer.hold_not_ready = 0;
  wait_up(3000);
endtask

// Detection and alignment seen at the pins. Quad 0 trails the other quads by ten words, so its lanes
// are the latest: its elastic FIFO sets the receive latency, which must not move from one retrain to
// the next, and a search that starts between the other quads' marker and its own must settle on the
// next period. Hunts with one lane of quad 0 silent must not find the marker, and the DUT must end its
// training on the peer's ready status alone.
task automatic test_detection();
  int latency_first;
  int latency;
  int ready_cycles;
  int starts_before;
  for (int l = 0; l < LANES; l++)
    peer.skew[l] = l < 4 ? QUAD0_LAG_BITS + 2 * l : (3 * l) % 16;
  bring_up();
  one_message_latency(latency_first);

  // Retrains by the peer, each a cycle later in the FIFO's pointer cycle than the last
  peer.allow_far_retrain = 1;
  for (int k = 0; k < 4; k++) begin
    wait_cycles(41 + k);
    peer.request_retrain();
    wait_cycles(30);
    wait_up(3000);
    one_message_latency(latency);
    if (latency != latency_first)
      fail($sformatf("receive latency %0d cycles after retrain %0d, %0d after the first training", latency, k,
                     latency_first));
  end
  $display("receive latency %0d cycles with quad 0 the latest", latency_first);

  // Link resets released at every eighth word of the peer's period
  for (int position = 0; position < TRAIN_PERIOD; position += 8) begin
    reset_at_position(position, ready_cycles);
    $display("status ready %0d cycles after a link reset released at word %0d of the peer's period", ready_cycles,
             position);
    if (ready_cycles < 0 || ready_cycles > READY_BOUND_CYCLES)
      fail($sformatf("status ready %0d cycles after a link reset released at word %0d of the peer's period",
                     ready_cycles, position));
  end

  // Hunts while every flit fails, each with one lane of quad 0 silent
  peer.silent = 1;
  wait_cycles(40);
  for (int l = 0; l < 4; l++) begin
    starts_before = dut_train_starts.size();
    peer.silent_position = 0;
    peer.silent_train_lanes = ~(LANES'(1) << l);
    wait_cycles(2 * TRAIN_PERIOD);
    peer.silent_train_lanes = '0;
    wait_cycles(HUNT_CYCLES);
    if (dut_train_starts.size() != starts_before)
      fail($sformatf("the DUT trains at cycle %0d from a hunt with lane %0d silent", dut_train_starts[starts_before],
                     l));
  end
  peer.request_retrain();
  peer.silent = 0;
  wait_cycles(30);
  wait_up(3000);

  // Status is the word after the marker: a ready word at a filler position, from a peer that reports
  // not ready, must not end the DUT's training
  begin
    int unsigned end_before;
    end_before = dut_end_cycle;
    peer.hold_not_ready = 1;
    peer.stray_ready_position = 9;
    peer.request_retrain();
    wait_cycles(8 * TRAIN_PERIOD);
    if (dut_end_cycle != end_before)
      fail($sformatf("the DUT sends its end period at cycle %0d on a ready word away from the status position",
                     dut_end_cycle));
    peer.stray_ready_position = 0;
    peer.hold_not_ready = 0;
    wait_up(3000);
  end

  // The peer reports ready and holds its end period back: the DUT must send its own, and drop back to
  // training when the peer's end period never comes
  begin
    int unsigned end_before;
    int unsigned started;
    end_before = dut_end_cycle;
    peer.hold_end = 1;
    peer.request_retrain();
    started = cycle;
    while (dut_end_cycle == end_before && cycle < started + 8 * TRAIN_PERIOD)
      @(posedge link_clk);
    if (dut_end_cycle == end_before)
      fail("no end period from the DUT while the peer reports ready and holds its own");
    else begin
      starts_before = dut_train_starts.size();
      while (dut_train_starts.size() == starts_before && cycle < dut_end_cycle + 12 * TRAIN_PERIOD)
        @(posedge link_clk);
      if (dut_train_starts.size() == starts_before)
        fail("the DUT stays out of training with no end period from the peer");
      else if (dut_train_starts[starts_before] < dut_end_cycle + FINISH_DROP_MIN
               || dut_train_starts[starts_before] > dut_end_cycle + FINISH_DROP_MAX)
        fail($sformatf("the DUT drops back to training %0d cycles after its end marker, waiting for the peer's",
                       dut_train_starts[starts_before] - dut_end_cycle));
      else
        $display("no end period from the peer: the DUT trains again %0d cycles after its end marker",
                 dut_train_starts[starts_before] - dut_end_cycle);
    end
    peer.hold_end = 0;
    wait_up(3000);
  end

  // Quad 0's lane 3 early by 162 bits, so its word lag is near the window's last slot, with a filler
  // word ahead of its marker that differs from the marker in bit 15 only. The lane must train on the
  // marker, and payload between idle stretches must cross it without a NAK.
  begin
    int replays_before;
    int retrains_before;
    peer.decoy_lanes = LANES'(1) << 3;
    peer.decoy_position = TRAIN_PERIOD - 1;
    peer.decoy_word = 16'hFFFE;
    peer.request_retrain();
    peer.skew[3] = 2;
    wait_cycles(30);
    wait_up(3000);
    replays_before = peer.replays_started;
    retrains_before = peer.retrains;
    for (int k = 0; k < 3; k++) begin
      one_message_latency(latency);
      wait_cycles(3 * DESKEW_WORDS);
    end
    for (int k = 0; k < 8; k++) begin
      int c = k % CLASSES;
      peer.ingress[c].push(random_message(c, peer_serial[c], class_has_data_port(c)));
      peer_serial[c]++;
    end
    wait_quiet(400);
    one_message_latency(latency);
    if (peer.replays_started != replays_before)
      fail($sformatf("%0d replays asked by the DUT with quad 0 lane 3 early by 162 bits",
                     peer.replays_started - replays_before));
    if (peer.retrains != retrains_before)
      fail("the link retrains with quad 0 lane 3 early by 162 bits");
    peer.decoy_lanes = '0;
  end
  peer.allow_far_retrain = 0;
  wait_cycles(100);
  drain(1000);
endtask

// Deepest receive stripe. The whole pool of 125 goes to class D, which is stalled while the peer sends
// it one message a flit, so each message holds its own entry except the six in D's egress buffers.
// Six idle flits with their type copies set then fail the CRC back to back and take entries until
// their verdicts. Every message must then come out once, intact and in order.
task automatic test_full_stripe();
  int start_cycle;
  bring_up();
  peer.allow_far_retrain = 1;
  set_pools('{0, 0, 0, POOL_TOTAL_MAX, 0});
  peer.allow_far_retrain = 0;

  peer.max_messages = 1;
  sink_mode[3] = 1;
  for (int i = 0; i < POOL_TOTAL_MAX; i++) begin
    peer.ingress[3].push(random_message(3, peer_serial[3], i % 2 == 1));
    peer_serial[3]++;
  end
  start_cycle = cycle;
  while (peer.ingress_total() != 0 && cycle - start_cycle < 1000)
    @(posedge link_clk);
  wait_cycles(40);
  $display("%0d class D messages held with a pool of %0d", expect_at_dut[3].size(), POOL_TOTAL_MAX);
  if (expect_at_dut[3].size() != POOL_TOTAL_MAX)
    fail($sformatf("%0d class D messages held with fab_rx_d stalled and a pool of %0d", expect_at_dut[3].size(),
                   POOL_TOTAL_MAX));

  peer.tx_fault_field = FIELD_TYPE;
  peer.tx_fault_idle = 6;
  wait_cycles(40);
  peer.tx_fault_field = -1;
  sink_mode[3] = 0;
  wait_quiet(1000);
  peer.max_messages = 3;
  drain(1000);
endtask

task automatic run_test(string name);
  case (name)
    "sustained_workload": test_sustained();
    "idle": test_idle();
    "errors": test_errors();
    "training": test_training();
    "backpressure": test_backpressure();
    "gating": test_gating();
    "resets": test_resets();
    "apb": test_apb();
    "detection": test_detection();
    "full_stripe": test_full_stripe();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask
