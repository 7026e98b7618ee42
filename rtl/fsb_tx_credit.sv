// Credit counters: the peer's returns as last taken, less the messages sent
module fsb_tx_credit (
  input  logic        link_clk,
  input  logic        link_reset_n,

  input  logic        clear,
  input  logic        next_up,
  input  logic [39:0] peer_credit,
  input  logic [4:0]  take,
  output logic [4:0]  credit_ok
);

  localparam int CLASSES = 5;

  logic [7:0] returned [CLASSES];
  logic [7:0] sent [CLASSES];
  logic [7:0] gain [CLASSES];

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    // A return is taken only when it advances the record, as every
    // cumulative counter is, so a stale value never counts. None is taken
    // while the launch stops for training, since the receiver may already
    // have cleared the record.
    assign gain[class_index] = peer_credit[8*class_index +: 8] - returned[class_index];
    assign credit_ok[class_index] = returned[class_index] != sent[class_index];

    always_ff @(posedge link_clk) begin
      if (!link_reset_n || clear) begin
        returned[class_index] <= '0;
        sent[class_index] <= '0;
      end else begin
        if (next_up && gain[class_index] != 8'd0 && !gain[class_index][7]) begin
          returned[class_index] <= peer_credit[8*class_index +: 8];
        end
        if (take[class_index]) begin
          sent[class_index] <= sent[class_index] + 8'd1;
        end
      end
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

  // Pools total at most 125, so a class never holds more credits than that
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_check
    credit_bound: assert property (@(posedge link_clk) disable iff (!link_reset_n || !reset_seen)
      8'(returned[class_index] - sent[class_index]) <= 8'd125);

    credit_before_send: assert property (@(posedge link_clk) disable iff (!link_reset_n || !reset_seen)
      take[class_index] |-> credit_ok[class_index]);
  end
`endif

endmodule
