// Egress reservations, valids and credit returns of the five classes.
// Every cut-through or stripe read takes the next egress entry of its class
// when it is issued, and the entry comes back when the fabric takes the
// message, so the column buffers cannot overflow. Entries are handed out in
// message order and may be written out of order, because a cut-through can
// land before the stripe reads issued ahead of it; the valid follows the
// written flag of the entry at the read pointer.
module fsb_rx_egress_control #(
  parameter int DEPTH = 6
) (
  input  logic                 link_clk,
  input  logic                 link_reset_n,
  input  logic                 test_mode,
  input  logic                 clear,
  input  logic [34:0]          pool,
  input  logic [4:0]           read_reserve,
  input  logic [4:0]           cut_reserve,
  output logic [5*DEPTH-1:0]   read_position,
  output logic [5*DEPTH-1:0]   cut_position,
  output logic [4:0]           available,
  output logic [4:0]           available_both,
  input  logic [4:0]           write,
  input  logic [5*DEPTH-1:0]   write_position,
  input  logic [1:0]           write_has_data,
  input  logic [4:0]           ready,
  output logic [4:0]           valid,
  output logic [1:0]           has_data,
  output logic [39:0]          local_credit
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    return {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  logic [COUNT_BITS-1:0] reserved [5];
  logic [DEPTH-1:0]      reserve_pointer [5];
  logic [DEPTH-1:0]      read_pointer [5];
  logic [DEPTH-1:0]      written [5];
  logic [4:0]            take;
  logic [4:0]            take_q;
  logic [4:0]            reserved_any;
  logic                  control_clk;

  assign take = valid & ready;

  for (genvar class_index = 0; class_index < 5; class_index++) begin : g_flag
    assign reserved_any[class_index] = reserved[class_index] != '0;
    assign available[class_index] = reserved[class_index] < COUNT_BITS'(DEPTH);
    assign available_both[class_index] = reserved[class_index] < COUNT_BITS'(DEPTH - 1);
    assign read_position[DEPTH*class_index +: DEPTH] = reserve_pointer[class_index];
    assign cut_position[DEPTH*class_index +: DEPTH] = read_reserve[class_index] ? rotate(reserve_pointer[class_index]) : reserve_pointer[class_index];
  end

  // Nothing here changes unless an entry is reserved or held.
  fsb_icg u_control_icg (
    .clk         (link_clk),
    .enable      ((|reserved_any) | (|read_reserve) | (|cut_reserve) | (|take_q) | clear | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  // Reservations, written flags and valids. The fabric's ready arrives late,
  // so it only steers these registers.
  always_ff @(posedge control_clk) begin
    if (!link_reset_n || clear) begin
      for (int class_index = 0; class_index < 5; class_index++) begin
        reserved[class_index] <= '0;
        reserve_pointer[class_index] <= DEPTH'(1);
        read_pointer[class_index] <= DEPTH'(1);
        written[class_index] <= '0;
      end
      valid <= '0;
      take_q <= '0;
    end else begin
      for (int class_index = 0; class_index < 5; class_index++) begin
        logic [DEPTH-1:0] written_next;
        logic [DEPTH-1:0] read_pointer_next;
        written_next = written[class_index] | ({DEPTH{write[class_index]}} & write_position[DEPTH*class_index +: DEPTH]);
        read_pointer_next = read_pointer[class_index];
        if (take[class_index]) begin
          written_next = written_next & ~read_pointer[class_index];
          read_pointer_next = rotate(read_pointer[class_index]);
        end
        reserved[class_index] <= reserved[class_index] + COUNT_BITS'(read_reserve[class_index]) + COUNT_BITS'(cut_reserve[class_index]) - COUNT_BITS'(take[class_index]);
        case ({read_reserve[class_index], cut_reserve[class_index]})
          2'b11: reserve_pointer[class_index] <= rotate(rotate(reserve_pointer[class_index]));
          2'b10, 2'b01: reserve_pointer[class_index] <= rotate(reserve_pointer[class_index]);
          default: reserve_pointer[class_index] <= reserve_pointer[class_index];
        endcase
        written[class_index] <= written_next;
        read_pointer[class_index] <= read_pointer_next;
        valid[class_index] <= |(written_next & read_pointer_next);
      end
      take_q <= take;
    end
  end

  // has_data of C and D, by entry
  logic [DEPTH-1:0] has_data_entry [2];

  always_ff @(posedge control_clk) begin
    for (int data_class = 0; data_class < 2; data_class++) begin
      if (!link_reset_n || clear) begin
        has_data_entry[data_class] <= '0;
      end else if (write[2 + data_class]) begin
        has_data_entry[data_class] <= (has_data_entry[data_class] & ~write_position[DEPTH*(2 + data_class) +: DEPTH])
          | ({DEPTH{write_has_data[data_class]}} & write_position[DEPTH*(2 + data_class) +: DEPTH]);
      end
    end
  end

  assign has_data[0] = |(has_data_entry[0] & read_pointer[2]);
  assign has_data[1] = |(has_data_entry[1] & read_pointer[3]);

  // Credit returns, loaded with the pools while the link is down. They move
  // only on take_q, clear or reset, all of which open the control gate.
  always_ff @(posedge control_clk) begin
    if (!link_reset_n || clear) begin
      for (int class_index = 0; class_index < 5; class_index++) begin
        local_credit[8*class_index +: 8] <= {1'b0, pool[7*class_index +: 7]};
      end
    end else begin
      for (int class_index = 0; class_index < 5; class_index++) begin
        local_credit[8*class_index +: 8] <= local_credit[8*class_index +: 8] + 8'(take_q[class_index]);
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
  for (genvar class_index = 0; class_index < 5; class_index++) begin : g_check
    always_ff @(posedge link_clk) begin
      if (reset_seen && link_reset_n && !clear) begin
        assert (reserved[class_index] <= COUNT_BITS'(DEPTH))
          else $error("egress %0d: %0d entries reserved", class_index, reserved[class_index]);
        assert (!(write[class_index] && (written[class_index] & write_position[DEPTH*class_index +: DEPTH]) != '0))
          else $error("egress %0d overflow: entry written twice", class_index);
        assert (!(read_reserve[class_index] && cut_reserve[class_index] ? !available_both[class_index]
                  : (read_reserve[class_index] || cut_reserve[class_index]) && !available[class_index]))
          else $error("egress %0d reserved while full", class_index);
      end
    end
  end
`endif

endmodule
