// Per stripe entry: age tag and the count of its messages still queued
module fsb_rx_entry_table (
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        test_mode,
  input  logic        init,
  input  logic [6:0]  init_index,
  input  logic [7:0]  init_tag,
  input  logic [1:0]  init_count,
  input  logic        update,
  input  logic [6:0]  update_index,
  input  logic [1:0]  update_delivered,
  output logic        update_last,
  input  logic [34:0] lookup_entry,
  output logic [39:0] lookup_tag
);

  logic [7:0] tag [128];
  logic [1:0] remaining [128];
  logic [1:0] remaining_after;

  // Tags, one clock gate a row
  for (genvar index = 0; index < 128; index++) begin : g_tag
    logic       row_clk;
    logic [7:0] row;

    fsb_icg u_row_icg (
      .clk         (link_clk),
      .enable      ((init & (init_index == 7'(index))) | !link_reset_n),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= init_tag;
    end

    assign tag[index] = row;
  end

  for (genvar port = 0; port < 5; port++) begin : g_lookup
    assign lookup_tag[8*port +: 8] = tag[lookup_entry[7*port +: 7]];
  end

  // Remaining counts, two bits a row behind one gate
  logic count_clk;

  fsb_icg u_count_icg (
    .clk         (link_clk),
    .enable      (init | update | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  assign remaining_after = remaining[update_index] - update_delivered;
  assign update_last = remaining_after == 2'd0;

  always_ff @(posedge count_clk) begin
    for (int index = 0; index < 128; index++) begin
      if (init && init_index == 7'(index)) begin
        remaining[index] <= init_count;
      end else if (update && update_index == 7'(index)) begin
        remaining[index] <= remaining_after;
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

  // Checks
  always_ff @(posedge link_clk) begin
    if (reset_seen && link_reset_n) begin
      assert (!(update && update_delivered > remaining[update_index]))
        else $error("entry %0d: more messages read than queued", update_index);
      assert (!(init && update && init_index == update_index))
        else $error("entry %0d queued while it is read", init_index);
    end
  end
`endif

endmodule
