// Receive-stripe free list and write index.
// Free entries are bits of a map. The lowest free entry is found a cycle ahead
// of its use, which is safe because payload flits, and so hand-outs, are at
// least two cycles apart. Entries come back from the verdict of a flit that
// leaves nothing queued and from the stored path once its last read returns.
module fsb_rx_free_list (
  input  logic       link_clk,
  input  logic       link_reset_n,
  input  logic       test_mode,
  input  logic       clear,
  input  logic       hand_out,
  input  logic       verdict_free,
  input  logic [6:0] verdict_index,
  input  logic       read_free,
  input  logic [6:0] read_index,
  output logic [6:0] write_index
);

  logic [127:0] free;
  logic [6:0]   candidate;
  logic [6:0]   lowest;
  logic         changed;
  logic         list_clk;

  fsb_icg u_list_icg (
    .clk         (link_clk),
    .enable      (hand_out | verdict_free | read_free | changed | clear | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (list_clk)
  );

  always_comb begin
    lowest = '0;
    for (int index = 127; index >= 0; index--) begin
      if (free[index]) begin
        lowest = 7'(index);
      end
    end
  end

  // Entry 0 is presented while the link is down, so it starts out taken.
  always_ff @(posedge list_clk) begin
    if (!link_reset_n || clear) begin
      free <= {{127{1'b1}}, 1'b0};
      write_index <= '0;
      candidate <= 7'd1;
      changed <= 1'b0;
    end else begin
      for (int index = 0; index < 128; index++) begin
        if ((verdict_free && verdict_index == 7'(index)) || (read_free && read_index == 7'(index))) begin
          free[index] <= 1'b1;
        end else if (hand_out && candidate == 7'(index)) begin
          free[index] <= 1'b0;
        end
      end
      if (hand_out) begin
        write_index <= candidate;
      end
      candidate <= lowest;
      changed <= hand_out | verdict_free | read_free;
    end
  end

`ifndef SYNTHESIS
  // Checks wait for a first reset, since a gate-level run starts from a random state
  bit reset_seen = 1'b0;

  always @(posedge link_clk) begin
    if (!link_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Checks
  always_ff @(posedge link_clk) begin
    if (reset_seen && link_reset_n && !clear) begin
      assert (!hand_out || free[candidate])
        else $error("receive stripe free list empty at a hand-out");
      assert (!(verdict_free && free[verdict_index]) && !(read_free && free[read_index]))
        else $error("entry freed twice");
      assert (!(verdict_free && read_free && verdict_index == read_index))
        else $error("entry freed by verdict and read together");
    end
  end
`endif

endmodule
