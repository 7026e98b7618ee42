`timescale 1ns/1ps
// fsb_quad's netlist from power-up in four states, driven as the top drives it in training
module quad_four_state_tb;

  localparam int LINK_RESET_NS = 50;
  localparam int RUN_CYCLES = 500;
  localparam int REPORT_LIMIT = 20;

  logic link_clk = 0;
  logic rx_clk = 0;
  logic link_rst_n = 'x;

  always #0.5 link_clk = ~link_clk;
  initial begin
    #0.75;
    forever #0.5 rx_clk = ~rx_clk;
  end

  wire [63:0] phy_tx_data;
  logic [63:0] phy_rx_data = '0;
  always @(negedge rx_clk) phy_rx_data <= phy_tx_data;

  // Training words from the top: position counting, status not ready
  logic tx_train = 0;
  logic [4:0] tx_train_position = '0;
  always @(posedge link_clk) begin
    if (link_rst_n === 1'b1) begin
      tx_train <= 1;
      tx_train_position <= tx_train_position + 1;
    end else begin
      tx_train <= 0;
      tx_train_position <= '0;
    end
  end

  wire rx_share_valid, rx_share_payload, rx_read_valid;
  wire train_found, train_mark, train_ready, train_end;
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
    .rx_share(),
    .rx_share_valid(rx_share_valid),
    .rx_share_payload(rx_share_payload),
    .rx_crc_partial(),
    .rx_write_index(7'd0),
    .rx_read(1'b0),
    .rx_read_index(7'd0),
    .rx_read_data(),
    .rx_read_valid(rx_read_valid),
    .train_search(1'b1),
    .train_hunt(1'b0),
    .train_align(1'b0),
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
    .tx_train(tx_train),
    .tx_train_position(tx_train_position),
    .tx_train_status(2'd0)
  );

  bit checked = 0;
  int unsigned cycle = 0;
  int unsigned checked_cycles = 0;
  int unsigned unknown_samples = 0;
  int unsigned markers = 0;

  task automatic unknown(string name, logic [15:0] value);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT)
      $display("UNKNOWN %s = %0h at %0t ps, cycle %0d", name, value, $time, cycle);
  endtask

  always @(negedge link_clk) begin
    cycle++;
    if (checked) begin
      checked_cycles++;
      if ($isunknown(rx_share_valid)) unknown("rx_share_valid", rx_share_valid);
      if ($isunknown(rx_share_payload)) unknown("rx_share_payload", rx_share_payload);
      if ($isunknown(rx_read_valid)) unknown("rx_read_valid", rx_read_valid);
      if ($isunknown(train_found)) unknown("train_found", train_found);
      if ($isunknown(train_mark)) unknown("train_mark", train_mark);
      if ($isunknown(train_ready)) unknown("train_ready", train_ready);
      if ($isunknown(train_end)) unknown("train_end", train_end);
      for (int lane = 0; lane < 4; lane++)
        if ($isunknown(phy_tx_data[16 * lane +: 16]))
          unknown($sformatf("phy_tx_data[%0d:%0d]", 16 * lane + 15, 16 * lane), phy_tx_data[16 * lane +: 16]);
      if (phy_tx_data[15:0] === 16'h7ffe) markers++;
    end
  end

  initial begin
    #1;
    link_rst_n = 0;
    #(LINK_RESET_NS);
    link_rst_n = 1;
    checked = 1;
    repeat (RUN_CYCLES) @(negedge link_clk);
    $display("CHECKED %0d link cycles, %0d unknown samples, %0d markers sent", checked_cycles,
             unknown_samples, markers);
    if (unknown_samples != 0)
      $error("FOUR STATE FAIL: %0d unknown samples", unknown_samples);
    else if (markers == 0)
      $error("FOUR STATE FAIL: no training marker left the quad");
    else
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule
