// Sequence, NAK and discard state and the counters taken from the peer.
// Every comparison against our own state is made in cycle 4 from the column
// registers and registered, so that the verdict in cycle 5 is a few gates on
// top of the CRC result. Flits are two cycles apart, so state written at the
// end of cycle 5 is in place for the next flit's cycle 4. The peer's counters
// also stay at zero until our transmitter is up, so that its first flits
// never act on a header that the peer built before it saw our end marker.
module fsb_rx_link (
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        tx_up,
  input  logic        flit_valid,
  input  logic        flit_payload,
  input  logic [9:0]  flit_seq,
  input  logic [9:0]  flit_ack,
  input  logic [7:0]  flit_nak,
  input  logic [7:0]  flit_echo,
  input  logic [39:0] flit_credit,
  input  logic        check_valid,
  input  logic        check_crc_ok,
  output logic        accept,
  output logic [9:0]  local_ack,
  output logic [7:0]  local_nak,
  output logic [9:0]  peer_ack,
  output logic [7:0]  peer_nak,
  output logic [39:0] peer_credit,
  output logic        crc_error,
  output logic        nak_issued,
  output logic        hunt_request,
  output logic        retrain_request
);

  // Serial number comparison: v advances u
  function automatic logic advances10(input logic [9:0] v, input logic [9:0] u);
    logic [9:0] distance;
    distance = v - u;
    return (distance != '0) && !distance[9];
  endfunction

  function automatic logic advances8(input logic [7:0] v, input logic [7:0] u);
    logic [7:0] distance;
    distance = v - u;
    return (distance != '0) && !distance[7];
  endfunction

  // Cycle 4 comparisons
  logic [9:0] seq_distance;
  logic       seq_equal;
  logic       seq_ahead;
  logic [4:0] credit_advance;

  assign seq_distance = flit_seq - local_ack;
  assign seq_equal = seq_distance == '0;
  // Up to 511 behind is a duplicate, anything else ahead is a gap.
  assign seq_ahead = (seq_distance != '0) && (!seq_distance[9] || seq_distance == 10'd512);

  for (genvar class_index = 0; class_index < 5; class_index++) begin : g_credit
    assign credit_advance[class_index] = advances8(flit_credit[8*class_index +: 8], peer_credit[8*class_index +: 8]);
  end

  logic        held_payload;
  logic        held_seq_equal;
  logic        held_seq_ahead;
  logic        held_echo_equal;
  logic        held_nak_advance;
  logic        held_ack_advance;
  logic [4:0]  held_credit_advance;
  logic [9:0]  held_ack;
  logic [7:0]  held_nak;
  logic [39:0] held_credit;
  logic        held_clk;

  // Cycle 4 results are read only under check_valid, a flit_valid registered.
  fsb_icg u_held_icg (
    .clk         (link_clk),
    .enable      (flit_valid | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_payload <= flit_payload;
    held_seq_equal <= seq_equal;
    held_seq_ahead <= seq_ahead;
    held_echo_equal <= flit_echo == local_nak;
    held_nak_advance <= advances8(flit_nak, peer_nak);
    held_ack_advance <= advances10(flit_ack, peer_ack);
    held_credit_advance <= credit_advance;
    held_ack <= flit_ack;
    held_nak <= flit_nak;
    held_credit <= flit_credit;
  end

  // Cycle 5 verdict
  logic good;
  logic bad;
  logic fresh;
  logic discard;
  logic answered;
  logic answered_now;
  logic resolve;
  logic error;
  logic nak_now;
  logic [2:0] naks_in_discard;
  logic [1:0] crc_failures;

  assign good = check_valid & check_crc_ok;
  assign bad = check_valid & !check_crc_ok;
  assign fresh = !held_payload | held_echo_equal;
  assign answered_now = good & discard & held_echo_equal;
  assign accept = good & held_payload & held_seq_equal;
  // An idle flit carries the number of the next flit, so it shows a loss too.
  assign resolve = good & !held_payload & held_seq_equal & discard;
  assign error = bad | (good & held_seq_ahead);
  assign nak_now = error & (!discard | answered | answered_now);

  // State, peer counters and events change only on a checked flit, a clear,
  // the transmitter being down or reset. The event flags drop in the cycle
  // after their flit, so the gate stays open while one of them is set.
  logic state_clk;

  fsb_icg u_state_icg (
    .clk         (link_clk),
    .enable      (check_valid | crc_error | nak_issued | hunt_request | retrain_request | clear | !tx_up
                  | !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!link_reset_n || clear) begin
      local_ack <= '0;
      local_nak <= '0;
      discard <= 1'b0;
      answered <= 1'b0;
      naks_in_discard <= '0;
    end else if (accept || resolve) begin
      local_ack <= local_ack + 10'(accept);
      discard <= 1'b0;
      answered <= 1'b0;
      naks_in_discard <= '0;
    end else if (nak_now) begin
      local_nak <= local_nak + 8'd1;
      discard <= 1'b1;
      answered <= 1'b0;
      naks_in_discard <= naks_in_discard + 3'd1;
    end else if (answered_now) begin
      answered <= 1'b1;
    end
  end

  // Counters of the peer
  always_ff @(posedge state_clk) begin
    if (!link_reset_n || clear || !tx_up) begin
      peer_ack <= '0;
      peer_nak <= '0;
      peer_credit <= '0;
    end else if (good) begin
      if (held_nak_advance) begin
        peer_nak <= held_nak;
      end
      if (fresh && held_ack_advance) begin
        peer_ack <= held_ack;
      end
      for (int class_index = 0; class_index < 5; class_index++) begin
        if (fresh && held_credit_advance[class_index]) begin
          peer_credit[8*class_index +: 8] <= held_credit[8*class_index +: 8];
        end
      end
    end
  end

  // Events
  always_ff @(posedge state_clk) begin
    if (!link_reset_n || clear) begin
      crc_failures <= '0;
      crc_error <= 1'b0;
      nak_issued <= 1'b0;
      hunt_request <= 1'b0;
      retrain_request <= 1'b0;
    end else begin
      if (good) begin
        crc_failures <= '0;
      end else if (bad) begin
        crc_failures <= crc_failures + 2'd1;
      end
      crc_error <= bad;
      nak_issued <= nak_now;
      // Every fourth failure in a row asks again, in case a hunt found nothing.
      hunt_request <= bad && crc_failures == 2'd3;
      retrain_request <= nak_now && naks_in_discard == 3'd7;
    end
  end

endmodule
