// Reset synchronizer, asserted at once and released on the second clock edge
module fsb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      first <= 1'b1;
      rst_n_out <= first;
    end
  end

endmodule
