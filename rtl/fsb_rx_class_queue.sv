// Queue of one class's stored messages, each a stripe entry and its slot.
// The head and the two elements behind it are kept in registers, so a pop
// takes effect in the next cycle without an array read in the decision path.
// The array read and the age-tag lookup each start from a register.
module fsb_rx_class_queue #(
  parameter int WIDTH = 9
) (
  input  logic             link_clk,
  input  logic             link_reset_n,
  input  logic             test_mode,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_element,
  input  logic [7:0]       push_tag,
  input  logic             pop,
  output logic [6:0]       lookahead_entry,
  input  logic [7:0]       lookahead_tag,
  output logic [7:0]       count,
  output logic [WIDTH-1:0] head,
  output logic [7:0]       head_tag,
  output logic [6:0]       second_entry,
  output logic [7:0]       second_tag,
  output logic             stay_pushed,
  output logic             move_pushed
);

  logic [6:0]       read_pointer;
  logic [6:0]       write_pointer;
  logic [WIDTH-1:0] second;
  logic [WIDTH-1:0] row [128];

  // Array, one clock gate a row
  for (genvar index = 0; index < 128; index++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] element;

    fsb_icg u_row_icg (
      .clk         (link_clk),
      .enable      ((push & (write_pointer == 7'(index))) | !link_reset_n),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      element <= push_element;
    end

    assign row[index] = element;
  end

  // Array read three behind the head
  logic [WIDTH-1:0] third;
  logic [WIDTH-1:0] fourth;

  assign fourth = row[read_pointer + 7'd3];
  assign lookahead_entry = third[6:0];

  // Heads for the next cycle, without and with a pop: the pushed element or
  // the present head or second
  logic             push_at_head;
  logic             push_at_second;
  logic             push_at_third;
  logic             push_at_fourth;
  logic [WIDTH-1:0] stay_element;
  logic [7:0]       stay_tag;
  logic [WIDTH-1:0] move_element;
  logic [7:0]       move_tag;

  assign push_at_head = push & (count == 8'd0);
  assign push_at_second = push & (count == 8'd1);
  assign push_at_third = push & (count == 8'd2);
  assign push_at_fourth = push & (count == 8'd3);

  assign stay_element = push_at_head ? push_element : head;
  assign stay_tag = push_at_head ? push_tag : head_tag;
  assign move_element = push_at_second ? push_element : second;
  assign move_tag = push_at_second ? push_tag : second_tag;
  assign second_entry = second[6:0];
  assign stay_pushed = push_at_head;
  assign move_pushed = push_at_second;

  // Pointers and head registers
  logic control_clk;

  fsb_icg u_control_icg (
    .clk         (link_clk),
    .enable      (push | pop | clear | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!link_reset_n || clear) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + 7'(pop);
      write_pointer <= write_pointer + 7'(push);
      count <= count + 8'(push) - 8'(pop);
    end
  end

  always_ff @(posedge control_clk) begin
    if (pop) begin
      head <= move_element;
      head_tag <= move_tag;
      second <= push_at_third ? push_element : third;
      second_tag <= push_at_third ? push_tag : lookahead_tag;
      third <= push_at_fourth ? push_element : fourth;
    end else begin
      head <= stay_element;
      head_tag <= stay_tag;
      second <= push_at_second ? push_element : second;
      second_tag <= push_at_second ? push_tag : second_tag;
      third <= push_at_third ? push_element : third;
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
      assert (!(push && !pop && count == 8'd128))
        else $error("class queue overflow");
      assert (!(pop && count == 8'd0))
        else $error("class queue popped while empty");
    end
  end
`endif

endmodule
