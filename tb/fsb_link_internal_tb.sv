`timescale 1ns/1ps
// Bench of fsb_link's internal power and stripe behaviour, seen at its clock gates and memories

// Phases and findings shared between the bench and the monitors bound into the design
package fsb_internal_pkg;
  // Link reset held past its minimum length: every gate enable must be on
  bit check_forced;
  // Trained link with nothing to send either way: payload and root gates stay closed
  bit check_idle;
  // Link up with an error-free peer: every stripe write is a share the peer sent
  bit check_stripe;
  int errors;
  int messages_printed;
  int gates_seen;
  int gates_closed_at_idle;
  int stripe_macros_seen;
  int unsigned cycle;

  // Receive stripe entries written since the last clear of the link state
  bit [127:0] stripe_written;

  // The peer's recent flits, newest last
  fsb_tb_pkg::flit_t recent_flits[$];

  function automatic void fail(string text);
    errors++;
    if (messages_printed < 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    messages_printed++;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Quad number from a path, -1 outside the quads
  function automatic int quad_of(string path);
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_quad" && path[i + 6] >= "0" && path[i + 6] <= "7")
        return path[i + 6] - "0";
    return -1;
  endfunction
endpackage

// One per clock gate cell. A gate counts as open in a cycle when its gated
// clock pulses, which avoids sampling the enable against its own edge.
module fsb_gate_monitor (
  input wire CLK,
  input wire GCLK
);
  import fsb_internal_pkg::*;

  string path;
  int quad;
  bit deskew_slot;
  bit root;
  bit on_rx_clk;
  bit pulsed;
  int unsigned open_idle;

  initial begin
    path = $sformatf("%m");
    quad = quad_of(path);
    deskew_slot = contains(path, "deskew");
    root = contains(path, "u_stored_icg") || contains(path, "u_egress_icg") || contains(path, "u_column_icg");
    on_rx_clk = contains(path, "rx_fifo");
    gates_seen++;
    if ((quad >= 0 && !deskew_slot) || root)
      gates_closed_at_idle++;
  end

  always @(posedge GCLK)
    pulsed = 1;

  always @(negedge CLK) begin
    if (check_forced && !pulsed)
      fail($sformatf("clock gate closed in link reset: %s", path));
    if (check_idle && pulsed && ((quad >= 0 && !deskew_slot && !on_rx_clk) || root)) begin
      if (open_idle == 0)
        fail($sformatf("clock gate opens at idle: %s", path));
      open_idle++;
    end
    pulsed = 0;
  end
endmodule

// One per receive stripe macro: half a of a quad holds beat 0's share, half b beat 1's
module fsb_stripe_monitor (
  input wire        wclk,
  input wire        wen_in,
  input wire [6:0]  waddr_in,
  input wire [63:0] wdata_in
);
  import fsb_tb_pkg::*;
  import fsb_internal_pkg::*;

  string path;
  int quad;
  bit upper;

  initial begin
    path = $sformatf("%m");
    quad = quad_of(path);
    upper = contains(path, "u_receive_b");
    if (quad >= 0)
      stripe_macros_seen++;
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && check_stripe) begin
      bit found;
      found = 0;
      foreach (recent_flits[i])
        if (wdata_in === (upper ? share_beat1(recent_flits[i], quad) : share_beat0(recent_flits[i], quad)))
          found = 1;
      if (!found)
        fail($sformatf("stripe write %h at entry %0d is no share the peer sent: %s", wdata_in, waddr_in, path));
      if (quad == 0 && !upper)
        stripe_written[waddr_in] = 1;
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R fsb_gate_monitor u_gate_monitor (.CLK(CLK), .GCLK(GCLK));
bind fakeregfile_128x64 fsb_stripe_monitor u_stripe_monitor (.wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in),
                                                             .wdata_in(wdata_in));

module fsb_link_internal_tb;
  import fsb_tb_pkg::*;
  import fsb_peer_pkg::*;
  import fsb_internal_pkg::*;

  localparam int WATCHDOG_CYCLES = 20000;
  // Reset cycles left to the synchronizers and each quad's copy before every enable must be on
  localparam int FORCE_SETTLE_CYCLES = 10;
  localparam int IDLE_CYCLES = 400;
  localparam int RECENT_FLITS = 12;

  // Clocks and resets
  real period_ns = 1.0;
  logic link_clk = 0;
  logic apb_clk = 0;
  logic [7:0] rx_clk = '0;
  logic link_rst_n = 0;
  logic apb_rst_n = 0;

  logic [511:0] phy_rx_data = '0;
  wire [511:0] phy_tx_data;

  logic tx_valid [CLASSES];
  wire tx_ready [CLASSES];
  message_t source_message [CLASSES];
  wire rx_valid [CLASSES];
  logic rx_ready [CLASSES];
  wire [127:0] rx_cmd [CLASSES];
  wire rx_has_data [CLASSES];
  wire [511:0] rx_data [CLASSES];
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
    .fab_tx_a_cmd(source_message[0].cmd),
    .fab_tx_b_valid(tx_valid[1]),
    .fab_tx_b_ready(tx_ready[1]),
    .fab_tx_b_cmd(source_message[1].cmd),
    .fab_tx_c_valid(tx_valid[2]),
    .fab_tx_c_ready(tx_ready[2]),
    .fab_tx_c_cmd(source_message[2].cmd),
    .fab_tx_c_has_data(source_message[2].has_data),
    .fab_tx_c_data(source_message[2].data),
    .fab_tx_d_valid(tx_valid[3]),
    .fab_tx_d_ready(tx_ready[3]),
    .fab_tx_d_cmd(source_message[3].cmd),
    .fab_tx_d_has_data(source_message[3].has_data),
    .fab_tx_d_data(source_message[3].data),
    .fab_tx_e_valid(tx_valid[4]),
    .fab_tx_e_ready(tx_ready[4]),
    .fab_tx_e_cmd(source_message[4].cmd),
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
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  assign rx_has_data[0] = 1'b0;
  assign rx_has_data[1] = 1'b0;
  assign rx_has_data[4] = 1'b0;
  assign rx_data[0] = '0;
  assign rx_data[1] = '0;
  assign rx_data[4] = '0;

  // Bench state
  fsb_peer peer;
  string test_name;
  int link_reset_min_cycles;
  int apb_reset_min_cycles;
  int unsigned link_reset_rise;
  int source_budget [CLASSES];
  bit source_busy [CLASSES];
  message_t next_message [CLASSES];
  int unsigned source_serial [CLASSES];
  int unsigned peer_serial [CLASSES];
  bit sink_stalled [CLASSES];
  fsb_fifo #(message_t) expect_at_dut [CLASSES];
  fsb_fifo #(message_t) expect_at_peer [CLASSES];
  int delivered_at_dut;
  bit scoring = 1;
  int delivered_at_peer;

  // Receive clocks and the peer's words, as in the top-level bench
  int unsigned generated = 0;
  logic [511:0] peer_words [0:7];
  int unsigned next_drive [QUADS];
  int unsigned driven [QUADS];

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

  for (genvar q = 0; q < QUADS; q++) begin : g_rx_clock
    localparam int PHASE_TWENTIETHS = q < 4 ? 2 * q + 1 : 2 * q + 3;

    initial begin
      #(period_ns / 2.0 + period_ns * PHASE_TWENTIETHS / 20.0);
      forever begin
        rx_clk[q] = 1'b1;
        #(period_ns / 2.0);
        rx_clk[q] = 1'b0;
        #(period_ns / 2.0);
      end
    end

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

  // Per-cycle work
  always @(posedge link_clk) begin
    if (peer != null) begin
      logic [511:0] word;
      cycle <= cycle + 1;
      if (cycle >= RESET_ASSERT_CYCLES)
        score_fabric();
      word = peer.step(phy_tx_data, cycle);
      if (peer.tx_state == TX_UP && peer.beat == 1) begin
        recent_flits.push_back(peer.current_flit);
        if (recent_flits.size() > RECENT_FLITS)
          void'(recent_flits.pop_front());
      end
      generated = cycle + 1;
      peer_words[generated % 8] = word;
      for (int q = 0; q < QUADS; q++)
        if (next_drive[q] == 0)
          next_drive[q] = generated;
      score_peer();
      plan_sources();
    end
  end

  // Inputs change at the falling edge
  always @(negedge link_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      tx_valid[c] = source_busy[c];
      source_message[c] = next_message[c];
      rx_ready[c] = !sink_stalled[c];
    end
  end

  always @(negedge link_rst_n) begin
    if (peer != null) begin
      peer.far_reset_fall = cycle;
      peer.far_reset_seen = 1;
    end
  end

  // Deliveries at fab_rx and messages taken at fab_tx
  function automatic void score_fabric();
    for (int c = 0; c < CLASSES; c++) begin
      if (rx_valid[c] === 1'b1 && rx_ready[c] && scoring) begin
        message_t seen;
        message_t expected;
        seen.cmd = rx_cmd[c];
        seen.has_data = rx_has_data[c];
        seen.data = rx_data[c];
        if (expect_at_dut[c].size() == 0)
          fail($sformatf("fab_rx_%s delivers %h unexpectedly", class_name(c), seen.cmd[31:0]));
        else begin
          expected = expect_at_dut[c].pop();
          if (!message_equal(expected, seen, c))
            fail($sformatf("fab_rx_%s delivers %h, expected %h", class_name(c), seen.cmd[31:0], expected.cmd[31:0]));
        end
        delivered_at_dut++;
      end
      if (tx_valid[c] && tx_ready[c] === 1'b1) begin
        expect_at_peer[c].push(source_message[c]);
        source_busy[c] = 0;
      end
    end
  endfunction

  function automatic void score_peer();
    for (int c = 0; c < CLASSES; c++)
      while (peer.delivered[c].size() > 0) begin
        delivery_t d;
        d = peer.delivered[c].pop();
        if (!scoring)
          continue;
        if (expect_at_peer[c].size() == 0)
          fail($sformatf("peer receives class %s message %h unexpectedly", class_name(c), d.message.cmd[31:0]));
        else if (!message_equal(expect_at_peer[c].pop(), d.message, c))
          fail($sformatf("peer receives class %s message %h out of order", class_name(c), d.message.cmd[31:0]));
        delivered_at_peer++;
      end
  endfunction

  // The next message of each class with budget left, held until taken
  function automatic void plan_sources();
    for (int c = 0; c < CLASSES; c++)
      if (!source_busy[c] && source_budget[c] > 0) begin
        next_message[c] = random_message(c, source_serial[c], 1);
        source_serial[c]++;
        source_budget[c]--;
        source_busy[c] = 1;
      end
  endfunction

  // Messages from the peer, queued in its ingress
  function automatic void peer_send(int c, int count);
    for (int i = 0; i < count; i++) begin
      message_t m;
      m = random_message(c, peer_serial[c], i % 2);
      peer_serial[c]++;
      peer.ingress[c].push(m);
      expect_at_dut[c].push(m);
    end
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge link_clk);
  endtask

  // Both directions up again since the last link reset
  task automatic wait_up();
    int unsigned start;
    start = cycle;
    while (!peer.up() || peer.rx_up_cycle <= link_reset_rise || peer.tx_up_cycle <= link_reset_rise
           || cycle < peer.rx_up_cycle + 40 || cycle < peer.tx_up_cycle + 40) begin
      @(posedge link_clk);
      if (cycle - start > 3000) begin
        fail("the link does not come up");
        return;
      end
    end
    stripe_written = '0;
  endtask

  function automatic int waiting_total();
    int total;
    total = 0;
    for (int c = 0; c < CLASSES; c++)
      total += expect_at_dut[c].size() + expect_at_peer[c].size() + source_budget[c] + source_busy[c];
    return total;
  endfunction

  // Everything offered arrives and every peer flit is acknowledged
  task automatic wait_quiet(int limit);
    int unsigned start;
    start = cycle;
    for (int c = 0; c < CLASSES; c++)
      sink_stalled[c] = 0;
    while (waiting_total() != 0 || peer.outstanding() != 0) begin
      @(posedge link_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d messages and %0d peer flits still outstanding", waiting_total(), peer.outstanding()));
        return;
      end
    end
    wait_cycles(40);
  endtask

  // Traffic both ways: every class, a few messages each
  task automatic exchange(int count);
    for (int c = 0; c < CLASSES; c++) begin
      source_budget[c] += count;
      peer_send(c, count);
    end
  endtask

  // Link reset held for the given cycles, gate enables judged from the settle time to the release
  task automatic link_reset(int cycles, bit with_apb);
    @(negedge link_clk);
    link_rst_n = 0;
    if (with_apb)
      apb_rst_n = 0;
    fork
      begin
        wait_cycles(FORCE_SETTLE_CYCLES);
        check_forced = 1;
      end
      begin
        repeat (cycles) @(negedge link_clk);
      end
    join
    check_forced = 0;
    link_rst_n = 1;
    apb_rst_n = 1;
    link_reset_rise = cycle;
  endtask

  // Messages in flight at a link reset may be lost, so scoring restarts once both ends are up
  task automatic reset_in_traffic(int cycles, bit with_apb);
    peer.allow_far_retrain = 1;
    scoring = 0;
    link_reset(cycles, with_apb);
    for (int c = 0; c < CLASSES; c++) begin
      peer.ingress[c].clear();
      expect_at_dut[c].clear();
      expect_at_peer[c].clear();
      source_budget[c] = 0;
      source_busy[c] = 0;
    end
    wait_up();
    peer.allow_far_retrain = 0;
    scoring = 1;
  endtask

  // Resets at their start and in mid-traffic, alone and together
  task automatic test_resets();
    fork
      begin
        wait_cycles(FORCE_SETTLE_CYCLES);
        check_forced = 1;
        repeat (2 * link_reset_min_cycles - FORCE_SETTLE_CYCLES) @(negedge link_clk);
        check_forced = 0;
        link_rst_n = 1;
      end
      begin
        repeat (2 * apb_reset_min_cycles) @(negedge apb_clk);
        apb_rst_n = 1;
      end
    join
    wait_up();
    check_stripe = 1;
    exchange(6);
    wait_quiet(1000);

    // Link reset alone, past its minimum length, with traffic under way
    exchange(4);
    wait_cycles(20);
    check_stripe = 0;
    reset_in_traffic(link_reset_min_cycles + 3, 0);
    check_stripe = 1;
    exchange(4);
    wait_quiet(1000);

    // Both resets at their minimum length
    check_stripe = 0;
    reset_in_traffic(link_reset_min_cycles, 1);
    check_stripe = 1;
    exchange(4);
    wait_quiet(1000);
  endtask

  // Long idle runs after training and after traffic
  task automatic test_idle();
    link_reset(2 * link_reset_min_cycles, 1);
    wait_up();
    check_stripe = 1;
    check_idle = 1;
    wait_cycles(IDLE_CYCLES);
    check_idle = 0;
    exchange(6);
    wait_quiet(1000);
    check_idle = 1;
    wait_cycles(IDLE_CYCLES);
    check_idle = 0;
  endtask

  // Every class stalled until all credits are held, so the stripe fills from empty
  task automatic test_fill();
    int lowest_unwritten;
    int highest_written;
    link_reset(2 * link_reset_min_cycles, 1);
    wait_up();
    check_stripe = 1;
    peer.max_messages = 1;
    for (int c = 0; c < CLASSES; c++) begin
      sink_stalled[c] = 1;
      peer_send(c, POOL_DEFAULT);
    end
    while (peer.ingress_total() != 0)
      @(posedge link_clk);
    wait_cycles(40);

    // The free list hands out the lowest free entry, so the entries written form one run
    lowest_unwritten = -1;
    highest_written = 0;
    for (int entry = 1; entry < RECEIVE_STRIPE; entry++) begin
      if (stripe_written[entry])
        highest_written = entry;
      else if (lowest_unwritten < 0)
        lowest_unwritten = entry;
    end
    $display("stripe entries 1 to %0d written, %0d the first left out", highest_written, lowest_unwritten);
    if (highest_written < 64)
      fail($sformatf("a full stripe reaches only entry %0d", highest_written));
    if (lowest_unwritten >= 0 && lowest_unwritten < highest_written)
      fail($sformatf("stripe entry %0d is never handed out below entry %0d", lowest_unwritten, highest_written));
    peer.max_messages = 3;
    wait_quiet(2000);
  endtask

  task automatic finish();
    errors += peer.errors;
    // Without the monitors every internal check would pass unseen
    $display("%0d clock gates monitored, %0d of them closed at idle, %0d stripe macros", gates_seen,
             gates_closed_at_idle, stripe_macros_seen);
    if (gates_seen == 0 || gates_closed_at_idle == 0 || stripe_macros_seen != 2 * QUADS)
      fail("the monitors are not bound to every clock gate and stripe macro");
    $display("delivered %0d at fab_rx and %0d at the peer", delivered_at_dut, delivered_at_peer);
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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    link_reset_min_cycles = $rtoi($ceil(LINK_RESET_MIN_NS / period_ns));
    apb_reset_min_cycles = $rtoi($ceil(APB_RESET_MIN_NS / (10.0 * period_ns)));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "resets";
    for (int c = 0; c < CLASSES; c++) begin
      expect_at_dut[c] = new;
      expect_at_peer[c] = new;
      tx_valid[c] = 0;
      source_busy[c] = 0;
      source_message[c] = '0;
      next_message[c] = '0;
      rx_ready[c] = 1;
    end
    for (int q = 0; q < QUADS; q++) begin
      next_drive[q] = 0;
      driven[q] = 0;
    end
    peer = new("peer");
    $display("test %s", test_name);
    case (test_name)
      "resets": test_resets();
      "idle": test_idle();
      "fill": test_fill();
      default: fail($sformatf("no test %s", test_name));
    endcase
    finish();
  end

endmodule
