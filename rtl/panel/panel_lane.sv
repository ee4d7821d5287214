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
  localparam int ROW_BITS = 34;
  localparam logic [ACC_BITS-1:0] ROW_BIAS = ACC_BITS'(64'h5555 << 18);

  typedef struct packed {
    logic gram;
    logic first;
    logic last;
    logic half;
  } lane_control_t;

  // row and column layer of this lane's Gram entry in each round
  function automatic logic [95:0] pair_table(input int lane);
    logic [95:0] pairs;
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
        pairs[6*step +: 6] = {3'(row), 3'(row + left)};
      end
    end
    return pairs;
  endfunction

  localparam logic [95:0] PAIRS = pair_table(INDEX);

  // operand select, edge 3
  logic [5:0]  pair;
  logic [2:0]  row_layer;
  logic [2:0]  column_layer;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  lane_control_t operand_control;

  assign pair = PAIRS[6*read_round +: 6];
  assign row_layer = read_gram ? pair[5:3] : 3'(INDEX);
  assign column_layer = pair[2:0];

  always_ff @(posedge clk) begin
    operand_a <= read_data[32*row_layer +: 32];
    operand_b <= read_gram ? read_data[32*column_layer +: 32] : read_sample;
    operand_control <= {read_gram, read_first, read_last, read_half};
  end

  // carry-save dot products, edge 4
  logic [ROW_BITS-1:0] real_sum;
  logic [ROW_BITS-1:0] real_carry;
  logic [ROW_BITS-1:0] imag_sum;
  logic [ROW_BITS-1:0] imag_carry;
  logic [ROW_BITS-1:0] rows_real_sum;
  logic [ROW_BITS-1:0] rows_real_carry;
  logic [ROW_BITS-1:0] rows_imag_sum;
  logic [ROW_BITS-1:0] rows_imag_carry;
  lane_control_t sum_control;
  logic sum_valid;

  // conj(a) * b: real = ar br + ai bi, imag = ar bi - ai br
  panel_booth_dot #(
    .WIDTH    (ROW_BITS),
    .SUBTRACT (1'b0)
  ) u_real (
    .multiplicand_first  (operand_a[15:0]),
    .multiplier_first    (operand_b[15:0]),
    .multiplicand_second (operand_a[31:16]),
    .multiplier_second   (operand_b[31:16]),
    .sum                 (rows_real_sum),
    .carry               (rows_real_carry)
  );

  panel_booth_dot #(
    .WIDTH    (ROW_BITS),
    .SUBTRACT (1'b1)
  ) u_imag (
    .multiplicand_first  (operand_a[15:0]),
    .multiplier_first    (operand_b[31:16]),
    .multiplicand_second (operand_a[31:16]),
    .multiplier_second   (operand_b[15:0]),
    .sum                 (rows_imag_sum),
    .carry               (rows_imag_carry)
  );

  always_ff @(posedge clk) begin
    real_sum <= rows_real_sum;
    real_carry <= rows_real_carry;
    imag_sum <= rows_imag_sum;
    imag_carry <= rows_imag_carry;
    sum_control <= operand_control;
  end

  // accumulate, edge 5
  logic signed [ACC_BITS-1:0] lower_real;
  logic signed [ACC_BITS-1:0] lower_imag;
  logic signed [ACC_BITS-1:0] upper_real;
  logic signed [ACC_BITS-1:0] upper_imag;
  logic signed [ACC_BITS-1:0] rounding;
  logic signed [ACC_BITS-1:0] start;
  logic signed [ACC_BITS-1:0] base_real;
  logic signed [ACC_BITS-1:0] base_imag;
  logic signed [ACC_BITS-1:0] next_real;
  logic signed [ACC_BITS-1:0] next_imag;

  // a sum starts from its rounding constant less the bias of its 32 terms,
  // so the final sum only needs its bits picked out. Every sum has exactly
  // one term per antenna.
  assign rounding = sum_control.gram ? ACC_BITS'(1 << (GRAM_LINK_SHIFT - 1)) : ACC_BITS'(1 << (MF_LINK_SHIFT - 1));
  assign start = rounding - ACC_BITS'(ANTENNAS) * ROW_BIAS;

  always_comb begin
    base_real = sum_control.half ? upper_real : lower_real;
    base_imag = sum_control.half ? upper_imag : lower_imag;
    if (sum_control.first) begin
      base_real = start;
      base_imag = start;
    end
  end

  assign next_real = base_real + ACC_BITS'(real_sum) + ACC_BITS'(real_carry);
  assign next_imag = base_imag + ACC_BITS'(imag_sum) + ACC_BITS'(imag_carry);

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

  // result, edge 6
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
      sum_valid <= 1'b0;
      finish_valid <= 1'b0;
      result_done <= 1'b0;
    end else begin
      operand_valid <= read_valid;
      sum_valid <= operand_valid;
      finish_valid <= sum_valid && sum_control.last;
      result_done <= finish_valid && (finish_gram || finish_half);
    end
  end

endmodule
