// Saturating 16-bit event counter behind its own clock gate
module fsb_apb_counter (
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        test_mode,
  input  logic        count_event,
  output logic [15:0] count
);

  logic count_clk;

  fsb_icg u_count_icg (
    .clk         (link_clk),
    .enable      (count_event || !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!link_reset_n) begin
      count <= '0;
    end else if (count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
