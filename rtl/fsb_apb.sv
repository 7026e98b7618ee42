// APB3 slave and its crossing into the link domain.
// We decode each access on apb_clk and answer ID and every error we can see
// here ourselves. A link-domain access raises a request that stays up, with
// its payload held, until the link side's acknowledge comes back through the
// synchronizers. While the APB side sees the link domain in reset, it refuses
// new link-domain accesses and ends a waiting one with PSLVERR.

module fsb_apb (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_pwrite,
  // The enable, byte-address bits and upper write data are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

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

  localparam logic [31:0] ID_VALUE = 32'h4653_4231;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;
  logic decode_valid;
  logic decode_link;
  logic decode_writable;
  logic [3:0] decode_index;

  logic request;
  logic [3:0] request_index;
  logic request_write;
  logic [6:0] request_data;

  logic ack;
  logic ack_sync;
  logic [15:0] response_data;
  logic response_error;
  logic link_reset_apb_n;

  // Address decode
  always_comb begin
    decode_valid = 1'b1;
    decode_link = 1'b1;
    decode_writable = 1'b0;
    decode_index = '0;
    case (apb_paddr[11:2])
      10'h000: decode_link = 1'b0;
      10'h001: begin
        decode_index = fsb_apb_pkg::REG_CTRL;
        decode_writable = 1'b1;
      end
      10'h002: decode_index = fsb_apb_pkg::REG_STATUS;
      10'h004: begin
        decode_index = fsb_apb_pkg::REG_POOL_A;
        decode_writable = 1'b1;
      end
      10'h005: begin
        decode_index = fsb_apb_pkg::REG_POOL_B;
        decode_writable = 1'b1;
      end
      10'h006: begin
        decode_index = fsb_apb_pkg::REG_POOL_C;
        decode_writable = 1'b1;
      end
      10'h007: begin
        decode_index = fsb_apb_pkg::REG_POOL_D;
        decode_writable = 1'b1;
      end
      10'h008: begin
        decode_index = fsb_apb_pkg::REG_POOL_E;
        decode_writable = 1'b1;
      end
      10'h00C: decode_index = fsb_apb_pkg::REG_CRC_ERRORS;
      10'h00D: decode_index = fsb_apb_pkg::REG_NAKS;
      10'h00E: decode_index = fsb_apb_pkg::REG_REPLAYS;
      10'h00F: decode_index = fsb_apb_pkg::REG_RETRAINS;
      default: decode_valid = 1'b0;
    endcase
  end

  // Crossings into apb_clk
  fsb_sync u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  fsb_sync u_link_reset_sync (
    .clk (apb_clk),
    .d   (link_reset_n),
    .q   (link_reset_apb_n)
  );

  // Transfer control
  // The payload is loaded only in IDLE, where the request is low, so it is
  // stable for the whole time the link side may sample it.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        // An access whose setup phase fell in our reset is taken in its
        // access phase, so the first access after an APB reset still ends.
        IDLE: begin
          if (apb_psel) begin
            request_index <= decode_index;
            request_write <= apb_pwrite;
            request_data <= apb_pwdata[6:0];
            if (!decode_valid || (apb_pwrite && !decode_writable)) begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else if (!decode_link) begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata <= ID_VALUE;
            end else begin
              state <= REQUEST;
            end
          end
        end

        // A new request waits for the previous acknowledge to fall
        REQUEST: begin
          if (!link_reset_apb_n) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (!ack_sync) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        // An acknowledge seen first means the access was done before any
        // link reset, so it wins over the reset seen in the same cycle.
        WAIT_ACK: begin
          if (ack_sync) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_error ? '0 : {16'd0, response_data};
          end else if (!link_reset_apb_n) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end
        end

        RESPOND: begin
          state <= IDLE;
          apb_pready <= 1'b0;
        end
      endcase
    end
  end

  // Link-domain registers
  fsb_apb_registers u_registers (
    .link_clk       (link_clk),
    .link_reset_n   (link_reset_n),
    .test_mode      (test_mode),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_data   (request_data),
    .ack            (ack),
    .response_data  (response_data),
    .response_error (response_error),
    .link_enable    (link_enable),
    .retrain        (retrain),
    .pool           (pool),
    .rx_aligned     (rx_aligned),
    .rx_up          (rx_up),
    .tx_up          (tx_up),
    .link_up        (link_up),
    .crc_error      (crc_error),
    .nak_issued     (nak_issued),
    .replay_started (replay_started),
    .retrain_count  (retrain_count)
  );

endmodule
