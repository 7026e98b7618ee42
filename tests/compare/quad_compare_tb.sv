`timescale 1ns/1ps
// The quad against its previous RTL (fsb_quad_previous), same stimulus, every output compared every cycle
module quad_compare_tb;

  localparam int RESET_CYCLES_MIN = 50;
  localparam int REPORT_LIMIT = 20;
  localparam int MAX_LAG_WORDS = 5;
  localparam logic [15:0] MARKER = 16'h7FFE;
  localparam logic [15:0] END_MARKER = 16'h3FFE;
  localparam logic [15:0] READY = 16'h5555;

  int cycles = 200000;
  real rx_phase = 0.35;

  logic link_clk = 0;
  logic rx_clk = 0;
  logic link_rst_n = 0;

  // Port stimulus, driven after each link_clk rise

  logic [63:0]  phy_rx_data = '0;
  logic [6:0]   rx_write_index = '0;
  logic         rx_read = 0;
  logic [6:0]   rx_read_index = '0;
  logic         train_search = 0;
  logic         train_hunt = 0;
  logic         train_align = 0;
  logic [63:0]  tx_data = '0;
  logic         tx_valid = 0;
  logic         tx_payload = 0;
  logic         tx_beat = 0;
  logic         tx_store = 0;
  logic         tx_replay = 0;
  logic [7:0]   tx_index = '0;
  logic         tx_train = 0;
  logic [4:0]   tx_train_position = '0;
  logic [1:0]   tx_train_status = '0;
  logic         scan_en = 0;
  logic [3:0]   scan_in = '0;

  // Outputs of both, packed in the same order

  localparam int OUT_BITS = 4 + 64 + 128 + 1 + 1 + 32 + 128 + 1 + 4;

  wire [3:0]   new_scan_out;
  wire [63:0]  new_phy_tx_data;
  wire [127:0] new_rx_share;
  wire         new_rx_share_valid;
  wire         new_rx_share_payload;
  wire [31:0]  new_rx_crc_partial;
  wire [127:0] new_rx_read_data;
  wire         new_rx_read_valid;
  wire         new_train_found;
  wire         new_train_mark;
  wire         new_train_ready;
  wire         new_train_end;

  wire [3:0]   old_scan_out;
  wire [63:0]  old_phy_tx_data;
  wire [127:0] old_rx_share;
  wire         old_rx_share_valid;
  wire         old_rx_share_payload;
  wire [31:0]  old_rx_crc_partial;
  wire [127:0] old_rx_read_data;
  wire         old_rx_read_valid;
  wire         old_train_found;
  wire         old_train_mark;
  wire         old_train_ready;
  wire         old_train_end;

  fsb_quad dut (
    .link_clk(link_clk), .link_rst_n(link_rst_n), .rx_clk(rx_clk),
    .scan_en(scan_en), .test_mode(1'b0), .scan_in(scan_in), .scan_out(new_scan_out),
    .phy_rx_data(phy_rx_data), .phy_tx_data(new_phy_tx_data),
    .rx_share(new_rx_share), .rx_share_valid(new_rx_share_valid), .rx_share_payload(new_rx_share_payload),
    .rx_crc_partial(new_rx_crc_partial), .rx_write_index(rx_write_index), .rx_read(rx_read),
    .rx_read_index(rx_read_index), .rx_read_data(new_rx_read_data), .rx_read_valid(new_rx_read_valid),
    .train_search(train_search), .train_hunt(train_hunt), .train_align(train_align),
    .train_found(new_train_found), .train_mark(new_train_mark), .train_ready(new_train_ready),
    .train_end(new_train_end), .tx_data(tx_data), .tx_valid(tx_valid), .tx_payload(tx_payload),
    .tx_beat(tx_beat), .tx_store(tx_store), .tx_replay(tx_replay), .tx_index(tx_index),
    .tx_train(tx_train), .tx_train_position(tx_train_position), .tx_train_status(tx_train_status)
  );

  fsb_quad_previous reference (
    .link_clk(link_clk), .link_rst_n(link_rst_n), .rx_clk(rx_clk),
    .scan_en(scan_en), .test_mode(1'b0), .scan_in(scan_in), .scan_out(old_scan_out),
    .phy_rx_data(phy_rx_data), .phy_tx_data(old_phy_tx_data),
    .rx_share(old_rx_share), .rx_share_valid(old_rx_share_valid), .rx_share_payload(old_rx_share_payload),
    .rx_crc_partial(old_rx_crc_partial), .rx_write_index(rx_write_index), .rx_read(rx_read),
    .rx_read_index(rx_read_index), .rx_read_data(old_rx_read_data), .rx_read_valid(old_rx_read_valid),
    .train_search(train_search), .train_hunt(train_hunt), .train_align(train_align),
    .train_found(old_train_found), .train_mark(old_train_mark), .train_ready(old_train_ready),
    .train_end(old_train_end), .tx_data(tx_data), .tx_valid(tx_valid), .tx_payload(tx_payload),
    .tx_beat(tx_beat), .tx_store(tx_store), .tx_replay(tx_replay), .tx_index(tx_index),
    .tx_train(tx_train), .tx_train_position(tx_train_position), .tx_train_status(tx_train_status)
  );

  wire [OUT_BITS-1:0] new_outputs = {new_scan_out, new_phy_tx_data, new_rx_share, new_rx_share_valid,
    new_rx_share_payload, new_rx_crc_partial, new_rx_read_data, new_rx_read_valid,
    new_train_found, new_train_mark, new_train_ready, new_train_end};
  wire [OUT_BITS-1:0] old_outputs = {old_scan_out, old_phy_tx_data, old_rx_share, old_rx_share_valid,
    old_rx_share_payload, old_rx_crc_partial, old_rx_read_data, old_rx_read_valid,
    old_train_found, old_train_mark, old_train_ready, old_train_end};

  // Clocks, rx_clk at a random phase behind link_clk

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    rx_phase = 0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0;
    fork
      forever #0.5 link_clk = ~link_clk;
      begin
        #(rx_phase);
        forever #0.5 rx_clk = ~rx_clk;
      end
    join_none
  end

  // Receive lanes: logical words, then each lane's bit offset and word lag

  logic [15:0] logical [4];
  logic [15:0] history [4][MAX_LAG_WORDS + 2];
  int          lane_bit [4];
  int          lane_lag [4];

  function automatic logic [15:0] skewed(int lane);
    logic [31:0] pair;
    pair = {history[lane][lane_lag[lane]], history[lane][lane_lag[lane] + 1]};
    return 16'(pair >> lane_bit[lane]);
  endfunction

  task automatic new_skew();
    for (int lane = 0; lane < 4; lane++) begin
      lane_bit[lane] = $urandom_range(15);
      lane_lag[lane] = $urandom_range(MAX_LAG_WORDS);
    end
  endtask

  always @(negedge rx_clk) begin
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      for (int depth = MAX_LAG_WORDS + 1; depth > 0; depth--)
        history[lane][depth] = history[lane][depth - 1];
      history[lane][0] = logical[lane];
      word[16 * lane +: 16] = skewed(lane);
    end
    phy_rx_data <= word;
  end

  // Receive content: kinds of traffic the receive lanes carry

  typedef enum int {RX_ZERO, RX_IDLE, RX_PAYLOAD, RX_SPARSE, RX_TRAIN} rx_kind_t;
  rx_kind_t    rx_kind = RX_ZERO;
  int          train_position = 0;
  logic [1:0]  train_status = 0;
  int          sparse_lanes = 0;

  always @(posedge link_clk) begin
    train_position <= (train_position + 1) % 32;
    for (int lane = 0; lane < 4; lane++) begin
      case (rx_kind)
        RX_ZERO: logical[lane] <= '0;
        RX_IDLE: logical[lane] <= (lane == 0 || lane == 3) ? 16'($urandom) & 16'h0FFF : '0;
        RX_PAYLOAD: logical[lane] <= 16'($urandom);
        RX_SPARSE: logical[lane] <= (sparse_lanes[lane] && $urandom_range(40) == 0) ? 16'(1 << $urandom_range(15)) : '0;
        RX_TRAIN: begin
          if (train_position == 0)
            logical[lane] <= train_status == 2 ? END_MARKER : MARKER;
          else if (train_position == 1 && train_status != 0)
            logical[lane] <= READY;
          else
            logical[lane] <= '0;
        end
        default: logical[lane] <= '0;
      endcase
    end
  end

  // Transmit side and the top's stripe accesses, random in every cycle

  int tx_mode = 0;

  always @(posedge link_clk) begin
    int pick;
    pick = $urandom_range(99);
    tx_valid <= 0;
    tx_payload <= 0;
    tx_store <= 0;
    tx_replay <= 0;
    tx_train <= 0;
    tx_data <= '0;
    case (tx_mode)
      0: begin
        tx_valid <= 1;
        tx_data <= {4'($urandom), 48'h0, 12'($urandom)};
      end
      1: begin
        tx_valid <= pick < 80;
        tx_payload <= pick < 60;
        tx_store <= pick < 50;
        tx_replay <= pick >= 90;
        tx_data <= {$urandom, $urandom};
      end
      2: begin
        tx_train <= 1;
      end
      default: begin
        tx_valid <= pick[0];
        tx_payload <= $urandom_range(1);
        tx_store <= $urandom_range(3) == 0;
        tx_replay <= $urandom_range(3) == 0;
        tx_train <= $urandom_range(7) == 0;
        tx_data <= pick < 50 ? '0 : {$urandom, $urandom};
      end
    endcase
    tx_beat <= !tx_beat;
    tx_index <= 8'($urandom);
    tx_train_position <= tx_train_position + 1'b1;
    tx_train_status <= 2'($urandom_range(2));
    rx_read <= $urandom_range(9) == 0;
    rx_read_index <= 7'($urandom);
    rx_write_index <= 7'($urandom);
    scan_en <= $urandom_range(1);
    scan_in <= 4'($urandom);
  end

  // Training requests as the top makes them: search, align a few cycles after
  // all four lanes have found their marker, then report, and sometimes a hunt

  task automatic train_once();
    int wait_cycles;
    new_skew();
    rx_kind = RX_TRAIN;
    train_status = 0;
    repeat ($urandom_range(40)) @(posedge link_clk);
    train_search <= 1;
    wait_cycles = 0;
    while (old_train_found !== 1'b1 && wait_cycles < 400) begin
      @(posedge link_clk);
      wait_cycles++;
    end
    repeat ($urandom_range(8)) @(posedge link_clk);
    train_align <= 1;
    @(posedge link_clk);
    train_align <= $urandom_range(3) == 0;
    @(posedge link_clk);
    train_align <= 0;
    train_status = 1;
    repeat (64 + $urandom_range(64)) @(posedge link_clk);
    train_status = 2;
    repeat (32 + $urandom_range(64)) @(posedge link_clk);
    train_search <= 0;
    if ($urandom_range(2) == 0) begin
      repeat ($urandom_range(20)) @(posedge link_clk);
      train_status = 2'($urandom_range(1));
      train_hunt <= 1;
      repeat ($urandom_range(100)) @(posedge link_clk);
      train_hunt <= 0;
    end
  endtask

  // A random search that is aligned at a random time, or never
  task automatic train_random();
    new_skew();
    rx_kind = $urandom_range(1) ? RX_TRAIN : RX_PAYLOAD;
    train_status = 2'($urandom_range(2));
    train_search <= 1;
    train_hunt <= $urandom_range(1);
    repeat ($urandom_range(200)) begin
      @(posedge link_clk);
      train_align <= $urandom_range(15) == 0;
    end
    train_align <= 0;
    train_search <= 0;
    train_hunt <= 0;
  endtask

  // Mostly resets of the specified length, and now and then one of a few cycles
  task automatic link_reset();
    link_rst_n <= 0;
    if ($urandom_range(7) == 0)
      repeat (1 + $urandom_range(2)) @(posedge link_clk);
    else
      repeat (RESET_CYCLES_MIN + $urandom_range(20)) @(posedge link_clk);
    link_rst_n <= 1;
  endtask

  // Scenario: random phases, with resets dropped in at random points

  bit started = 0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      logical[lane] = '0;
      for (int depth = 0; depth < MAX_LAG_WORDS + 2; depth++)
        history[lane][depth] = '0;
    end
    new_skew();
    @(posedge link_clk);
    link_reset();
    repeat (4) @(posedge link_clk);
    started = 1;
    forever begin
      int phase;
      phase = $urandom_range(9);
      tx_mode = $urandom_range(3);
      case (phase)
        0, 1: train_once();
        2: train_random();
        3: begin
          rx_kind = RX_ZERO;
          repeat ($urandom_range(300)) @(posedge link_clk);
        end
        4: begin
          rx_kind = RX_SPARSE;
          sparse_lanes = $urandom_range(15);
          repeat ($urandom_range(600)) @(posedge link_clk);
        end
        5, 6: begin
          rx_kind = RX_IDLE;
          repeat ($urandom_range(400)) @(posedge link_clk);
        end
        7: begin
          rx_kind = RX_PAYLOAD;
          repeat ($urandom_range(400)) @(posedge link_clk);
        end
        8: begin
          if ($urandom_range(3) == 0)
            link_reset();
          else
            repeat ($urandom_range(50)) @(posedge link_clk);
        end
        default: begin
          fork
            begin
              rx_kind = rx_kind_t'($urandom_range(3));
              repeat ($urandom_range(200)) @(posedge link_clk);
            end
            begin
              repeat ($urandom_range(150)) @(posedge link_clk);
              link_reset();
            end
          join
        end
      endcase
    end
  end

  // Comparison of every output between the edges, from the first reset's release

  int compared = 0;
  int differences = 0;

  always @(negedge link_clk) begin
    if (started) begin
      compared++;
      if (new_outputs !== old_outputs) begin
        differences++;
        if (differences <= REPORT_LIMIT)
          $display("DIFFERENCE cycle %0d at %0t: new %h previous %h", compared, $time, new_outputs ^ old_outputs,
                   old_outputs);
      end
      if (compared == cycles) begin
        if (differences == 0)
          $display("COMPARE PASS %0d cycles compared, %0d output bits each, no difference", compared, OUT_BITS);
        else
          $display("COMPARE FAIL %0d of %0d cycles differ", differences, compared);
        $finish;
      end
    end
  end

  // Coverage of the scenario, printed at the end

  int marks = 0;
  int ends = 0;
  int payload_shares = 0;
  int resets = 0;
  int hunts = 0;

  always @(posedge link_clk) begin
    if (old_train_mark === 1'b1)
      marks++;
    if (old_train_end === 1'b1)
      ends++;
    if (old_rx_share_valid === 1'b1 && old_rx_share_payload === 1'b1)
      payload_shares++;
  end

  always @(negedge link_rst_n) resets++;
  always @(posedge train_hunt) hunts++;

  final $display("SEEN resets %0d, hunts %0d, train_mark %0d, train_end %0d, payload shares %0d", resets, hunts,
                 marks, ends, payload_shares);

endmodule
