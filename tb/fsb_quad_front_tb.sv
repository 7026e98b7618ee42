`timescale 1ns/1ps
// Unit bench of one fsb_quad: receive front latency, partial CRC, stripe and transmit timing
module fsb_quad_front_tb;
  import fsb_tb_pkg::*;

  localparam int ROUNDS = 9;
  localparam int FLITS_PER_ROUND = 12;
  localparam int FLITS = ROUNDS * FLITS_PER_ROUND + 64;
  localparam int STORED = 6;
  // A search settles within two periods; the margin covers the receive front and the detection
  localparam int FOUND_MARGIN = FRONT_CYCLES + 8;
  localparam int SEARCH_RESTARTS = 3;

  real period_ns = 1.0;
  real rx_phase_ns = 0.35;
  logic link_clk = 0;
  logic rx_clk = 0;
  logic link_rst_n = 0;

  logic [63:0] phy_rx_data = '0;
  wire [63:0] phy_tx_data;
  wire [127:0] rx_share;
  wire rx_share_valid;
  wire rx_share_payload;
  wire [31:0] rx_crc_partial;
  logic [6:0] rx_write_index = '0;
  logic rx_read = 0;
  logic [6:0] rx_read_index = '0;
  wire [127:0] rx_read_data;
  wire rx_read_valid;
  logic train_search = 1;
  logic train_hunt = 0;
  logic train_align = 0;
  wire train_found;
  wire train_mark;
  wire train_ready;
  wire train_end;
  logic [63:0] tx_data = '0;
  logic tx_valid = 0;
  logic tx_payload = 0;
  logic tx_beat = 0;
  logic tx_store = 0;
  logic tx_replay = 0;
  logic [7:0] tx_index = '0;
  logic tx_train = 0;
  logic [4:0] tx_train_position = '0;
  logic [1:0] tx_train_status = '0;
  wire [3:0] scan_out;

  fsb_quad dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .rx_clk(rx_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(phy_tx_data),
    .rx_share(rx_share),
    .rx_share_valid(rx_share_valid),
    .rx_share_payload(rx_share_payload),
    .rx_crc_partial(rx_crc_partial),
    .rx_write_index(rx_write_index),
    .rx_read(rx_read),
    .rx_read_index(rx_read_index),
    .rx_read_data(rx_read_data),
    .rx_read_valid(rx_read_valid),
    .train_search(train_search),
    .train_hunt(train_hunt),
    .train_align(train_align),
    .train_found(train_found),
    .train_mark(train_mark),
    .train_ready(train_ready),
    .train_end(train_end),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_payload(tx_payload),
    .tx_beat(tx_beat),
    .tx_store(tx_store),
    .tx_replay(tx_replay),
    .tx_index(tx_index),
    .tx_train(tx_train),
    .tx_train_position(tx_train_position),
    .tx_train_status(tx_train_status)
  );

  int errors = 0;
  int unsigned cycle = 0;
  // The largest spread, SKEW_MAX_BITS, from bit 0 of one word to bit 15 of the last word the
  // window takes; +skew=narrow is DESKEW_WORDS - 2 whole words, +skew=small within four words
  int skew [4] = '{0, SKEW_MAX_BITS, 18, 100};
  int restarts_total = 0;
  int expected_front;

  // Far-end stream: words of the four lanes and the link cycle each was made in
  logic [63:0] stream [$];
  logic [255:0] lane_history [4];
  int stream_position = 0;
  int unsigned made = 0;
  int unsigned driven = 0;
  int unsigned captured [$];
  int unsigned index_change_at = 0;
  int stripe_flit = -1;

  // Flits sent and shares expected
  logic [63:0] sent_beat0 [FLITS];
  logic [63:0] sent_beat1 [FLITS];
  int unsigned sent_last [FLITS];
  int flits_out = 0;
  int flits_in = 0;
  int front_max = -1000;
  int front_min = 1000;
  int unsigned share_cycle [FLITS];

  function automatic void fail(string text);
    errors++;
    if (errors < 30)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rx_phase_ns=%f", rx_phase_ns));
    forever #(period_ns / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #(period_ns / 2.0 + rx_phase_ns);
    forever begin
      rx_clk = 1;
      #(period_ns / 2.0);
      rx_clk = 0;
      #(period_ns / 2.0);
    end
  end

  // Lane words leave at the receive clock's falling edge, one a cycle, with their skew in bits
  always @(negedge rx_clk)
    if (stream.size() > 0) begin
      logic [63:0] word;
      word = stream.pop_front();
      for (int j = 0; j < 4; j++) begin
        lane_history[j] = {word[16 * j +: 16], lane_history[j][255:16]};
        phy_rx_data[16 * j +: 16] = lane_history[j][240 - skew[j] +: 16];
      end
      driven++;
    end

  always @(posedge rx_clk)
    if (driven > captured.size())
      captured.push_back(cycle);

  always @(negedge link_clk)
    if (index_change_at != 0 && cycle == index_change_at)
      rx_write_index = 7'd6;

  // Training outputs are pulses; keep what was seen
  bit seen_found = 0;
  bit seen_mark = 0;
  bit seen_ready = 0;
  bit seen_end = 0;
  int unsigned found_cycle;
  int unsigned mark_cycles [$];

  always @(posedge link_clk) begin
    cycle <= cycle + 1;
    if (train_found === 1'b1 && !seen_found)
      found_cycle = cycle;
    seen_found |= train_found === 1'b1;
    seen_mark |= train_mark === 1'b1;
    seen_ready |= train_ready === 1'b1;
    seen_end |= train_end === 1'b1;
    if (train_mark === 1'b1)
      mark_cycles.push_back(cycle);
  end

  function automatic void clear_seen();
    seen_found = 0;
    seen_mark = 0;
    seen_ready = 0;
    seen_end = 0;
    mark_cycles.delete();
  endfunction

  // Cycle in which the last bit of stream word n is taken from phy_rx_data on the latest lane
  function automatic int unsigned last_capture(int unsigned n);
    int unsigned latest;
    latest = 0;
    for (int j = 0; j < 4; j++) begin
      int unsigned k;
      k = n + (15 + skew[j]) / 16;
      if (k < captured.size() && captured[k] > latest)
        latest = captured[k];
    end
    return latest;
  endfunction

  // A share ahead of the expected flit's time that does not match it comes from filler words
  function automatic bit filler_share();
    int unsigned n;
    n = sent_last[flits_in];
    for (int j = 0; j < 4; j++)
      if (n + (15 + skew[j]) / 16 >= captured.size())
        return 1;
    if (cycle >= last_capture(n) + QUAD_SHARE_CYCLES + FRONT_CYCLES)
      return 0;
    return rx_share[11:0] !== sent_beat0[flits_in][11:0] || rx_share[127:124] !== sent_beat1[flits_in][63:60];
  endfunction

  task automatic send_word(logic [63:0] word);
    @(posedge link_clk);
    stream.push_back(word);
    made++;
  endtask

  task automatic send_period(int status);
    for (int p = 0; p < TRAIN_PERIOD; p++) begin
      send_word({4{train_word(p, status)}});
      stream_position = p;
    end
  endtask

  // Shares: header bit 0 is the flit type; idle shares carry only header and CRC bits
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
    sent_beat0[flits_out] = beat0;
    sent_beat1[flits_out] = beat1;
    send_word(beat0);
    send_word(beat1);
    sent_last[flits_out] = made - 1;
    flits_out++;
  endtask

  // Shares at the quad outputs
  always @(posedge link_clk) begin
    if (rx_share_valid === 1'b1 && !train_search && flits_in < flits_out && !filler_share()) begin
      logic [63:0] beat0;
      logic [63:0] beat1;
      int front;
      // A share that matches a later flit means the earlier ones were never framed
      for (int k = flits_in + 1; k < flits_out; k++)
        if (rx_share[11:0] === sent_beat0[k][11:0] && rx_share[127:124] === sent_beat1[k][63:60]
            && rx_crc_partial === crc_local(sent_beat0[k], sent_beat1[k])) begin
          fail($sformatf("flits %0d to %0d produce no share", flits_in, k - 1));
          flits_in = k;
          break;
        end
      beat0 = sent_beat0[flits_in];
      beat1 = sent_beat1[flits_in];
      front = int'(cycle) - QUAD_SHARE_CYCLES - int'(last_capture(sent_last[flits_in]));
      if (front > front_max)
        front_max = front;
      if (front < front_min)
        front_min = front;
      share_cycle[flits_in] = cycle;
      if (stripe_flit < 0 && beat0[0]) begin
        stripe_flit = flits_in;
        index_change_at = cycle + 2;
      end
      if (rx_share[11:0] !== beat0[11:0] || rx_share[127:124] !== beat1[63:60])
        fail($sformatf("flit %0d: header or CRC bits %h %h, sent %h %h", flits_in, rx_share[11:0],
                       rx_share[127:124], beat0[11:0], beat1[63:60]));
      if (rx_share_payload !== beat0[0])
        fail($sformatf("flit %0d: rx_share_payload %b, type copy %b", flits_in, rx_share_payload, beat0[0]));
      if (beat0[0] && rx_share !== {beat1, beat0})
        fail($sformatf("flit %0d: share %h, sent %h", flits_in, rx_share, {beat1, beat0}));
      if (rx_crc_partial !== crc_local(beat0, beat1))
        fail($sformatf("flit %0d: partial CRC %h, expected %h", flits_in, rx_crc_partial, crc_local(beat0, beat1)));
      flits_in++;
    end
  end

  // Markers at the aligned position come once a period, from the first period after train_align
  function automatic void check_marks(int unsigned align_cycle, int phase);
    if (mark_cycles.size() < 2) begin
      fail($sformatf("search from position %0d: train_mark rises %0d times in three periods after train_align",
                     phase, mark_cycles.size()));
      return;
    end
    if (mark_cycles[0] > align_cycle + TRAIN_PERIOD + FOUND_MARGIN)
      fail($sformatf("first train_mark %0d cycles after train_align", mark_cycles[0] - align_cycle));
    foreach (mark_cycles[i])
      if (mark_cycles[i] != mark_cycles[0] + TRAIN_PERIOD * i)
        fail($sformatf("train_mark at cycle %0d, not one period after the last", mark_cycles[i]));
  endfunction

  // Training as the top does it; a restarted search begins after the word at stream position phase.
  // The top confirms an alignment by a marker on all lanes within the next period and otherwise
  // drops train_search for one cycle, which starts the search again.
  task automatic train(bit restart, int phase);
    bit aligned;
    int unsigned search_cycle;
    int unsigned align_cycle;
    aligned = 0;
    fork
      begin
        while (!aligned)
          send_period(0);
      end
      begin
        for (int attempt = 0; attempt <= SEARCH_RESTARTS && !aligned; attempt++) begin
          if (attempt > 0) begin
            restarts_total++;
            $display("cycle %0d: alignment from position %0d not confirmed, search restarted", cycle, phase);
            @(negedge link_clk);
            train_search = 0;
            @(negedge link_clk);
            train_search = 1;
          end else if (restart) begin
            @(negedge link_clk);
            train_search = 0;
            while (stream_position != phase)
              @(posedge link_clk);
            @(negedge link_clk);
            train_search = 1;
          end
          clear_seen();
          search_cycle = cycle;
          for (int i = 0; i < 40 * TRAIN_PERIOD && !seen_found; i++)
            @(posedge link_clk);
          if (!seen_found)
            fail("train_found never rises");
          else if ((restart || attempt > 0) && found_cycle > search_cycle + 2 * TRAIN_PERIOD + FOUND_MARGIN)
            fail($sformatf("search from position %0d: train_found %0d cycles after the search began", phase,
                           found_cycle - search_cycle));
          @(negedge link_clk);
          @(negedge link_clk);
          train_align = 1;
          align_cycle = cycle;
          mark_cycles.delete();
          seen_mark = 0;
          @(negedge link_clk);
          train_align = 0;
          while (cycle <= align_cycle + TRAIN_PERIOD + FOUND_MARGIN && !seen_mark)
            @(posedge link_clk);
          if (seen_mark) begin
            while (cycle < align_cycle + 3 * TRAIN_PERIOD)
              @(posedge link_clk);
            check_marks(align_cycle, restart ? phase : -1);
            aligned = 1;
          end
        end
        if (!aligned)
          fail($sformatf("search from position %0d: no alignment confirmed in %0d searches", phase,
                         SEARCH_RESTARTS + 1));
        aligned = 1;
      end
    join

    // Ready periods until the quad reports ready, then the end period
    for (int i = 0; i < 8 && !seen_ready; i++)
      send_period(1);
    if (!seen_ready)
      fail("train_ready never rises");
    send_period(1);
    fork
      send_period(2);
      begin
        for (int i = 0; i < 3 * TRAIN_PERIOD && !seen_end; i++)
          @(posedge link_clk);
        if (!seen_end)
          fail("train_end never rises");
        @(negedge link_clk);
        train_search = 0;
        rx_write_index = restart ? 7'd7 : 7'd5;
      end
    join
  endtask

  // A hunt over random flits finds nothing; one over training periods finds the marker
  task automatic check_hunt();
    for (int i = 0; i < 4; i++)
      send_flit(0);
    fork
      for (int i = 0; i < HUNT_CYCLES / 2 + 8; i++)
        send_flit(1);
      begin
        @(negedge link_clk);
        clear_seen();
        train_hunt = 1;
        repeat (HUNT_CYCLES) @(negedge link_clk);
        train_hunt = 0;
        if (seen_found)
          fail("train_found rises in a hunt over random flits");
      end
    join
    repeat (20) send_word('0);
    fork
      for (int i = 0; i < 3; i++)
        send_period(0);
      begin
        while (stream_position != TRAIN_PERIOD - 2)
          @(posedge link_clk);
        @(negedge link_clk);
        clear_seen();
        train_hunt = 1;
        repeat (HUNT_CYCLES) @(negedge link_clk);
        train_hunt = 0;
        if (!seen_found)
          fail("train_found does not rise in a hunt over training periods");
      end
    join
  endtask

  // Transmit: a selected word is on phy_tx_data three cycles later
  task automatic check_transmit();
    logic [63:0] expected [$];
    logic [63:0] beats [STORED];
    int unsigned check_at [$];
    for (int i = 0; i < STORED; i++)
      beats[i] = {$urandom, $urandom};
    fork
      begin
        for (int i = 0; i < STORED; i++) begin
          @(negedge link_clk);
          tx_valid = 1;
          tx_payload = 1;
          tx_store = 1;
          tx_beat = i % 2;
          tx_index = 8'd200 + i / 2;
          tx_data = beats[i];
          expected.push_back(beats[i]);
          check_at.push_back(cycle + QUAD_TX_CYCLES);
        end
        @(negedge link_clk);
        tx_valid = 1;
        tx_payload = 0;
        tx_store = 0;
        tx_beat = 0;
        tx_data = '1;
        expected.push_back(64'h0000_0000_0000_0FFF);
        check_at.push_back(cycle + QUAD_TX_CYCLES);
        @(negedge link_clk);
        tx_beat = 1;
        expected.push_back(64'hF000_0000_0000_0000);
        check_at.push_back(cycle + QUAD_TX_CYCLES);
        @(negedge link_clk);
        tx_valid = 0;
        expected.push_back('0);
        check_at.push_back(cycle + QUAD_TX_CYCLES);
        for (int p = 0; p < TRAIN_PERIOD; p++) begin
          @(negedge link_clk);
          tx_train = 1;
          tx_train_position = p;
          tx_train_status = p % 3;
          expected.push_back({4{train_word(p, p % 3)}});
          check_at.push_back(cycle + QUAD_TX_CYCLES);
        end
        @(negedge link_clk);
        tx_train = 0;
        for (int i = 0; i < STORED; i++) begin
          @(negedge link_clk);
          tx_replay = 1;
          tx_beat = i % 2;
          tx_index = 8'd200 + i / 2;
          expected.push_back(beats[i]);
          check_at.push_back(cycle + QUAD_TX_CYCLES);
        end
        @(negedge link_clk);
        tx_replay = 0;
      end
      begin
        repeat (STORED + 2 * TRAIN_PERIOD + 16) begin
          @(posedge link_clk);
          if (check_at.size() > 0 && cycle == check_at[0]) begin
            if (phy_tx_data !== expected[0])
              fail($sformatf("phy_tx_data %h, expected %h three cycles after its select", phy_tx_data, expected[0]));
            void'(check_at.pop_front());
            void'(expected.pop_front());
          end
        end
      end
    join
    if (check_at.size() != 0)
      fail($sformatf("%0d transmit words never checked", check_at.size()));
  endtask

  // Receive stripe: the payload share written at index 5 reads back three cycles after rx_read
  task automatic check_stripe();
    int first_payload;
    first_payload = stripe_flit;
    if (first_payload < 0)
      return;
    @(negedge link_clk);
    rx_read = 1;
    rx_read_index = 7'd5;
    @(negedge link_clk);
    rx_read = 0;
    repeat (2) @(posedge link_clk);
    @(posedge link_clk);
    if (rx_read_valid !== 1'b1)
      fail("rx_read_valid not high three cycles after rx_read");
    else if (rx_read_data !== {sent_beat1[first_payload], sent_beat0[first_payload]})
      fail($sformatf("stripe entry 5 reads %h, written %h", rx_read_data,
                     {sent_beat1[first_payload], sent_beat0[first_payload]}));
  endtask

  task automatic send_round();
    send_flit(1);
    for (int i = 1; i < FLITS_PER_ROUND; i++)
      send_flit(i % 3 != 1);
    repeat (2 * DESKEW_WORDS + 20) send_word('0);
    if (flits_in != flits_out)
      fail($sformatf("%0d of %0d flits came out of the quad", flits_in, flits_out));
  endtask

  initial begin
    int latest;
    for (int j = 0; j < 4; j++)
      lane_history[j] = '0;
    if ($test$plusargs("no_skew"))
      skew = '{0, 0, 0, 0};
    if ($test$plusargs("skew=narrow"))
      skew = '{0, 16 * (DESKEW_WORDS - 2), 18, 100};
    if ($test$plusargs("skew=small"))
      skew = '{0, 21, 40, 63};
    latest = 0;
    for (int j = 0; j < 4; j++)
      if (skew[j] > latest)
        latest = skew[j];
    expected_front = FRONT_CYCLES + (latest % 16 == 0 ? BIT_ZERO_CYCLES : 0);
    repeat ($rtoi($ceil(LINK_RESET_MIN_NS / period_ns))) @(negedge link_clk);
    link_rst_n = 1;

    // From reset, then searches restarted at eight points of the period
    train(0, 0);
    send_round();
    check_stripe();
    for (int round = 1; round < ROUNDS; round++) begin
      train(1, (round - 1) * TRAIN_PERIOD / (ROUNDS - 1));
      send_round();
    end
    check_hunt();

    $display("searches restarted after an unconfirmed alignment: %0d", restarts_total);
    if (flits_in > 0) begin
      $display("front latency %0d to %0d cycles", front_min, front_max);
      $display("FIGURE front_cycles %0d", front_max);
    end
    if (flits_in > 0 && (front_max != expected_front || front_min != expected_front))
      fail($sformatf("front latency %0d to %0d cycles, expected %0d", front_min, front_max, expected_front));
    check_transmit();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

  initial begin
    #(period_ns * 40000);
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

endmodule
