// Link-domain side of the APB registers.
// We start an access on the rising edge of the synchronized request, load its
// payload in that cycle and carry it out in the next, then raise the
// acknowledge and hold it, with the response, until the request falls. The
// edge detector comes out of reset as if the request were already high, so a
// request left over from before a link reset is never taken; the APB side
// ends that transfer with PSLVERR and drops it.

module fsb_apb_registers (
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        test_mode,

  input  logic        request,
  input  logic [3:0]  request_index,
  input  logic        request_write,
  input  logic [6:0]  request_data,
  output logic        ack,
  output logic [15:0] response_data,
  output logic        response_error,

  output logic        link_enable,
  output logic        retrain,
  output logic [34:0] pool,

  input  logic        rx_aligned,
  input  logic        rx_up,
  input  logic        tx_up,
  input  logic        link_up,
  input  logic        crc_error,
  input  logic        nak_issued,
  input  logic        replay_started,
  input  logic        retrain_count
);

  import fsb_apb_pkg::*;

  localparam int CLASSES = 5;
  localparam logic [6:0] POOL_RESET = 7'd25;
  localparam logic [9:0] POOL_TOTAL_LIMIT = 10'd125;

  logic request_sync;
  logic request_seen;
  logic start;
  logic perform;

  logic capture_clk;
  logic execute_clk;
  logic [3:0] access_index;
  logic access_write;
  logic [6:0] access_data;

  logic pool_access;
  logic pool_write;
  logic pool_accept;
  logic [9:0] pool_total;
  logic [15:0] read_data;

  logic [15:0] crc_error_total;
  logic [15:0] nak_total;
  logic [15:0] replay_total;
  logic [15:0] retrain_total;

  // Request edge and acknowledge
  fsb_sync u_request_sync (
    .clk (link_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign start = request_sync && !request_seen;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      request_seen <= 1'b1;
      perform <= 1'b0;
      ack <= 1'b0;
      retrain <= 1'b0;
    end else begin
      request_seen <= request_sync;
      perform <= start;
      if (perform) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
      retrain <= perform && access_write && access_index == REG_CTRL && access_data[1];
    end
  end

  // Payload capture
  fsb_icg u_capture_icg (
    .clk         (link_clk),
    .enable      (start || !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  // The payload is not sampled while a link reset holds this gate open,
  // because the APB side may change it at any time then.
  always_ff @(posedge capture_clk) begin
    if (link_reset_n) begin
      access_index <= request_index;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  // Pool sum rule
  assign pool_access = access_index >= REG_POOL_A && access_index <= REG_POOL_E;
  assign pool_write = access_write && pool_access;

  always_comb begin
    pool_total = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (access_index == REG_POOL_A + 4'(c)) begin
        pool_total = pool_total + 10'(access_data);
      end else begin
        pool_total = pool_total + 10'(pool[7*c +: 7]);
      end
    end
  end

  assign pool_accept = !link_up && pool_total <= POOL_TOTAL_LIMIT;

  // Read data
  always_comb begin
    case (access_index)
      REG_CTRL: read_data = {15'd0, link_enable};
      REG_STATUS: read_data = {12'd0, link_up, tx_up, rx_up, rx_aligned};
      REG_POOL_A: read_data = {9'd0, pool[6:0]};
      REG_POOL_B: read_data = {9'd0, pool[13:7]};
      REG_POOL_C: read_data = {9'd0, pool[20:14]};
      REG_POOL_D: read_data = {9'd0, pool[27:21]};
      REG_POOL_E: read_data = {9'd0, pool[34:28]};
      REG_CRC_ERRORS: read_data = crc_error_total;
      REG_NAKS: read_data = nak_total;
      REG_REPLAYS: read_data = replay_total;
      REG_RETRAINS: read_data = retrain_total;
      default: read_data = '0;
    endcase
  end

  // Access
  fsb_icg u_execute_icg (
    .clk         (link_clk),
    .enable      (perform || !link_reset_n),
    .test_enable (test_mode),
    .gated_clk   (execute_clk)
  );

  // The response is left out of the reset and loaded only with a performed
  // access, because the APB side can still see the acknowledge for up to three
  // apb_clk edges after a link reset has cleared it.
  always_ff @(posedge execute_clk) begin
    if (!link_reset_n) begin
      link_enable <= 1'b1;
      pool <= {CLASSES{POOL_RESET}};
    end else begin
      if (access_write && access_index == REG_CTRL) begin
        link_enable <= access_data[0];
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (pool_write && pool_accept && access_index == REG_POOL_A + 4'(c)) begin
          pool[7*c +: 7] <= access_data;
        end
      end
      response_data <= read_data;
      response_error <= pool_write && !pool_accept;
    end
  end

  // Event counters
  fsb_apb_counter u_crc_error_counter (
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .test_mode    (test_mode),
    .count_event  (crc_error),
    .count        (crc_error_total)
  );

  fsb_apb_counter u_nak_counter (
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .test_mode    (test_mode),
    .count_event  (nak_issued),
    .count        (nak_total)
  );

  fsb_apb_counter u_replay_counter (
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .test_mode    (test_mode),
    .count_event  (replay_started),
    .count        (replay_total)
  );

  fsb_apb_counter u_retrain_counter (
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .test_mode    (test_mode),
    .count_event  (retrain_count),
    .count        (retrain_total)
  );

endmodule
