`timescale 1ns/1ps
// fsb_link from power-up in four states: no control output unknown after reset
module link_four_state_tb;

  localparam int LINK_RESET_NS = 50;
  localparam int APB_RESET_NS = 30;
  localparam int UP_LIMIT = 6000;
  localparam int IDLE_CYCLES = 300;
  localparam int AFTER_CYCLES = 600;
  localparam int REPORT_LIMIT = 20;

  logic link_clk = 0;
  logic apb_clk = 0;
  logic [7:0] rx_clk = '0;
  logic link_rst_n = 'x;
  logic apb_rst_n = 'x;

  always #0.5 link_clk = ~link_clk;
  initial begin
    #0.3;
    forever #5 apb_clk = ~apb_clk;
  end

  // Mesochronous receive clocks, each at its own phase
  for (genvar q = 0; q < 8; q++) begin : g_rx_clock
    initial begin
      #(0.55 + 0.1 * q);
      forever #0.5 rx_clk[q] = ~rx_clk[q];
    end
  end

  // PHY looped back, each quad's words taken between its receive edges
  wire [511:0] phy_tx_data;
  logic [511:0] phy_rx_data = '0;
  for (genvar q = 0; q < 8; q++) begin : g_loop
    always @(negedge rx_clk[q]) phy_rx_data[64 * q +: 64] <= phy_tx_data[64 * q +: 64];
  end

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire [4:0] tx_ready;
  wire [4:0] rx_valid;
  wire [1:0] rx_has_data;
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
    .fab_tx_a_valid(1'b0),
    .fab_tx_a_ready(tx_ready[0]),
    .fab_tx_a_cmd(128'd0),
    .fab_tx_b_valid(1'b0),
    .fab_tx_b_ready(tx_ready[1]),
    .fab_tx_b_cmd(128'd0),
    .fab_tx_c_valid(1'b0),
    .fab_tx_c_ready(tx_ready[2]),
    .fab_tx_c_cmd(128'd0),
    .fab_tx_c_has_data(1'b0),
    .fab_tx_c_data(512'd0),
    .fab_tx_d_valid(1'b0),
    .fab_tx_d_ready(tx_ready[3]),
    .fab_tx_d_cmd(128'd0),
    .fab_tx_d_has_data(1'b0),
    .fab_tx_d_data(512'd0),
    .fab_tx_e_valid(1'b0),
    .fab_tx_e_ready(tx_ready[4]),
    .fab_tx_e_cmd(128'd0),
    .fab_rx_a_valid(rx_valid[0]),
    .fab_rx_a_ready(1'b1),
    .fab_rx_a_cmd(),
    .fab_rx_b_valid(rx_valid[1]),
    .fab_rx_b_ready(1'b1),
    .fab_rx_b_cmd(),
    .fab_rx_c_valid(rx_valid[2]),
    .fab_rx_c_ready(1'b1),
    .fab_rx_c_cmd(),
    .fab_rx_c_has_data(rx_has_data[0]),
    .fab_rx_c_data(),
    .fab_rx_d_valid(rx_valid[3]),
    .fab_rx_d_ready(1'b1),
    .fab_rx_d_cmd(),
    .fab_rx_d_has_data(rx_has_data[1]),
    .fab_rx_d_data(),
    .fab_rx_e_valid(rx_valid[4]),
    .fab_rx_e_ready(1'b1),
    .fab_rx_e_cmd(),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Checking
  bit link_checked = 0;
  bit apb_checked = 0;
  int unsigned cycle = 0;
  int unsigned checked_cycles = 0;
  int unsigned unknown_samples = 0;
  string phase = "power-up";

  task automatic unknown(string name, logic [15:0] value);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT)
      $display("UNKNOWN %s = %0h at %0t ps, cycle %0d, %s", name, value, $time, cycle, phase);
  endtask

  always @(negedge link_clk) begin
    cycle++;
    if (link_checked) begin
      checked_cycles++;
      for (int c = 0; c < 5; c++) begin
        if ($isunknown(tx_ready[c])) unknown($sformatf("fab_tx_%c_ready", "a" + c), tx_ready[c]);
        if ($isunknown(rx_valid[c])) unknown($sformatf("fab_rx_%c_valid", "a" + c), rx_valid[c]);
      end
      for (int c = 0; c < 2; c++)
        if ($isunknown(rx_has_data[c])) unknown($sformatf("fab_rx_%c_has_data", "c" + c), rx_has_data[c]);
      for (int lane = 0; lane < 32; lane++)
        if ($isunknown(phy_tx_data[16 * lane +: 16]))
          unknown($sformatf("phy_tx_data[%0d:%0d]", 16 * lane + 15, 16 * lane), phy_tx_data[16 * lane +: 16]);
    end
    if (apb_checked) begin
      if ($isunknown(apb_pready)) unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", apb_pslverr);
    end
  end

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge apb_clk);
    apb_psel <= 1;
    apb_pwrite <= 0;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic wait_up(string what);
    logic [31:0] status;
    logic error;
    int unsigned start = cycle;
    forever begin
      apb_read(12'h008, status, error);
      if (error === 1'b0 && status[3] === 1'b1) begin
        $display("UP %s at cycle %0d, %0d cycles after the release", what, cycle, cycle - start);
        return;
      end
      if (cycle - start > UP_LIMIT) begin
        $error("FOUR STATE FAIL: the looped-back link is not up %0d cycles after %s", UP_LIMIT, what);
        $finish;
      end
    end
  endtask

  initial begin
    // Power-up: every register unknown, the reset pins too. The design's
    // assertions wait for the end of the first reset, as they see X before it.
    $assertoff(0);
    #1;
    link_rst_n = 0;
    apb_rst_n = 0;
    #(APB_RESET_NS);
    apb_rst_n = 1;
    apb_checked = 1;
    #(LINK_RESET_NS - APB_RESET_NS);
    link_rst_n = 1;
    link_checked = 1;
    $asserton(0);
    phase = "after power-up reset";
    wait_up("the power-up reset");

    phase = "idle";
    repeat (IDLE_CYCLES) @(negedge link_clk);
    $display("IDLE %0d cycles, up", IDLE_CYCLES);

    // Link reset from the idle, gated state
    phase = "link reset from idle";
    link_rst_n = 0;
    #(LINK_RESET_NS);
    link_rst_n = 1;
    phase = "after link reset from idle";
    repeat (AFTER_CYCLES) @(negedge link_clk);
    wait_up("the link reset from idle");
    repeat (100) @(negedge link_clk);

    $display("CHECKED %0d link cycles, %0d unknown samples", checked_cycles, unknown_samples);
    if (unknown_samples != 0)
      $error("FOUR STATE FAIL: %0d unknown samples", unknown_samples);
    else
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule
