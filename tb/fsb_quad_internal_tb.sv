`timescale 1ns/1ps
// Quad bench with a watcher in every clock gate cell

// Pulse counts of the quad's clock gates, kept by the watchers bound into every gate cell
package fsb_quad_gates_pkg;
  int link_gates = 0;
  int rx_gates = 0;
  int deskew_gates = 0;
  int copy_gates = 0;
  int link_pulses = 0;
  int rx_pulses = 0;
  int deskew_pulses = 0;
  int copy_pulses = 0;
  int beat0_pulses = 0;
  int beat1_pulses = 0;
endpackage

// Watcher of one gate cell. A flattened netlist keeps the cells under escaped names
// that still hold the RTL path, so the role is taken from the instance name.
module fsb_gate_watch (
  input logic clock,
  input logic gated_clock
);
  import fsb_quad_gates_pkg::*;

  bit rx_side = 0;
  bit deskew = 0;
  bit copy = 0;
  bit beat0 = 0;
  bit beat1 = 0;

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    rx_side = holds(path, "u_rx_fifo");
    deskew = holds(path, "g_slot");
    copy = holds(path, "_copy_gate");
    beat0 = holds(path, "u_beat0_gate");
    beat1 = holds(path, "u_beat1_gate");
    if (rx_side)
      rx_gates++;
    else
      link_gates++;
    if (deskew)
      deskew_gates++;
    if (copy)
      copy_gates++;
  end

  always @(posedge gated_clock) begin
    if (rx_side)
      rx_pulses++;
    else
      link_pulses++;
    if (deskew)
      deskew_pulses++;
    if (copy)
      copy_pulses++;
    if (beat0)
      beat0_pulses++;
    if (beat1)
      beat1_pulses++;
  end
endmodule

module fsb_quad_internal_tb;
  import fsb_tb_pkg::*;
  import fsb_quad_gates_pkg::*;

  bind ICGx1_ASAP7_75t_R fsb_gate_watch u_watch (.clock(CLK), .gated_clock(GCLK));

  localparam int QUAD_GATES = 114;
  localparam int RX_GATES = 36;
  localparam int SLOT_GATES = 48;
  localparam int COPY_GATES = 3;
  localparam int TEST_MODE_CYCLES = 16;
  localparam int IDLE_FLITS = 40;
  // A search settles within two periods; the margin covers the receive front and the detection
  localparam int FOUND_MARGIN = FRONT_CYCLES + 8;
  localparam int WATCHDOG_CYCLES = 20000;

  // rx_clk rises this fraction of a period after link_clk, so every rx_clk edge
  // falls between two link_clk edges and the reset release edges are known
  localparam real RX_PHASE = 0.35;

  real period_ns = 1.0;
  logic link_clk = 0;
  logic rx_clk = 0;
  logic link_rst_n = 0;
  logic test_mode = 0;

  logic [63:0] phy_rx_data = '0;
  wire [63:0] phy_tx_data;
  wire [127:0] rx_share;
  wire rx_share_valid;
  wire rx_share_payload;
  wire [31:0] rx_crc_partial;
  wire [127:0] rx_read_data;
  wire rx_read_valid;
  logic train_search = 1;
  logic train_hunt = 0;
  logic train_align = 0;
  wire train_found;
  wire train_mark;
  wire train_ready;
  wire train_end;
  wire [3:0] scan_out;

  fsb_quad dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .rx_clk(rx_clk),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(phy_tx_data),
    .rx_share(rx_share),
    .rx_share_valid(rx_share_valid),
    .rx_share_payload(rx_share_payload),
    .rx_crc_partial(rx_crc_partial),
    .rx_write_index(7'd0),
    .rx_read(1'b0),
    .rx_read_index(7'd0),
    .rx_read_data(rx_read_data),
    .rx_read_valid(rx_read_valid),
    .train_search(train_search),
    .train_hunt(train_hunt),
    .train_align(train_align),
    .train_found(train_found),
    .train_mark(train_mark),
    .train_ready(train_ready),
    .train_end(train_end),
    .tx_data(64'd0),
    .tx_valid(1'b0),
    .tx_payload(1'b0),
    .tx_beat(1'b0),
    .tx_store(1'b0),
    .tx_replay(1'b0),
    .tx_index(8'd0),
    .tx_train(1'b0),
    .tx_train_position(5'd0),
    .tx_train_status(2'd0)
  );

  int errors = 0;
  int unsigned cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors < 30)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) link_clk = ~link_clk;
      begin
        #(period_ns / 2.0 + RX_PHASE * period_ns);
        forever begin
          rx_clk = 1;
          #(period_ns / 2.0);
          rx_clk = 0;
          #(period_ns / 2.0);
        end
      end
    join
  end

  always @(posedge link_clk)
    cycle <= cycle + 1;

  // Far end: one word of the four lanes a cycle, zero when nothing is queued

  logic [63:0] stream [$];
  int unsigned marker_driven = 0;

  always @(negedge rx_clk) begin
    logic [63:0] word;
    word = stream.size() > 0 ? stream.pop_front() : '0;
    phy_rx_data = word;
    for (int lane = 0; lane < 4; lane++)
      if (word[16 * lane +: 16] == MARKER || word[16 * lane +: 16] == END_MARKER)
        marker_driven = cycle;
  end

  task automatic send_word(logic [63:0] word);
    @(posedge link_clk);
    stream.push_back(word);
  endtask

  // Training period with the lanes of silent_lanes held at zero
  task automatic send_period(int status, logic [3:0] silent_lanes = 4'b0000);
    for (int position = 0; position < TRAIN_PERIOD; position++) begin
      logic [63:0] word;
      word = {4{train_word(position, status)}};
      for (int lane = 0; lane < 4; lane++)
        if (silent_lanes[lane])
          word[16 * lane +: 16] = '0;
      send_word(word);
    end
  endtask

  // Idle flits carry header and CRC bits only
  task automatic send_flit(bit payload);
    logic [63:0] beat0;
    logic [63:0] beat1;
    beat0 = {$urandom, $urandom};
    beat1 = {$urandom, $urandom};
    beat0[0] = payload;
    if (!payload) begin
      beat0[63:12] = '0;
      beat1[59:0] = '0;
    end
    send_word(beat0);
    send_word(beat1);
  endtask

  // Training outputs

  int found_count = 0;
  int mark_count = 0;
  int ready_count = 0;
  int end_count = 0;
  int unsigned found_at = 0;
  int unsigned mark_at = 0;
  int unsigned ready_at = 0;
  bit found_before = 0;
  int found_latency = -1;

  always @(posedge link_clk)
    if (link_rst_n) begin
      if (train_found === 1'b1 && !found_before) begin
        found_count++;
        found_at = cycle;
      end
      found_before = train_found === 1'b1;
      if (train_mark === 1'b1) begin
        mark_count++;
        mark_at = cycle;
      end
      if (train_ready === 1'b1) begin
        ready_count++;
        ready_at = cycle;
      end
      if (train_end === 1'b1)
        end_count++;
    end

  // From the marker at the pins to train_found, the FIFO included, the same after every search start
  function automatic void check_found_latency(string where);
    int latency;
    latency = int'(found_at) - int'(marker_driven);
    if (found_latency < 0)
      found_latency = latency;
    else if (latency != found_latency)
      fail($sformatf("%s: train_found %0d cycles after the marker, %0d at the first search", where, latency,
                     found_latency));
  endfunction

  // Gate rules between resets, outside test mode

  bit watch_gates = 0;
  bit watch_idle = 0;
  int link_seen = 0;
  int deskew_seen = 0;
  int copy_seen = 0;
  int beat0_seen = 0;
  int beat1_seen = 0;
  int beat0_last = 0;
  int beat1_total = 0;
  int beat0_total = 0;

  // Each payload gate passes the edge that loads its beat of a payload flit and no other,
  // so the beat-1 gate passes exactly with a payload share and the beat-0 gate a cycle earlier
  always @(negedge link_clk) begin
    int link_delta;
    int deskew_delta;
    int copy_delta;
    int beat0_delta;
    int beat1_delta;
    bit share;
    link_delta = link_pulses - link_seen;
    deskew_delta = deskew_pulses - deskew_seen;
    copy_delta = copy_pulses - copy_seen;
    beat0_delta = beat0_pulses - beat0_seen;
    beat1_delta = beat1_pulses - beat1_seen;
    link_seen = link_pulses;
    deskew_seen = deskew_pulses;
    copy_seen = copy_pulses;
    beat0_seen = beat0_pulses;
    beat1_seen = beat1_pulses;
    share = rx_share_valid === 1'b1 && rx_share_payload === 1'b1;
    if (watch_gates) begin
      beat1_total += beat1_delta;
      beat0_total += beat0_delta;
      if (deskew_delta > 4)
        fail($sformatf("%0d deskew slot gates pass an edge, not one per lane", deskew_delta));
      if (beat1_delta != int'(share))
        fail($sformatf("beat-1 payload gate passes %0d edges, payload share %b", beat1_delta, share));
      if (beat0_last != int'(share))
        fail($sformatf("beat-0 payload gate passed %0d edges a cycle before payload share %b", beat0_last, share));
      // Idle flits here carry random header bits, which only lane 0's beat-0 copy of the CRC reads
      if (watch_idle && link_delta > deskew_delta + copy_delta + 4)
        fail($sformatf("at idle %0d link_clk gates besides the deskew slots and CRC beat copies pass an edge",
                       link_delta - deskew_delta - copy_delta));
      if (watch_idle && copy_delta > 1)
        fail($sformatf("at idle %0d CRC beat copy gates pass an edge", copy_delta));
    end
    beat0_last = beat0_delta;
  end

  // Every gate of one clock passes every edge for the given cycles
  task automatic expect_link_open(int cycles, string why);
    for (int i = 0; i < cycles; i++) begin
      int earlier;
      earlier = link_pulses;
      @(negedge link_clk);
      if (link_pulses - earlier != link_gates)
        fail($sformatf("%s: %0d of %0d link_clk gates pass the edge", why, link_pulses - earlier, link_gates));
    end
  endtask

  task automatic expect_rx_open(int cycles, string why);
    for (int i = 0; i < cycles; i++) begin
      int earlier;
      earlier = rx_pulses;
      @(negedge rx_clk);
      if (rx_pulses - earlier != rx_gates)
        fail($sformatf("%s: %0d of %0d rx_clk gates pass the edge", why, rx_pulses - earlier, rx_gates));
    end
  endtask

  // Link reset at minimum length. The quad registers link_rst_n once, so its gates are
  // forced on from the second edge after the fall up to the edge after the release. The
  // FIFO's rx_clk side is reset at once and released through two flops, so its gates
  // pass the first two rx_clk edges after the register releases as well.
  task automatic link_reset();
    int cycles;
    cycles = $rtoi($ceil(LINK_RESET_MIN_NS / period_ns));
    @(negedge link_clk);
    watch_gates = 0;
    watch_idle = 0;
    link_rst_n = 0;
    @(negedge link_clk);
    fork
      begin
        expect_link_open(cycles - 1, "in reset");
        link_rst_n = 1;
        expect_link_open(1, "at the reset register's release");
      end
      begin
        @(negedge rx_clk);
        expect_rx_open(cycles - 1, "in reset");
        expect_rx_open(2, "at the FIFO reset synchronizer's release");
      end
    join
    repeat (4) @(negedge link_clk);
    watch_gates = 1;
  endtask

  // test_mode holds every gate open; the state it leaves is cleared by a reset
  task automatic check_test_mode();
    @(negedge link_clk);
    watch_gates = 0;
    test_mode = 1;
    fork
      expect_link_open(TEST_MODE_CYCLES, "in test mode");
      begin
        @(negedge rx_clk);
        expect_rx_open(TEST_MODE_CYCLES - 1, "in test mode");
      end
    join
    @(negedge link_clk);
    test_mode = 0;
  endtask

  // Training as the top does it, with no lane skew, so the first alignment must hold.
  // The period after the alignment carries the ready pattern at a filler position,
  // away from any marker, which must not count as status.
  task automatic train();
    bit aligned;
    int unsigned align_cycle;
    aligned = 0;
    found_count = 0;
    mark_count = 0;
    ready_count = 0;
    end_count = 0;
    fork
      while (!aligned)
        send_period(0);
      begin
        for (int i = 0; i < 3 * TRAIN_PERIOD && found_count == 0; i++)
          @(posedge link_clk);
        if (found_count == 0)
          fail("train_found never rises");
        else
          check_found_latency("training");
        @(negedge link_clk);
        @(negedge link_clk);
        train_align = 1;
        align_cycle = cycle;
        @(negedge link_clk);
        train_align = 0;
        while (cycle <= align_cycle + TRAIN_PERIOD + FOUND_MARGIN && mark_count == 0)
          @(posedge link_clk);
        if (mark_count == 0)
          fail("the first alignment is not confirmed by train_mark within a period");
        aligned = 1;
      end
    join
    ready_count = 0;
    for (int position = 0; position < TRAIN_PERIOD; position++)
      send_word({4{position == 9 ? STATUS_READY : train_word(position, 0)}});
    repeat (FRONT_CYCLES + 6) send_word('0);
    if (ready_count != 0)
      fail("train_ready rises for a ready pattern that follows no marker");
    for (int i = 0; i < 4 && ready_count == 0; i++)
      send_period(1);
    if (ready_count == 0)
      fail("train_ready never rises");
    else if (ready_at != mark_at + 1)
      fail($sformatf("train_ready %0d cycles after train_mark, not in the next cycle", ready_at - mark_at));
    send_period(1);
    fork
      send_period(2);
      begin
        for (int i = 0; i < 3 * TRAIN_PERIOD && end_count == 0; i++)
          @(posedge link_clk);
        if (end_count == 0)
          fail("train_end never rises");
        @(negedge link_clk);
        train_search = 0;
      end
    join
  endtask

  // Restart the search with a one-cycle drop of train_search
  // Restart the search with a one-cycle drop of train_search. Framing stops with
  // the search, which cuts the payload gate rule short, so it is off around the start.
  task automatic restart_search(int delay);
    repeat (delay) @(posedge link_clk);
    @(negedge link_clk);
    watch_gates = 0;
    train_search = 0;
    @(negedge link_clk);
    train_search = 1;
    found_count = 0;
    repeat (4) @(negedge link_clk);
    watch_gates = 1;
  endtask

  // One lane's marker a number of words ahead of the other three. A detection lasts
  // DESKEW_WORDS words, so the lanes are found together only within that window.
  task automatic split_marker(int lane, int words, bit found_expected);
    logic [63:0] others;
    repeat (2 * TRAIN_PERIOD) send_word('0);
    send_word(64'(MARKER) << (16 * lane));
    repeat (words - 1) send_word('0);
    others = {4{MARKER}};
    others[16 * lane +: 16] = '0;
    send_word(others);
    repeat (FOUND_MARGIN) send_word('0);
    if (found_expected && found_count == 0)
      fail($sformatf("lane %0d's marker %0d words ahead of the others: train_found stays low", lane, words));
    else if (found_expected)
      check_found_latency($sformatf("lane %0d's marker %0d words ahead", lane, words));
    if (!found_expected && found_count != 0)
      fail($sformatf("lane %0d's marker %0d words ahead of the others: train_found rises", lane, words));
  endtask

  // A hunt over training periods with some lanes silent finds nothing
  task automatic hunt(logic [3:0] silent_lanes);
    @(negedge link_clk);
    train_hunt = 1;
    found_count = 0;
    repeat (HUNT_CYCLES / TRAIN_PERIOD + 1) send_period(1, silent_lanes);
    @(negedge link_clk);
    train_hunt = 0;
    if (silent_lanes == '0 && found_count == 0)
      fail("a hunt over training periods finds no marker");
    if (silent_lanes != '0 && found_count != 0)
      fail($sformatf("a hunt with lanes %b silent raises train_found", silent_lanes));
  endtask

  // Idle flits, then payload in a run, alternating with idle and in pairs
  task automatic send_flits(output int payload_flits);
    watch_idle = 1;
    repeat (IDLE_FLITS) send_flit(0);
    @(negedge link_clk);
    watch_idle = 0;
    payload_flits = 0;
    for (int flit = 0; flit < 32; flit++) begin
      bit payload;
      payload = flit < 8 || (flit < 16 && flit % 2 == 0) || (flit >= 16 && flit % 4 < 2);
      send_flit(payload);
      payload_flits += int'(payload);
    end
    repeat (FRONT_CYCLES + 4) send_flit(0);
  endtask

  initial begin
    int payload_flits;
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "gates";
    repeat (4) @(negedge link_clk);
    if (link_gates + rx_gates != QUAD_GATES || rx_gates != RX_GATES || deskew_gates != SLOT_GATES
        || copy_gates != COPY_GATES)
      fail($sformatf("%0d gates watched, %0d of them on rx_clk, %0d deskew slot gates and %0d CRC beat copy gates",
                     link_gates + rx_gates, rx_gates, deskew_gates, copy_gates));

    link_reset();
    if (test == "gates") begin
      check_test_mode();
      link_reset();
      repeat (2 * TRAIN_PERIOD) send_word('0);
      train();
      beat0_total = 0;
      beat1_total = 0;
      send_flits(payload_flits);
      if (beat0_total != payload_flits || beat1_total != payload_flits)
        fail($sformatf("payload gates pass %0d and %0d edges for %0d payload flits", beat0_total, beat1_total,
                       payload_flits));
      link_reset();
    end else if (test == "detection") begin
      repeat (2 * TRAIN_PERIOD) send_word('0);
      train();
      repeat (8) send_flit(0);
      for (int lane = 0; lane < 4; lane++) begin
        hunt(4'b0000);
        hunt(4'b0001 << lane);
      end
      for (int lane = 0; lane < 4; lane++) begin
        restart_search(lane);
        split_marker(lane, DESKEW_WORDS - 1, 1);
        restart_search(lane + 4);
        split_marker(lane, DESKEW_WORDS, 0);
      end
      restart_search(0);
      repeat (TRAIN_PERIOD) send_word('0);
      train();
      repeat (8) send_flit(0);
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

endmodule
