// Receive stripe control: payload share writes and the top's reads
//
// A payload share is copied when rx_share_valid is high, its index is taken
// from rx_write_index a cycle later, and both beats are written in the cycle
// after that. A read takes its index into a register, reads both macros and
// registers their words, so rx_read_data follows rx_read by three cycles.
// Every register here and the macros' clock sit on the quad's receive branch,
// which is open while a write or a read is under way.
module fsb_quad_rx_stripe (
  input  logic         branch_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [127:0] share,
  input  logic         share_write,
  input  logic [6:0]   rx_write_index,
  input  logic         rx_read,
  input  logic [6:0]   rx_read_index,
  output logic         branch_enable,
  output logic         stripe_clk,
  output logic         write,
  output logic [6:0]   write_address,
  output logic [127:0] write_data,
  output logic         read,
  output logic [6:0]   read_address,
  input  logic [127:0] read_data,
  output logic [127:0] rx_read_data,
  output logic         rx_read_valid
);

  logic index_pending;
  logic data_ready;
  logic data_clk;
  logic write_index_clk;
  logic read_index_clk;
  logic read_data_clk;

  // Pipeline flags

  assign branch_enable = share_write || rx_read || index_pending || write || read || data_ready || rx_read_valid;

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      index_pending <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      data_ready <= 1'b0;
      rx_read_valid <= 1'b0;
    end else begin
      index_pending <= share_write;
      write <= index_pending;
      read <= rx_read;
      data_ready <= read;
      rx_read_valid <= data_ready;
    end
  end

  // Write data and index

  fsb_icg u_data_gate (
    .clk         (branch_clk),
    .enable      (share_write || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= share;
  end

  fsb_icg u_write_index_gate (
    .clk         (branch_clk),
    .enable      (index_pending || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (write_index_clk)
  );

  always_ff @(posedge write_index_clk) begin
    write_address <= rx_write_index;
  end

  // Read index and data

  fsb_icg u_read_index_gate (
    .clk         (branch_clk),
    .enable      (rx_read || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (read_index_clk)
  );

  always_ff @(posedge read_index_clk) begin
    read_address <= rx_read_index;
  end

  fsb_icg u_read_data_gate (
    .clk         (branch_clk),
    .enable      (data_ready || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rx_read_data <= read_data;
  end

  // Macro clock

  fsb_icg u_stripe_gate (
    .clk         (branch_clk),
    .enable      (write || read || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (stripe_clk)
  );

endmodule
