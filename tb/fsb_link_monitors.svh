// Monitors bound into every clock gate cell and receive stripe macro of fsb_link_tb

package fsb_monitor_pkg;
  // Checks, each off unless a run sets it
  bit check_stripe;

  int errors;
  int messages_printed;
  int unsigned cycle;
  int gates_seen;
  int gates_closed_at_idle;
  int deskew_gates_seen;
  int stripe_macros_seen;

  // Quad 0's gates by role, and their pulses
  int quad0_link_gates;
  int quad0_rx_gates;
  int quad0_slot_gates;
  int quad0_slot_pulses;
  int beat0_pulses;
  int beat1_pulses;
  int lane_gate_pulses [4];
  int select_gate_pulses [4];

  // Every gate's role and pulse count, and the counts at the start of a window
  string gate_path [$];
  bit gate_deskew [$];
  bit gate_closed_at_idle [$];
  int gate_pulses [$];
  int window_start [$];
  int window_cycle;

  // Receive stripe entries of quad 0's half a written since the last clear
  bit [127:0] stripe_written;

  // The peer's recent flits, newest last
  fsb_tb_pkg::flit_t recent_flits[$];

  function automatic void fail(string text);
    errors++;
    if (messages_printed < 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    messages_printed++;
  endfunction

  // A check covers a window of link cycles. Pulses are counted per gate and
  // compared at the window's end, so no gate needs a process on every edge.
  function automatic void open_window();
    window_start = gate_pulses;
    window_cycle = cycle;
  endfunction

  // Every gate open: an rx_clk gate may see one edge fewer, since its clock is not in phase
  function automatic void close_forced(string when);
    int cycles;
    cycles = cycle - window_cycle;
    foreach (gate_pulses[index])
      if (gate_pulses[index] - window_start[index] < cycles - 1)
        fail($sformatf("%s: clock gate passed %0d of %0d edges with every gate forced open: %s", when,
                       gate_pulses[index] - window_start[index], cycles, gate_path[index]));
  endfunction

  function automatic void close_idle();
    foreach (gate_pulses[index])
      if (gate_closed_at_idle[index] && gate_pulses[index] != window_start[index])
        fail($sformatf("clock gate opens at idle: %s", gate_path[index]));
  endfunction

  function automatic void close_quiet();
    foreach (gate_pulses[index])
      if (gate_deskew[index] && gate_pulses[index] != window_start[index])
        fail($sformatf("deskew clock gate opens on a silent lane: %s", gate_path[index]));
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Quad and lane numbers from a path, -1 where there is none
  function automatic int number_after(string path, string prefix);
    for (int i = 0; i + prefix.len() < path.len(); i++)
      if (path.substr(i, i + prefix.len() - 1) == prefix && path[i + prefix.len()] >= "0"
          && path[i + prefix.len()] <= "9")
        return path[i + prefix.len()] - "0";
    return -1;
  endfunction
  // Roles of quad 0's gates for the edge-by-edge rules, -1 where a gate has none
  int gate_quad0_lane [$];
  bit gate_quad0_slot [$];
  bit gate_quad0_beat0 [$];
  bit gate_quad0_beat1 [$];
  bit gate_quad0_lane_gate [$];
  bit gate_quad0_select_gate [$];

  // Class methods are compiled once, where package functions would be copied
  // into each of the bound monitors
  class gate_registry;
    static function int add_gate(string path);
      int quad;
      bit deskew;
      bit on_rx_clk;
      bit root;
      bit closed_at_idle;
      quad = number_after(path, "u_quad");
      deskew = contains(path, "u_deskew");
      on_rx_clk = contains(path, "rx_fifo");
      root = contains(path, "u_stored_icg") || contains(path, "u_egress_icg") || contains(path, "u_column_icg");
      closed_at_idle = (quad >= 0 && !deskew && !on_rx_clk) || root;
      gate_path.push_back(path);
      gate_deskew.push_back(deskew);
      gate_closed_at_idle.push_back(closed_at_idle);
      gate_pulses.push_back(0);
      gate_quad0_lane.push_back(quad == 0 ? number_after(path, "g_lane[") : -1);
      gate_quad0_slot.push_back(quad == 0 && deskew && contains(path, "g_slot"));
      gate_quad0_beat0.push_back(quad == 0 && contains(path, "u_beat0_gate"));
      gate_quad0_beat1.push_back(quad == 0 && contains(path, "u_beat1_gate"));
      gate_quad0_lane_gate.push_back(quad == 0 && contains(path, "u_lane_gate"));
      gate_quad0_select_gate.push_back(quad == 0 && contains(path, "u_select_gate"));
      if (closed_at_idle)
        gates_closed_at_idle++;
      if (deskew)
        deskew_gates_seen++;
      if (quad == 0) begin
        if (on_rx_clk)
          quad0_rx_gates++;
        else
          quad0_link_gates++;
        if (deskew && contains(path, "g_slot"))
          quad0_slot_gates++;
      end
      gates_seen++;
      return gates_seen - 1;
    endfunction

    static function void count_pulse(int index);
      gate_pulses[index]++;
      if (gate_quad0_slot[index])
        quad0_slot_pulses++;
      if (gate_quad0_beat0[index])
        beat0_pulses++;
      if (gate_quad0_beat1[index])
        beat1_pulses++;
      if (gate_quad0_lane_gate[index])
        lane_gate_pulses[gate_quad0_lane[index]]++;
      if (gate_quad0_select_gate[index])
        select_gate_pulses[gate_quad0_lane[index]]++;
    endfunction
  endclass
endpackage

// One per clock gate cell. A flattened netlist keeps the cells under escaped
// names that still hold the RTL path, so the role is taken from the instance
// name. A gate counts as open when its gated clock pulses, which avoids
// sampling the enable against its own edge.
module fsb_gate_monitor (
  input wire CLK,
  input wire GCLK
);
  // The bench binds some two thousand copies, so the role and the counting live
  // in the package and each copy stays small enough to compile quickly
  /* verilator no_inline_module */
  int index;

  initial
    index = fsb_monitor_pkg::gate_registry::add_gate($sformatf("%m"));

  always @(posedge GCLK)
    fsb_monitor_pkg::gate_registry::count_pulse(index);
endmodule

// One per receive stripe macro: half a of a quad holds beat 0's share, half b beat 1's
module fsb_stripe_monitor (
  input wire        wclk,
  input wire        wen_in,
  input wire [6:0]  waddr_in,
  input wire [63:0] wdata_in
);
  import fsb_tb_pkg::*;
  import fsb_monitor_pkg::*;

  string path;
  int quad;
  bit upper;

  initial begin
    path = $sformatf("%m");
    quad = number_after(path, "u_quad");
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
