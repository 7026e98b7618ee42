// Marker record of one lane during training
module fsb_lane_train #(
  parameter  int DESKEW_WORDS = 12,
  localparam int INDEX_BITS = $clog2(DESKEW_WORDS),
  localparam int AGE_BITS = $clog2(DESKEW_WORDS)
) (
  input  logic                  train_clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  detect,
  input  logic                  age_limit,
  input  logic                  marker_hit,
  input  logic [3:0]            marker_position,
  input  logic [INDEX_BITS-1:0] word_index,
  output logic                  found,
  output logic [INDEX_BITS-1:0] offset_index,
  output logic [3:0]            offset_bit
);

  localparam logic [AGE_BITS-1:0] OLDEST = AGE_BITS'(DESKEW_WORDS - 1);

  // train_align is registered here five cycles after the latest lane of the
  // link saw its marker. Every lane loads the index it held at detection plus
  // six, which puts its marker word in step with that lane's.
  localparam int ALIGN_STEP = 6 % DESKEW_WORDS;

  logic                  seen;
  logic                  take;
  logic                  expired;
  logic [AGE_BITS-1:0]   age;
  logic [INDEX_BITS-1:0] marker_index;
  logic [INDEX_BITS:0]   advanced;

  assign take = detect && !seen && marker_hit;
  assign expired = age_limit && age == OLDEST;

  // Detection and age

  // In a search a detection that leaves the window is dropped and the lane
  // takes its next marker. A search that starts after the early lanes' marker
  // and before the late lanes' one then settles on the next period by itself.
  always_ff @(posedge train_clk) begin
    if (!rst_n || start) begin
      seen <= 1'b0;
      age <= '0;
    end else if (take) begin
      seen <= 1'b1;
      age <= '0;
    end else if (detect && seen && expired) begin
      seen <= 1'b0;
    end else if (detect && seen && age != OLDEST) begin
      age <= age + 1'b1;
    end
  end

  always_ff @(posedge train_clk) begin
    if (take) begin
      marker_index <= word_index;
      offset_bit <= marker_position;
    end
  end

  assign found = seen;

  // Offsets for train_align

  assign advanced = marker_index + (INDEX_BITS + 1)'(ALIGN_STEP);
  always_comb begin
    if (advanced >= (INDEX_BITS + 1)'(DESKEW_WORDS)) begin
      offset_index = INDEX_BITS'(advanced - (INDEX_BITS + 1)'(DESKEW_WORDS));
    end else begin
      offset_index = INDEX_BITS'(advanced);
    end
  end

endmodule
