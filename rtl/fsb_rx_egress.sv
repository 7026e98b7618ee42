// Egress buffer of one class in one column, written at the entry the centre names
module fsb_rx_egress #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 6
) (
  input  logic             link_clk,
  input  logic             link_reset_n,
  input  logic             test_mode,
  input  logic             clear,
  input  logic             write,
  input  logic [DEPTH-1:0] write_position,
  input  logic [WIDTH-1:0] write_data,
  input  logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] read_data
);

  logic [DEPTH-1:0] read_pointer;
  logic [WIDTH-1:0] entry_term [DEPTH];
  logic             pointer_clk;

  // Read pointer
  fsb_icg u_pointer_icg (
    .clk         (link_clk),
    .enable      (valid | clear | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!link_reset_n || clear) begin
      read_pointer <= DEPTH'(1);
    end else if (valid && ready) begin
      // The fabric's ready arrives late, so it only steers this register.
      read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
    end
  end

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    fsb_icg u_entry_icg (
      .clk         (link_clk),
      .enable      ((write & write_position[index]) | !link_reset_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entry_term[index] = entry & {WIDTH{read_pointer[index]}};
  end

  // Output
  always_comb begin
    read_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      read_data = read_data | entry_term[index];
    end
  end

endmodule
