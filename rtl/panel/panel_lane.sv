module panel_lane
  import epd_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         scan_en,

  input  logic [255:0] read_data,
  input  logic [31:0]  read_sample,
  input  logic         read_valid,
  input  logic         read_gram,
  input  logic         read_first,
  input  logic         read_last,
  input  logic         read_half,
  input  logic [3:0]   read_round,

  output logic         operand_valid,
  output logic [59:0]  result_lower,
  output logic [59:0]  result_upper,
  output logic         result_done
);

  localparam int ROUNDS = (GRAM_ENTRIES + LANES - 1) / LANES;
  localparam int PART_BITS = 30;

  typedef struct packed {
    logic gram;
    logic first;
    logic last;
    logic half;
  } lane_control_t;

  // row and column layer of this lane's Gram entry in each round
  function automatic logic [15:0][5:0] pair_table(input int lane);
    logic [15:0][5:0] pairs;
    int entry;
    int row;
    int left;
    pairs = '0;
    for (int step = 0; step < ROUNDS; step++) begin
      entry = step * LANES + lane;
      if (entry < GRAM_ENTRIES) begin
        row = 0;
        left = entry;
        while (left >= LAYERS - row) begin
          left = left - (LAYERS - row);
          row = row + 1;
        end
        pairs[step] = {3'(row), 3'(row + left)};
      end
    end
    return pairs;
  endfunction

  localparam logic [15:0][5:0] PAIRS = pair_table(INDEX);

  // operand select, edge 3
  logic [5:0]  pair;
  logic [2:0]  row_layer;
  logic [2:0]  column_layer;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  lane_control_t operand_control;

  assign pair = PAIRS[read_round];
  assign row_layer = read_gram ? pair[5:3] : 3'(INDEX);
  assign column_layer = pair[2:0];

  always_ff @(posedge clk) begin
    operand_a <= read_data[32*row_layer +: 32];
    operand_b <= read_gram ? read_data[32*column_layer +: 32] : read_sample;
    operand_control <= {read_gram, read_first, read_last, read_half};
  end

  // partial products, edge 4
  logic signed [15:0] left_factor [4];
  logic signed [15:0] right_factor [4];
  logic signed [7:0]  right_high [4];
  logic signed [8:0]  right_low [4];
  logic signed [23:0] partial_high [4];
  logic signed [23:0] partial_low [4];
  lane_control_t product_control;
  logic product_valid;

  // conj(a) * b: real = ar br + ai bi, imag = ar bi - ai br
  assign left_factor[0] = operand_a[15:0];
  assign left_factor[1] = operand_a[31:16];
  assign left_factor[2] = operand_a[15:0];
  assign left_factor[3] = operand_a[31:16];
  assign right_factor[0] = operand_b[15:0];
  assign right_factor[1] = operand_b[31:16];
  assign right_factor[2] = operand_b[31:16];
  assign right_factor[3] = operand_b[15:0];

  for (genvar term = 0; term < 4; term++) begin : terms
    assign right_high[term] = right_factor[term][15:8];
    assign right_low[term] = {1'b0, right_factor[term][7:0]};

    always_ff @(posedge clk) begin
      partial_high[term] <= 24'(left_factor[term]) * 24'(right_high[term]);
      partial_low[term] <= 24'(left_factor[term]) * 24'(right_low[term]);
    end
  end

  always_ff @(posedge clk) begin
    product_control <= operand_control;
  end

  // complex sum, edge 5
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;
  lane_control_t sum_control;
  logic sum_valid;

  always_ff @(posedge clk) begin
    sum_real <= (33'(partial_high[0]) <<< 8) + 33'(partial_low[0])
              + (33'(partial_high[1]) <<< 8) + 33'(partial_low[1]);
    sum_imag <= (33'(partial_high[2]) <<< 8) + 33'(partial_low[2])
              - (33'(partial_high[3]) <<< 8) - 33'(partial_low[3]);
    sum_control <= product_control;
  end

  // accumulate, edge 6
  logic signed [ACC_BITS-1:0] lower_real;
  logic signed [ACC_BITS-1:0] lower_imag;
  logic signed [ACC_BITS-1:0] upper_real;
  logic signed [ACC_BITS-1:0] upper_imag;
  logic signed [ACC_BITS-1:0] rounding;
  logic signed [ACC_BITS-1:0] base_real;
  logic signed [ACC_BITS-1:0] base_imag;
  logic signed [ACC_BITS-1:0] next_real;
  logic signed [ACC_BITS-1:0] next_imag;

  // the first term of a sum is added to the rounding constant in place of
  // zero, so the final sum only needs its bits picked out
  assign rounding = sum_control.gram ? ACC_BITS'(1 << (GRAM_LINK_SHIFT - 1)) : ACC_BITS'(1 << (MF_LINK_SHIFT - 1));

  always_comb begin
    base_real = sum_control.half ? upper_real : lower_real;
    base_imag = sum_control.half ? upper_imag : lower_imag;
    if (sum_control.first) begin
      base_real = rounding;
      base_imag = rounding;
    end
  end

  assign next_real = base_real + ACC_BITS'(sum_real);
  assign next_imag = base_imag + ACC_BITS'(sum_imag);

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_control.half) begin
      lower_real <= next_real;
      lower_imag <= next_imag;
    end
    if (sum_valid && sum_control.half) begin
      upper_real <= next_real;
      upper_imag <= next_imag;
    end
  end

  // result, edge 7
  logic finish_valid;
  logic finish_gram;
  logic finish_half;
  logic signed [ACC_BITS-1:0] finish_real;
  logic signed [ACC_BITS-1:0] finish_imag;
  logic [PART_BITS-1:0] part_real;
  logic [PART_BITS-1:0] part_imag;
  logic lower_clk;
  logic upper_clk;
  logic unused_rounding;

  always_ff @(posedge clk) begin
    finish_gram <= sum_control.gram;
    finish_half <= sum_control.half;
  end

  assign finish_real = finish_half ? upper_real : lower_real;
  assign finish_imag = finish_half ? upper_imag : lower_imag;

  // a rounded sum is within +-2^28, so 30 bits hold it and the link's
  // saturation to 32 bits can never act
  assign part_real = finish_gram ? finish_real[GRAM_LINK_SHIFT +: PART_BITS] : finish_real[MF_LINK_SHIFT +: PART_BITS];
  assign part_imag = finish_gram ? finish_imag[GRAM_LINK_SHIFT +: PART_BITS] : finish_imag[MF_LINK_SHIFT +: PART_BITS];

  assign unused_rounding = ^{finish_real[ACC_BITS-1 -: 2], finish_real[MF_LINK_SHIFT-1:0],
                             finish_imag[ACC_BITS-1 -: 2], finish_imag[MF_LINK_SHIFT-1:0]};

  epd_clock_gate u_lower_gate (
    .clk     (clk),
    .enable  (finish_valid && !finish_half),
    .scan_en (scan_en),
    .gclk    (lower_clk)
  );

  epd_clock_gate u_upper_gate (
    .clk     (clk),
    .enable  (finish_valid && finish_half),
    .scan_en (scan_en),
    .gclk    (upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    result_lower <= {part_imag, part_real};
  end

  always_ff @(posedge upper_clk) begin
    result_upper <= {part_imag, part_real};
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      finish_valid <= 1'b0;
      result_done <= 1'b0;
    end else begin
      operand_valid <= read_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      finish_valid <= sum_valid && sum_control.last;
      result_done <= finish_valid && (finish_gram || finish_half);
    end
  end

endmodule
