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

// Idle flits again after traffic both ways, so the header counters in the idle flits are away
// from their start values; the power check measures this window for information
task automatic test_idle_after_traffic();
  int unsigned dut_flits;
  int delivered_before [CLASSES];
  bring_up();
  set_sources(1, 50);
  set_peer_sources(1, 50);
  wait_cycles(300);
  drain(2000);
  wait_cycles(50);
  dut_flits = peer.far_next_new;
  delivered_before = delivered_at_dut;
  $display("idle after %0d payload flits from the DUT and %0d from the peer", dut_flits, peer.next_seq);
  if (dut_flits == 0 || peer.next_seq == 0)
    fail("no payload flits before the idle window");
  $display("FIGURE idle_after_from_ns %0d", $rtoi($realtime));
  wait_cycles(400);
  $display("FIGURE idle_after_to_ns %0d", $rtoi($realtime));
  if (peer.far_next_new != dut_flits)
    fail($sformatf("DUT sent %0d payload flits with nothing offered", peer.far_next_new - dut_flits));
  for (int c = 0; c < CLASSES; c++)
    if (delivered_at_dut[c] != delivered_before[c])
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
    "idle_after_traffic": test_idle_after_traffic();
    "errors": test_errors();
    "training": test_training();
    "backpressure": test_backpressure();
    "gating": test_gating();
    "resets": test_resets();
    "apb": test_apb();
    "detection": test_detection();
    "full_stripe": test_full_stripe();
    "nak_replay": test_nak_replay();
    "retrain_races": test_retrain_races();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask

// Peer retrain that keeps its receiver counters until the DUT's end marker. The peer's end period
// comes first, and we start the retrain at a word of the DUT's period (offset) that makes the DUT run
// a whole period of its own before its end period. Its receiver then decodes the old counters in
// several idle flits while its transmitter still trains.
task automatic retrain_keeping_counters(int offset);
  int unsigned kept_nak;
  int kept_flits;
  while ((cycle - dut_marker_cycle) % TRAIN_PERIOD != offset)
    @(posedge link_clk);
  kept_nak = peer.rx.nak_count;
  kept_flits = peer.kept_flits;
  peer.allow_far_retrain = 1;
  peer.hide_ready = 1;
  peer.retrain_keeping_counters();
  wait_cycles(30);
  wait_up(3000);
  peer.hide_ready = 0;
  peer.allow_far_retrain = 0;
  $display("peer sends %0d flits with its kept counters before the DUT's end marker", peer.kept_flits - kept_flits);
  if (peer.kept_flits - kept_flits < 2)
    fail($sformatf("peer sends %0d flits with its kept counters before the DUT's end marker",
                   peer.kept_flits - kept_flits));
  if (peer.first_far_echo !== 8'd0)
    fail($sformatf("first DUT flit after training carries echo %0d, the peer kept NAK count %0d through it",
                   peer.first_far_echo, kept_nak));
endtask

task automatic retrain(int offset);
  while ((cycle - dut_marker_cycle) % TRAIN_PERIOD != offset)
    @(posedge link_clk);
  peer.allow_far_retrain = 1;
  peer.request_retrain();
  wait_cycles(30);
  wait_up(3000);
  peer.allow_far_retrain = 0;
endtask

// Quiet link, retrain losses aside
function automatic bit settled();
  if (peer.outstanding() != 0 || peer.far_next_new != peer.rx.expected)
    return 0;
  for (int c = 0; c < CLASSES; c++)
    if (source_busy[c] || peer.ingress[c].size() != 0
        || expect_at_dut[c].size() != older_entries(expect_at_dut[c], current_epoch())
        || expect_at_peer[c].size() != lost_entries(expect_at_peer[c]))
      return 0;
  return 1;
endfunction

task automatic wait_settled(int limit);
  int start_cycle;
  start_cycle = cycle;
  while (cycle - start_cycle < limit && !settled())
    @(posedge link_clk);
  wait_cycles(20);
endtask

task automatic send_budget(int c, int messages);
  int start_cycle;
  source_mode[c] = 3;
  source_budget[c] = messages;
  start_cycle = cycle;
  while (source_budget[c] != 0 && cycle - start_cycle < 400)
    @(posedge link_clk);
  wait_settled(400);
endtask

task automatic wait_peer_replaying(int limit);
  int start_cycle;
  start_cycle = cycle;
  while (!peer.replaying && cycle - start_cycle < limit)
    @(posedge link_clk);
endtask

// Kept credit return and acknowledge
task automatic kept_credit_and_acknowledge(int unsigned kept_ack, int unsigned kept_credit);
  int unsigned nak_flit;
  int starts_before;
  int naks_before;
  int start_cycle;

  // B stalled at the peer, A and B offered, a flit below the kept acknowledge failing
  peer.sink_ready[1] = 0;
  source_mode[0] = 1;
  source_mode[1] = 1;
  start_cycle = cycle;
  while (peer.far_next_new + 4 < kept_ack && cycle - start_cycle < 200)
    @(posedge link_clk);
  naks_before = peer.naks_issued;
  starts_before = peer.far_replay_starts;
  peer.rx_fault_payload = 1;
  while (peer.naks_issued == naks_before && cycle - start_cycle < 300)
    @(posedge link_clk);
  nak_flit = peer.rx.expected;
  wait_cycles(100);
  if (peer.naks_issued == naks_before)
    fail("no NAK from the peer after training");
  else if (peer.far_replay_starts == starts_before)
    fail($sformatf("DUT never replays after training for a NAK at flit %0d", nak_flit));
  else if (peer.far_replay_start_seq != nak_flit)
    fail($sformatf("DUT replays from flit %0d after training for a NAK at flit %0d, the peer kept acknowledge %0d",
                   peer.far_replay_start_seq, nak_flit, kept_ack));
  if (peer.pending[1].size() != peer.pool[1])
    fail($sformatf("peer holds %0d class B messages from the DUT after training with a pool of %0d, it kept a credit return of %0d",
                   peer.pending[1].size(), peer.pool[1], kept_credit));
  set_sources(0, 0);
  peer.sink_ready[1] = 1;
  wait_settled(600);
endtask

// Replay counter
task automatic replays_counted();
  logic [31:0] replays;
  logic [31:0] data;
  int naks_before;
  int starts_before;
  apb_read(REG_REPLAYS, replays);
  naks_before = peer.naks_issued;
  starts_before = peer.far_replay_starts;
  for (int i = 0; i < 3; i++) begin
    peer.rx_fault_idle = 1;
    wait_cycles(60);
  end
  if (peer.naks_issued - naks_before != 3)
    fail($sformatf("%0d NAKs from the peer for three failing idle flits", peer.naks_issued - naks_before));
  if (peer.far_replay_starts != starts_before)
    fail("DUT replays with nothing unacknowledged");
  apb_read(REG_REPLAYS, data);
  if (data != replays)
    fail($sformatf("REPLAYS reads %0d after three NAKs with nothing to replay, %0d before them", data, replays));

  // One failing payload flit
  peer.rx_fault_payload = 1;
  send_budget(1, 1);
  if (peer.far_replay_starts != starts_before + 1)
    fail($sformatf("%0d replays seen for one failing payload flit", peer.far_replay_starts - starts_before));
  apb_read(REG_REPLAYS, data);
  if (data != replays + 1)
    fail($sformatf("REPLAYS reads %0d after one replay, %0d before it", data, replays));
endtask

// NAK and acknowledge in one header. A peer flit fails, so the peer's headers stay stale until its
// replay ends while the DUT's flits keep arriving. A DUT flit that fails during that replay gives a NAK
// that first shows in the peer's first fresh header, with an acknowledge well ahead of the DUT's.
task automatic nak_with_acknowledge(bit read_replays);
  logic [31:0] replays;
  logic [31:0] data;
  int reached;
  int starts_before;

  // Traffic both ways
  set_sources(1, 50);
  set_peer_sources(1, 50);
  wait_cycles(60);
  reached = peer.starts_with_ack;
  peer.tx_fault_payload = 1;
  wait_peer_replaying(200);
  peer.rx_fault_payload = 1;
  wait_cycles(90);
  if (peer.starts_with_ack == reached)
    fail("no replay of the DUT answered a NAK whose header also acknowledged flits");

  // Every DUT flit acknowledged in that header
  set_sources(0, 0);
  wait_cycles(80);
  if (read_replays)
    apb_read(REG_REPLAYS, replays);
  reached = peer.all_acked_naks;
  starts_before = peer.far_replay_starts;
  for (int c = 0; c < CLASSES; c++) begin
    source_mode[c] = 3;
    source_budget[c] = 2;
  end
  peer.tx_fault_payload = 1;
  wait_peer_replaying(200);
  peer.rx_fault_idle = 1;
  wait_cycles(90);
  if (peer.all_acked_naks == reached)
    fail("no NAK of the peer whose header acknowledged every DUT flit");
  if (peer.far_replay_starts != starts_before)
    fail($sformatf("DUT replays from flit %0d for a NAK whose header acknowledged every flit",
                   peer.far_replay_start_seq));
  if (read_replays) begin
    apb_read(REG_REPLAYS, data);
    if (data != replays)
      fail($sformatf("REPLAYS reads %0d after a NAK that started no replay, %0d before it", data, replays));
  end
endtask

// Restart with an acknowledge in the NAK's header. The DUT sends class A alone, and the first flit and
// the idle flit of three replays in a row fail, so that the last replay grows to about 40 flits. A
// peer flit that fails as it starts makes the DUT NAK, which the peer only learns from that replay's
// idle flit. The peer then replays with stale headers and NAKs the next replayed flit, so its first
// fresh header brings the NAK with a new acknowledge while the DUT is still replaying.
task automatic restart_with_acknowledge();
  int reached;
  int starts;
  int start_cycle;
  set_sources(0, 0);
  source_mode[0] = 1;
  set_peer_sources(1, 50);
  wait_cycles(40);
  reached = peer.restarts_with_ack;
  peer.rx_fault_replay_first = 3;
  peer.rx_fault_payload = 1;
  start_cycle = cycle;
  for (int k = 0; k <= 3; k++) begin
    starts = peer.far_replay_starts;
    while (peer.far_replay_starts == starts && cycle - start_cycle < 600)
      @(posedge link_clk);
    peer.rx_fault_idle = k < 3;
  end
  wait_cycles(2);
  peer.tx_fault_payload = 1;
  wait_cycles(20);
  while (!(peer.replaying && peer.rx.answered) && cycle - start_cycle < 800)
    @(posedge link_clk);
  peer.rx_fault_payload = 1;
  wait_cycles(90);
  if (peer.restarts_with_ack == reached)
    fail("no restart of a DUT replay for a NAK whose header also acknowledged flits");
  set_sources(0, 0);
  set_peer_sources(0, 0);
  wait_settled(600);
endtask

// Peer headers with kept counters after the DUT's first flit. The peer's headers carry its old
// acknowledge, NAK count and credit returns for LATE_KEPT_CYCLES after it sees the DUT's end marker, as
// from a peer whose receiver comes up late, so that the DUT decodes the last of them 20 to 40 cycles
// after its first flit, with its transmitter up but well inside the two periods of closed records.
localparam int LATE_KEPT_CYCLES = 56;
localparam int LATE_DECODE_MIN = 20;
localparam int LATE_DECODE_MAX = 40;
// Pools held at the peer and the first payload flit NAKed, watched this long after the DUT's first flit
localparam int LATE_HOLD_CYCLES = 160;

task automatic late_kept_counters();
  int unsigned kept_ack;
  int unsigned kept_nak;
  int unsigned kept_credit [CLASSES];
  int late_before;
  int naks_before;
  int starts_before;
  bit nak_seen;
  int unsigned nak_flit;
  int unsigned first_flit;
  int decoded;
  int start_cycle;
  bit overrun [CLASSES];

  // Old counters that a DUT with open records would take, each unlike its value after training
  kept_ack = peer.rx.expected;
  kept_nak = peer.rx.nak_count;
  kept_credit = peer.credit_return;
  $display("peer keeps acknowledge %0d, NAK count %0d and credit returns %0d %0d %0d %0d %0d until %0d cycles after the DUT's end marker",
           kept_ack, kept_nak, kept_credit[0], kept_credit[1], kept_credit[2], kept_credit[3], kept_credit[4],
           LATE_KEPT_CYCLES);
  if (!advances(kept_ack, 0, 10) || !advances(kept_nak, 0, 8) || peer.rx.discarding)
    fail($sformatf("peer counters before the retrain: acknowledge %0d, NAK %0d, discarding %0b", kept_ack, kept_nak,
                   peer.rx.discarding));
  for (int c = 1; c < CLASSES; c++)
    if (!advances(kept_credit[c], peer.pool[c], 8))
      fail($sformatf("peer class %s credit return %0d before the retrain, pool %0d", class_name(c), kept_credit[c],
                     peer.pool[c]));

  // Retrain with the peer's first NAK aimed at the DUT's first payload flit
  while ((cycle - dut_marker_cycle) % TRAIN_PERIOD != 20)
    @(posedge link_clk);
  late_before = peer.late_kept_flits;
  naks_before = peer.naks_issued;
  starts_before = peer.far_replay_starts;
  peer.allow_far_retrain = 1;
  peer.hide_ready = 1;
  peer.kept_late_cycles = LATE_KEPT_CYCLES;
  peer.expect_zero_echo = 1;
  peer.rx_fault_payload = 1;
  peer.retrain_keeping_counters();
  start_cycle = cycle;
  while (monitor_framing && cycle - start_cycle < 200)
    @(posedge link_clk);

  // B to E offered from training on, against held pools
  for (int c = 0; c < CLASSES; c++)
    peer.sink_ready[c] = 0;
  for (int c = 1; c < CLASSES; c++) begin
    source_mode[c] = 1;
    source_data_pct[c] = 50;
  end
  overrun = '{default: 0};
  while (!(monitor_framing && peer.up()) && cycle - start_cycle < 3000)
    @(posedge link_clk);
  first_flit = framing_since;
  while (cycle < first_flit + LATE_HOLD_CYCLES && cycle - start_cycle < 3000) begin
    @(posedge link_clk);
    if (peer.naks_issued != naks_before && !nak_seen) begin
      nak_seen = 1;
      nak_flit = peer.rx.expected;
    end
    for (int c = 0; c < CLASSES; c++)
      if (sent_in_session[c] > peer.pool[c] && !overrun[c]) begin
        overrun[c] = 1;
        fail($sformatf("DUT sends %0d class %s messages after training against the peer's pool of %0d", sent_in_session[c],
                       class_name(c), peer.pool[c]));
      end
  end
  peer.hide_ready = 0;
  peer.allow_far_retrain = 0;
  peer.kept_late_cycles = 0;

  // Stale headers where the records must still be closed
  decoded = int'(peer.late_kept_last_word + FRONT_CYCLES + NAK_ACCEPT_CYCLES) - int'(first_flit);
  $display("peer sends %0d flits with its kept counters after the DUT's end marker, the last decoded %0d cycles after the DUT's first flit",
           peer.late_kept_flits - late_before, decoded);
  if (!peer.up() || !monitor_framing)
    fail("the link does not come up");
  else if (decoded < LATE_DECODE_MIN || decoded > LATE_DECODE_MAX)
    fail($sformatf("the DUT decodes the peer's last header with kept counters %0d cycles after its first flit, not %0d to %0d",
                   decoded, LATE_DECODE_MIN, LATE_DECODE_MAX));

  // A pool's worth each, and a replay from the flit NAKed
  for (int c = 1; c < CLASSES; c++)
    if (sent_in_session[c] != peer.pool[c] && !overrun[c])
      fail($sformatf("DUT sends %0d class %s messages after training with the peer's pool of %0d held", sent_in_session[c],
                     class_name(c), peer.pool[c]));
  if (peer.naks_issued == naks_before)
    fail("no NAK from the peer after training");
  else if (peer.far_replay_starts == starts_before)
    fail($sformatf("DUT never replays for the peer's first NAK after training, at flit %0d, its old NAK count being %0d",
                   nak_flit, kept_nak));
  else if (peer.far_replay_start_seq != nak_flit)
    fail($sformatf("DUT replays from flit %0d for the peer's first NAK after training, at flit %0d", peer.far_replay_start_seq,
                   nak_flit));
  if (peer.rx.discarding)
    fail($sformatf("peer's NAK %0d after training is still unanswered", peer.rx.nak_count));
  peer.expect_zero_echo = 0;
  set_sources(0, 0);
  for (int c = 0; c < CLASSES; c++)
    peer.sink_ready[c] = 1;
  wait_settled(600);
endtask

// A peer retrain over a long channel. From the retrain on, the channel takes LONG_CHANNEL_CYCLES each
// way, and the peer keeps its counters through training but sends 0 in their place until its receiver
// is up. It holds its end period until LONG_END_HOLD_CYCLES after the DUT's first flit, so its end
// marker is still on its way for about the channel's length while the DUT's transmitter is up, and
// POOL_A is lowered then. A DUT that returns its pools before its receiver is up gives the peer the
// old pool of class A.
localparam int LONG_CHANNEL_CYCLES = 95;
localparam int LONG_END_HOLD_CYCLES = 16;
localparam int LONG_NAKS = 5;
localparam int LONG_POOL_A = 10;
localparam int LONG_FULL_RATE_CYCLES = 200;
// DUT flits that must leave before the peer's end marker reaches its pins, or the case missed its point
localparam int LONG_EARLY_FLITS_MIN = 30;

// The peer never holds more credits of a class than the DUT's pool and deliveries allow
function automatic void check_credit_held(ref bit overrun [CLASSES]);
  if (peer.tx_state != TX_UP)
    return;
  for (int c = 0; c < CLASSES; c++)
    if (!overrun[c] && advances(peer.credit_record[c], (dut_pool[c] + delivered_since_up[c]) % 256, 8)) begin
      overrun[c] = 1;
      fail($sformatf("peer holds %0d class %s credits, where the DUT's pool of %0d allows %0d", peer.credits_available(c),
                     class_name(c), dut_pool[c],
                     mod_distance(dut_pool[c] + delivered_since_up[c], peer.credit_used[c], 8)));
    end
endfunction

task automatic long_channel_retrain();
  logic [31:0] status;
  int naks_before;
  int starts_before;
  int latency_count;
  int latency_max;
  int retrains_before;
  int training_starts;
  int early_before;
  int unsigned retrained;
  int unsigned first_flit;
  int unsigned nak_flit;
  int unsigned written;
  int start_cycle;
  bit overrun [CLASSES];

  // Traffic both ways at half rate, and five NAKs of the peer, each answered by a replay
  set_sources(2, 50);
  set_peer_sources(1, 50);
  peer.idle_between = 1;
  wait_cycles(10);
  start_cycle = cycle;
  naks_before = peer.naks_issued;
  starts_before = peer.far_replay_starts;
  for (int i = 0; i < LONG_NAKS; i++) begin
    int naks;
    int starts;
    naks = peer.naks_issued;
    starts = peer.far_replay_starts;
    peer.rx_fault_payload = 1;
    while ((peer.naks_issued == naks || peer.far_replay_starts == starts || peer.rx.discarding)
           && cycle - start_cycle < 150 * LONG_NAKS)
      @(posedge link_clk);
  end
  if (peer.naks_issued - naks_before != LONG_NAKS || peer.far_replay_starts - starts_before != LONG_NAKS)
    fail($sformatf("%0d NAKs from the peer and %0d replays of the DUT for %0d failing payload flits",
                   peer.naks_issued - naks_before, peer.far_replay_starts - starts_before, LONG_NAKS));

  // The peer retrains over the long channel with its end period held
  $display("peer keeps NAK count %0d through its retrain over a channel of %0d cycles each way", peer.rx.nak_count,
           LONG_CHANNEL_CYCLES);
  judge_early_headers = 1;
  early_before = early_headers;
  peer.delay_to_far = LONG_CHANNEL_CYCLES;
  peer.delay_from_far = LONG_CHANNEL_CYCLES;
  peer.zero_counters_until_up = 1;
  peer.hold_end = 1;
  peer.allow_far_retrain = 1;
  peer.retrain_keeping_counters();
  peer.pool = '{default: POOL_DEFAULT};
  retrained = cycle;
  while (!(monitor_framing && framing_since > retrained) && cycle - retrained < 2000)
    @(posedge link_clk);
  first_flit = framing_since;

  // POOL_A lowered while the DUT's transmitter is up and its receiver is not
  fork
    begin
      while (cycle < first_flit + LONG_END_HOLD_CYCLES)
        @(posedge link_clk);
      peer.hold_end = 0;
    end
    begin
      apb_write_expect(REG_POOL_A, LONG_POOL_A, 0);
      written = apb_started_cycle;
    end
  join
  dut_pool[0] = LONG_POOL_A;
  apb_read(REG_STATUS, status);
  $display("DUT's first flit at cycle %0d, POOL_A written %0d from cycle %0d, then STATUS %h", first_flit, LONG_POOL_A,
           written, status);
  if (status[3:1] != 3'b010)
    fail($sformatf("STATUS reads %h after the pool write, not the transmitter up with the receiver down", status));

  // Every class at full rate from link-up, then one DUT payload flit fails at the peer
  set_sources(1, 50);
  peer.idle_between = 0;
  wait_up(3000);
  peer.allow_far_retrain = 0;
  $display("DUT sends %0d flits before the peer's end marker reaches its pins", early_headers - early_before);
  if (early_headers - early_before < LONG_EARLY_FLITS_MIN)
    fail($sformatf("DUT sends only %0d flits before the peer's end marker reaches its pins",
                   early_headers - early_before));
  retrains_before = peer.retrains;
  training_starts = dut_train_starts.size();
  overrun = '{default: 0};
  start_cycle = cycle;
  while (cycle - start_cycle < LONG_FULL_RATE_CYCLES) begin
    @(posedge link_clk);
    check_credit_held(overrun);
  end
  naks_before = peer.naks_issued;
  starts_before = peer.far_replay_starts;
  latency_count = peer.replay_latency_count;
  latency_max = peer.replay_latency_max;
  peer.replay_latency_max = -1;
  peer.rx_fault_payload = 1;
  set_sources(0, 0);
  set_peer_sources(0, 0);
  while (peer.naks_issued == naks_before && cycle - start_cycle < LONG_FULL_RATE_CYCLES + 200) begin
    @(posedge link_clk);
    check_credit_held(overrun);
  end
  nak_flit = peer.rx.expected;
  while ((peer.far_replay_starts == starts_before || peer.rx.discarding)
         && cycle - start_cycle < LONG_FULL_RATE_CYCLES + 800) begin
    @(posedge link_clk);
    check_credit_held(overrun);
  end
  $display("peer NAK %0d at flit %0d, replayed from flit %0d with a latency of %0d cycles", peer.rx.nak_count, nak_flit,
           peer.far_replay_start_seq, peer.replay_latency_max);
  if (peer.replay_latency_max < latency_max)
    peer.replay_latency_max = latency_max;
  if (peer.naks_issued == naks_before)
    fail("no NAK from the peer after training over the long channel");
  else if (peer.rx.nak_count != 1)
    fail($sformatf("peer's first NAK after training carries count %0d", peer.rx.nak_count));
  else if (peer.far_replay_starts == starts_before || peer.rx.discarding)
    fail($sformatf("DUT never answers the peer's NAK 1 at flit %0d", nak_flit));
  else if (peer.far_replay_start_seq != nak_flit)
    fail($sformatf("DUT replays from flit %0d for the peer's NAK at flit %0d", peer.far_replay_start_seq, nak_flit));
  else if (peer.replay_latency_count == latency_count)
    fail("no replay latency measured for the peer's NAK 1");
  if (peer.retrains != retrains_before || dut_train_starts.size() != training_starts)
    fail("the link retrains after training over the long channel");
endtask

// Replays and NAKs: the peer's counters across a retrain, the replay counter, and a NAK with an
// acknowledge in one header. The peer's retrains start at words 20 and 21 of the DUT's training period,
// which puts the peer's flits in each of the two phases against the DUT's own.
task automatic test_nak_replay();
  int unsigned kept_ack;
  int unsigned kept_credit;
  int retrains_before;
  int naks_before;
  int starts_before;
  peer.pool = '{101, 6, 6, 6, 6};
  bring_up();
  peer.judge_replays = 1;

  // Peer counters away from zero
  send_budget(1, 12);
  kept_ack = peer.rx.expected;
  kept_credit = peer.credit_return[1];
  $display("peer keeps acknowledge %0d and class B credit return %0d through its retrain", kept_ack, kept_credit);
  if (kept_ack < 8 || peer.rx.nak_count != 0 || kept_credit <= peer.pool[1])
    fail($sformatf("peer counters before the retrain: acknowledge %0d, NAK %0d, class B credit return %0d",
                   kept_ack, peer.rx.nak_count, kept_credit));
  retrain_keeping_counters(20);
  retrains_before = peer.retrains;
  kept_credit_and_acknowledge(kept_ack, kept_credit);

  // Same phase again after a failure
  if (peer.retrains != retrains_before || peer.rx.discarding)
    retrain(20);
  replays_counted();
  nak_with_acknowledge(1);
  restart_with_acknowledge();

  // Kept NAK count, other phase
  if (peer.rx.nak_count == 0)
    fail("peer NAK count is 0 before the retrain");
  retrain_keeping_counters(21);
  retrains_before = peer.retrains;
  naks_before = peer.naks_issued;
  starts_before = peer.far_replay_starts;
  peer.rx_fault_payload = 1;
  send_budget(1, 1);
  if (peer.naks_issued == naks_before)
    fail("no NAK from the peer after training");
  else if (peer.far_replay_starts == starts_before || peer.rx.discarding)
    fail($sformatf("DUT never answers the peer's NAK %0d after training (%0d flits sent)", peer.rx.nak_count,
                   peer.far_next_new));
  if (peer.retrains != retrains_before || peer.rx.discarding)
    retrain(21);
  nak_with_acknowledge(0);
  restart_with_acknowledge();
  late_kept_counters();
  drain(2000);
  long_channel_retrain();
  drain(2000);
endtask

// Retrains with messages waiting in the DUT, and APB accesses racing a link reset

// The peer's pools for messages that wait long for credit, and how often its fab_rx is then ready
localparam int SLOW_POOLS [CLASSES] = '{1, 2, 3, 1, 2};
localparam int SLOW_RETURN_PCT = 15;
// The peer's fab_rx held off until every class has waited well past PACK_CYCLES for credit
localparam int CREDIT_STALL_CYCLES = 30;
// First replayed flits that the peer fails, fewer than would retrain it
localparam int REPLAY_FAULTS = 3;
// Link reset starts after a raced access is issued, every 7 ns across a read, which meets seven of
// the ten 1 ns phases of apb_clk. Pool writes are raced at the fourth and sixth start, where the link
// side has answered a read and the APB side has not yet taken the answer.
localparam real RACE_FIRST_NS = 4.5;
localparam real RACE_STEP_NS = 7.0;
localparam int RACE_POINTS = 7;
localparam int RACE_WRITE_POINTS [2] = '{3, 5};
// POOL_A before a raced read. A write of 45 to POOL_A is accepted only with POOL_B lowered to 5, and
// one of 20 is refused only with POOL_A at 5 and POOL_B at 45.
localparam logic [31:0] RACE_POOL = 32'd18;
localparam logic [31:0] RACE_WRITE_TAKEN = 32'd45;
localparam logic [31:0] RACE_POOL_B_LOW = 32'd5;
localparam logic [31:0] RACE_WRITE_REFUSED = 32'd20;
localparam logic [31:0] RACE_POOL_A_LOW = 32'd5;
localparam logic [31:0] RACE_POOL_B_HIGH = 32'd45;

typedef struct {
  message_t message;
  int unsigned taken;
  bit owed;
  bit may_lose;
  int unsigned start;
} waiting_t;

// Watch of fab_tx and phy_tx_data
bit watch_on = 0;
bit watch_framing = 0;
int watch_countdown = 0;
bit watch_beat = 0;
logic [511:0] watch_beat0 = '0;
int unsigned watch_beat0_cycle = 0;
int unsigned watch_next_seq = 0;
bit watch_fresh_seen = 0;
header_t watch_fresh;
int unsigned watch_first_payload = 0;
bit watch_replayed = 0;
int unsigned watch_starts [$];
int watch_owed = 0;
int watch_owed_sent = 0;
int watch_owed_age_max = 0;
int watch_cuts = 0;
fsb_fifo #(waiting_t) watch_waiting [CLASSES];

// Slow credit returns: the peer's fab_rx ready drawn every cycle
int slow_return_pct = 0;

always @(posedge link_clk) begin
  if (slow_return_pct > 0)
    for (int c = 0; c < CLASSES; c++)
      peer.sink_ready[c] = $urandom_range(1, 100) <= slow_return_pct;
  if (watch_on)
    watch_step();
end

// Classes of a flit, for messages
function automatic string flit_classes(header_t h);
  string text;
  text = "";
  for (int s = 0; s < 3; s++)
    if (h.slot[s] != 0 && h.slot[s] <= CLASSES)
      text = {text, text == "" ? "classes " : " ", class_name(h.slot[s] - 1)};
  if (h.owner != 0 && h.slot[h.owner - 1] != 0 && h.slot[h.owner - 1] <= CLASSES)
    text = {text, ", ", class_name(h.slot[h.owner - 1] - 1), " with data"};
  return text;
endfunction

// Messages taken, then the DUT's flits
function automatic void watch_step();
  logic [511:0] word;
  flit_t f;
  for (int c = 0; c < CLASSES; c++)
    if (tx_valid[c] === 1'b1 && tx_ready[c] === 1'b1) begin
      waiting_t w;
      w.message.cmd = tx_cmd[c];
      w.message.has_data = class_has_data_port(c) ? tx_has_data[c] : 1'b0;
      w.message.data = tx_data[c];
      w.taken = cycle;
      w.owed = 0;
      w.may_lose = 0;
      w.start = 0;
      watch_waiting[c].push(w);
    end

  // Flits start 32 words after the end marker
  word = phy_tx_data;
  if (!watch_framing) begin
    if (watch_countdown > 0) begin
      watch_countdown--;
      if (watch_countdown == 0) begin
        watch_framing = 1;
        watch_beat = 0;
        watch_next_seq = 0;
        watch_fresh_seen = 0;
      end
    end else if (word === {LANES{END_MARKER}})
      watch_countdown = TRAIN_PERIOD - 1;
    return;
  end
  if (!watch_beat) begin
    watch_beat0 = word;
    watch_beat0_cycle = cycle;
    watch_beat = 1;
    return;
  end
  watch_beat = 0;
  f = flit_from_beats(watch_beat0, word);
  if (crc_ok(f))
    watch_flit(f);
  else begin
    watch_framing = 0;
    watch_training(f, word);
  end
endfunction

// The first word after the last whole flit must be a training word. Unsent messages taken 12 or more
// cycles before it are owed after link-up.
function automatic void watch_training(flit_t f, logic [511:0] beat1);
  int unsigned start;
  string after;
  start = watch_beat0_cycle;
  watch_starts.push_back(start);
  after = training_word(beat1) ? "a training word" : $sformatf("%h", beat1[15:0]);
  if (!training_word(watch_beat0)) begin
    header_t h;
    h = header_unpack(f.hdr);
    watch_cuts++;
    if (type_copies(f.hdr) == 8'hFF)
      fail($sformatf("payload flit %0d (%s) leaves with beat 0 only at cycle %0d, and cycle %0d carries %s: the word after the last whole flit is not a training word",
                     h.seq, flit_classes(h), start, cycle, after));
    else if (type_copies(f.hdr) == 8'h00)
      fail($sformatf("idle flit leaves with beat 0 only at cycle %0d, and cycle %0d carries %s: the word after the last whole flit is not a training word",
                     start, cycle, after));
    else
      fail($sformatf("word %h at cycle %0d after the last whole flit is not a training word", watch_beat0[15:0],
                     start));
  end
  for (int c = 0; c < CLASSES; c++)
    for (int i = 0; i < watch_waiting[c].size(); i++) begin
      waiting_t w;
      w = watch_waiting[c].at(i);
      if (!w.owed && !w.may_lose && w.taken <= start) begin
        if (start - w.taken >= PACK_CYCLES) begin
          w.owed = 1;
          w.start = start;
          watch_owed++;
        end else
          w.may_lose = 1;
        watch_waiting[c].set(i, w);
      end
    end
endfunction

// Receiver counters in the DUT's fresh headers never go back while it sends flits
function automatic void watch_counters(header_t h);
  if (watch_fresh_seen) begin
    if (advances(watch_fresh.ack, h.ack, 10))
      fail($sformatf("DUT header at cycle %0d acknowledges %0d after %0d", watch_beat0_cycle, h.ack,
                     watch_fresh.ack));
    if (advances(watch_fresh.nak, h.nak, 8))
      fail($sformatf("DUT header at cycle %0d carries NAK count %0d after %0d", watch_beat0_cycle, h.nak,
                     watch_fresh.nak));
    for (int c = 0; c < CLASSES; c++)
      if (advances(watch_fresh.credit[c], h.credit[c], 8))
        fail($sformatf("DUT header at cycle %0d returns class %s credit %0d after %0d", watch_beat0_cycle,
                       class_name(c), h.credit[c], watch_fresh.credit[c]));
  end
  watch_fresh = h;
  watch_fresh_seen = 1;
endfunction

// Idle flits and new payload flits carry fresh headers; replayed ones are skipped
function automatic void watch_flit(flit_t f);
  header_t h;
  h = header_unpack(f.hdr);
  if (!h.payload || h.seq == watch_next_seq) begin
    watch_counters(h);
    if (h.payload) begin
      watch_next_seq = (watch_next_seq + 1) % SEQ_MOD;
      if (watch_first_payload == 0)
        watch_first_payload = watch_beat0_cycle;
    end
  end else if (h.payload)
    watch_replayed = 1;
  if (h.payload)
    for (int s = 0; s < 3; s++)
      if (h.slot[s] != 0 && h.slot[s] <= CLASSES)
        watch_sent(h.slot[s] - 1, f.cmd[s], h.seq);
endfunction

// A message in a whole flit. Those of its class taken before it must have left already, or have met
// a training start fewer than 12 cycles after they were taken.
function automatic void watch_sent(int c, logic [127:0] cmd, int unsigned seq);
  int found;
  waiting_t w;
  found = -1;
  for (int i = 0; i < watch_waiting[c].size() && found < 0; i++) begin
    w = watch_waiting[c].at(i);
    if (w.message.cmd === cmd)
      found = i;
  end
  if (found < 0)
    return;
  for (int i = 0; i < found; i++) begin
    waiting_t earlier;
    earlier = watch_waiting[c].at(i);
    if (earlier.owed)
      fail($sformatf("class %s message %h taken at cycle %0d, %0d cycles before the first training word at cycle %0d, is never sent; flit %0d carries %h, taken at cycle %0d",
                     class_name(c), earlier.message.cmd[31:0], earlier.taken, earlier.start - earlier.taken,
                     earlier.start, seq, cmd[31:0], w.taken));
    else if (!earlier.may_lose)
      fail($sformatf("class %s message %h taken at cycle %0d is passed by %h, taken at cycle %0d, in flit %0d",
                     class_name(c), earlier.message.cmd[31:0], earlier.taken, cmd[31:0], w.taken, seq));
  end
  if (w.owed) begin
    watch_owed_sent++;
    if (w.start - w.taken > watch_owed_age_max)
      watch_owed_age_max = w.start - w.taken;
  end
  repeat (found + 1)
    void'(watch_waiting[c].pop());
endfunction

// After the drain nothing is left but messages that may be lost
function automatic void watch_settle();
  for (int c = 0; c < CLASSES; c++)
    while (watch_waiting[c].size() > 0) begin
      waiting_t w;
      w = watch_waiting[c].pop();
      if (w.owed)
        fail($sformatf("class %s message %h taken at cycle %0d, %0d cycles before the first training word at cycle %0d, is never sent",
                       class_name(c), w.message.cmd[31:0], w.taken, w.start - w.taken, w.start));
      else if (!w.may_lose)
        fail($sformatf("class %s message %h taken at cycle %0d is never sent", class_name(c), w.message.cmd[31:0],
                       w.taken));
    end
endfunction

// First training word of a retrain
task automatic wait_training(int starts_before);
  int unsigned started;
  started = cycle;
  while (watch_starts.size() == starts_before && cycle - started < 2000)
    @(posedge link_clk);
  if (watch_starts.size() == starts_before)
    fail("no training word from the DUT after a retrain");
endtask

// Both ends up again after the DUT's training start, each for 40 cycles as in wait_up
task automatic wait_up_after(int unsigned start);
  while (!peer.up() || peer.rx_up_cycle <= start || peer.tx_up_cycle <= start || cycle < peer.rx_up_cycle + 40
         || cycle < peer.tx_up_cycle + 40) begin
    @(posedge link_clk);
    if (cycle - start > 3000) begin
      fail("the link does not come up after a retrain");
      return;
    end
  end
endtask

// Some message must have been waiting long at the case's training start, or the case missed its point
function automatic void expect_owed(int owed_before, string name);
  if (watch_owed == owed_before)
    fail($sformatf("no message taken %0d or more cycles before the DUT's training start waits in the %s case",
                   PACK_CYCLES, name));
endfunction

// CTRL written while up, 0x2 then 0x1. Latency counts from the start of the access to the first
// training word.
task automatic retrain_by_ctrl(logic [31:0] value, output int latency);
  int starts_before;
  starts_before = watch_starts.size();
  apb_write_expect(REG_CTRL, value, 0);
  wait_training(starts_before);
  latency = watch_starts[$] - apb_started_cycle;
  $display("CTRL written %h while up: first training word at cycle %0d, %0d cycles after the access began", value,
           watch_starts[$], latency);
  if (!value[0])
    apb_write_expect(REG_CTRL, 32'h1, 0);
  wait_up_after(watch_starts[$]);
endtask

// The peer retrains in a cycle of the given parity after a beat 0 of the DUT
task automatic retrain_by_peer(int parity);
  int starts_before;
  int unsigned requested;
  starts_before = watch_starts.size();
  while ((cycle - watch_beat0_cycle) % 2 != parity)
    @(posedge link_clk);
  requested = cycle;
  peer.request_retrain();
  wait_training(starts_before);
  $display("peer retrain at cycle %0d: first training word at cycle %0d", requested, watch_starts[$]);
  wait_up_after(watch_starts[$]);
endtask

// Peer's fab_rx held or released
task automatic hold_peer_sinks(bit ready);
  slow_return_pct = 0;
  for (int c = 0; c < CLASSES; c++)
    peer.sink_ready[c] = ready;
endtask

// Every class waits for credit, then the peer takes its messages at once. Latency counts from that
// release to the first payload flit at phy_tx_data.
task automatic credit_release(output int latency);
  int unsigned released;
  hold_peer_sinks(0);
  wait_cycles(CREDIT_STALL_CYCLES);
  released = cycle;
  watch_first_payload = 0;
  hold_peer_sinks(1);
  while (watch_first_payload == 0 && cycle - released < 200)
    @(posedge link_clk);
  if (watch_first_payload == 0)
    fail("no payload flit after the peer's fab_rx is released");
  latency = watch_first_payload - released;
  $display("credit release: first payload flit %0d cycles later", latency);
  slow_return_pct = SLOW_RETURN_PCT;
endtask

// CTRL 0x3 timed so that the flits after a credit release, with messages that waited for it, are due
// where training begins. Two such flits follow each other, so either is packed by then.
task automatic aimed_retrain(int ctrl_latency, int release_latency);
  int starts_before;
  int owed_before;
  int unsigned target;
  starts_before = watch_starts.size();
  owed_before = watch_owed;
  hold_peer_sinks(0);
  wait_cycles(CREDIT_STALL_CYCLES);

  // The access is issued at the next falling edge of apb_clk, ten link cycles on
  @(negedge apb_clk);
  target = cycle + 10 + ctrl_latency - 1 - release_latency;
  if (target <= cycle)
    fail("the credit release cannot lead the retrain by its latency");
  fork
    apb_write_expect(REG_CTRL, 32'h3, 0);
    begin
      while (cycle < target)
        @(posedge link_clk);
      hold_peer_sinks(1);
    end
  join
  wait_training(starts_before);
  $display("CTRL written 3 with credit released at cycle %0d: first training word at cycle %0d", target,
           watch_starts[$]);
  expect_owed(owed_before, "credit");
  slow_return_pct = SLOW_RETURN_PCT;
  wait_up_after(watch_starts[$]);
endtask

// A retrain while the DUT replays. The peer NAKs the first replayed flit each time, and by the second
// NAK the DUT has sent enough new flits that the replay runs on past the retrain.
task automatic retrain_in_replay();
  int starts_before;
  int owed_before;
  int naks_before;
  int unsigned started;
  starts_before = watch_starts.size();
  owed_before = watch_owed;
  naks_before = peer.naks_issued;
  started = cycle;
  peer.rx_fault_payload = 1;
  peer.rx_fault_replay_first = REPLAY_FAULTS;
  while (peer.naks_issued < naks_before + 2 && cycle - started < 1000)
    @(posedge link_clk);
  watch_replayed = 0;
  while (!watch_replayed && cycle - started < 1000)
    @(posedge link_clk);
  if (!watch_replayed)
    fail("no replay from the DUT after two NAKs of the peer");
  apb_write_expect(REG_CTRL, 32'h3, 0);
  wait_training(starts_before);
  peer.rx_fault_payload = 0;
  peer.rx_fault_replay_first = 0;
  $display("CTRL written 3 in a replay: first training word at cycle %0d", watch_starts[$]);
  expect_owed(owed_before, "replay");
  wait_up_after(watch_starts[$]);
endtask

// Link reset from a given time after a raced access is issued, at its minimum length, then the time
// in which the APB side may still report it
task automatic race_reset(real delay);
  #(delay);
  link_rst_n = 0;
  link_resets++;
  #(LINK_RESET_MIN_NS);
  link_rst_n = 1;
  link_reset_rise = cycle;
  #(APB_LINK_RESET_LAG_NS);
endtask

// One access to POOL_A with a link reset racing it; done is the edge that completes the access, in ns
// after the issue
task automatic raced_access(bit write, logic [31:0] wdata, real delay, output logic [31:0] rdata,
                            output bit error, output real done);
  realtime issued;
  fork
    apb_access(write, REG_POOL_A, wdata, rdata, error);
    begin
      @(negedge apb_clk);
      issued = $realtime;
      race_reset(delay);
    end
    begin
      int waited;
      @(negedge apb_clk);
      waited = 0;
      do begin
        @(posedge apb_clk);
        waited++;
      end while (apb_pready !== 1'b1 && waited <= APB_TIMEOUT + 2);
      done = $realtime - issued;
    end
  join
endtask

// An access racing a link reset fails, or completes before the reset and answers from before it.
// A read answered OKAY was carried out before the reset. The link side takes reads and writes alike,
// so a pool write raced the same way is carried out too and must be answered OKAY.
task automatic apb_races();
  logic [31:0] data;
  bit error;
  real done;
  for (int k = 0; k < RACE_POINTS; k++) begin
    real delay;
    bit read_taken;
    delay = RACE_FIRST_NS + k * RACE_STEP_NS;
    apb_write_expect(REG_POOL_A, RACE_POOL, 0);
    raced_access(0, 0, delay, data, error, done);
    $display("POOL_A read with a link reset from %0.1f ns: pslverr %b, data %0d, done at %0.1f ns", delay, error,
             data, done);
    if (!error && data == POOL_DEFAULT)
      fail($sformatf("APB read of POOL_A with a link reset from %0.1f ns into it completes OKAY at %0.1f ns with %0d, the reset value; expected pslverr or %0d",
                     delay, done, data, RACE_POOL));
    else if (!error && data !== RACE_POOL)
      fail($sformatf("APB read of POOL_A with a link reset from %0.1f ns into it completes OKAY with %0d, expected pslverr or %0d",
                     delay, data, RACE_POOL));
    read_taken = !error && delay < done;
    if (k != RACE_WRITE_POINTS[0] && k != RACE_WRITE_POINTS[1])
      continue;

    // Pool writes raced the same way, one that the sum rule takes and one that it refuses
    if (read_taken) begin
      apb_write_expect(REG_POOL_A + 4, RACE_POOL_B_LOW, 0);
      raced_access(1, RACE_WRITE_TAKEN, delay, data, error, done);
      $display("POOL_A written %0d with a link reset from %0.1f ns: pslverr %b", RACE_WRITE_TAKEN, delay, error);
      if (error)
        fail($sformatf("APB write of %0d to POOL_A with a link reset from %0.1f ns into it completes with pslverr, yet a read raced the same way was carried out before the reset",
                       RACE_WRITE_TAKEN, delay));
    end
    apb_write_expect(REG_POOL_A, RACE_POOL_A_LOW, 0);
    apb_write_expect(REG_POOL_A + 4, RACE_POOL_B_HIGH, 0);
    raced_access(1, RACE_WRITE_REFUSED, delay, data, error, done);
    $display("POOL_A written %0d over the sum with a link reset from %0.1f ns: pslverr %b", RACE_WRITE_REFUSED,
             delay, error);
    if (!error)
      fail($sformatf("APB write of %0d to POOL_A, over the pool sum before the link reset from %0.1f ns into it, completes OKAY",
                     RACE_WRITE_REFUSED, delay));
  end
endtask

// A CTRL retrain meets the flits at a phase that the link reset's release sets. This release is at a
// fixed phase of apb_clk, at which a retrain that left the flits at once would cut one.
task automatic phase_reset();
  @(negedge apb_clk);
  link_rst_n = 0;
  link_resets++;
  repeat (link_reset_min_cycles) @(negedge link_clk);
  link_rst_n = 1;
  link_reset_rise = cycle;
endtask

// APB accesses racing a link reset with the link down, then retrains with messages waiting in the
// DUT: for credit, for a slot and for a replay to end
task automatic test_retrain_races();
  int ctrl_latency;
  int release_latency;
  for (int c = 0; c < CLASSES; c++)
    watch_waiting[c] = new;

  // The peer is silent, so the link stays down
  peer.allow_far_retrain = 1;
  peer.silent = 1;
  set_sinks(0);
  start(link_reset_min_cycles, apb_reset_min_cycles);
  #(APB_LINK_RESET_LAG_NS);
  apb_races();

  // Link-up with the peer's small pools
  peer.pool = SLOW_POOLS;
  watch_on = 1;
  phase_reset();
  peer.request_retrain();
  peer.silent = 0;
  wait_up(3000);

  // Slow credit, every class offered
  set_sources(1, 50);
  set_peer_sources(1, 50);
  slow_return_pct = SLOW_RETURN_PCT;
  retrain_by_ctrl(32'h2, ctrl_latency);
  credit_release(release_latency);
  aimed_retrain(ctrl_latency, release_latency);
  peer.pool = '{default: POOL_DEFAULT};
  retrain_by_peer(0);

  // Ample credit, every class at full rate
  slow_return_pct = 0;
  set_sinks(0);
  set_sources(1, 100);
  wait_cycles(20);
  retrain_by_peer(1);
  retrain_in_replay();
  drain(2000);
  watch_settle();
  $display("%0d training starts, %0d flits cut, %0d messages owed at them and %0d sent after link-up, the oldest taken %0d cycles before",
           watch_starts.size(), watch_cuts, watch_owed, watch_owed_sent, watch_owed_age_max);
endtask
