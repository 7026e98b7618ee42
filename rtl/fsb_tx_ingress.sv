// Ingress flags and ready of the five fab_tx channels
module fsb_tx_ingress (
  input  logic       link_clk,
  input  logic       link_reset_n,

  input  logic [4:0] valid,
  input  logic       c_has_data,
  input  logic       d_has_data,
  output logic [4:0] ready,

  input  logic       keep_open,
  input  logic [4:0] take,
  output logic [4:0] full,
  output logic       c_data_held,
  output logic       d_data_held
);

  logic [4:0] accept;
  logic [4:0] full_next;
  logic       open;

  assign accept = valid & ready;
  assign full_next = accept | (full & ~take);

  // The column gates follow ready, so ready rises one cycle after a valid
  // opens them and the ingress registers are clocked only while it is high.
  assign open = |valid || |full || keep_open;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      full <= '0;
      ready <= '0;
      c_data_held <= 1'b0;
      d_data_held <= 1'b0;
    end else begin
      full <= full_next;
      ready <= {5{open}} & ~full_next;
      if (accept[2]) begin
        c_data_held <= c_has_data;
      end
      if (accept[3]) begin
        d_data_held <= d_has_data;
      end
    end
  end

endmodule
