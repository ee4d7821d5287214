module node_ep_multiplier #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16,
  parameter int WIDTH = A_BITS + B_BITS
) (
  input  logic                     clk,
  input  logic signed [A_BITS-1:0] a,
  input  logic signed [B_BITS-1:0] b,
  input  logic                     negate,
  output logic [WIDTH-1:0]         partial_sum,
  output logic [WIDTH-1:0]         partial_carry
);

  // the narrower operand is recoded, for fewer partial products
  localparam bit RECODE_A = A_BITS <= B_BITS;
  localparam int MULTIPLIER_BITS = RECODE_A ? A_BITS : B_BITS;
  localparam int MULTIPLICAND_BITS = RECODE_A ? B_BITS : A_BITS;

  logic signed [MULTIPLIER_BITS-1:0]   multiplier;
  logic signed [MULTIPLICAND_BITS-1:0] multiplicand;

  if (RECODE_A) begin : g_recode_a
    assign multiplier = a;
    assign multiplicand = b;
  end else begin : g_recode_b
    assign multiplier = b;
    assign multiplicand = a;
  end

  localparam int DIGITS = (MULTIPLIER_BITS + 1) / 2;
  localparam int PATTERN_BITS = MULTIPLICAND_BITS + 1;
  localparam int ROWS = DIGITS + 1;

  // each partial product carries an inverted sign bit in place of its sign
  // extension, which adds 2^(PATTERN_BITS-1) per digit; the last row takes
  // that off again and holds the +1 of every negated digit, which leaves
  // sum + carry equal to the signed product modulo 2^WIDTH
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (PATTERN_BITS - 1 + 2 * digit));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  logic [WIDTH-1:0]           rows [ROWS];
  logic [2*DIGITS:0]          multiplier_extended;
  logic [WIDTH-1:0]           hot;
  logic [DIGITS-1:0]          negative;

  assign multiplier_extended = {(2*DIGITS)'(multiplier), 1'b0};

  // radix-4 digits
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]              code;
    logic                    single;
    logic                    double;
    logic [PATTERN_BITS-1:0] magnitude;
    logic [PATTERN_BITS-1:0] pattern;

    assign code = multiplier_extended[2*digit +: 3];
    assign single = code[1] ^ code[0];
    assign double = (code == 3'b100) || (code == 3'b011);
    assign negative[digit] = code[2] ^ negate;
    assign magnitude = single ? PATTERN_BITS'(multiplicand)
                     : double ? {multiplicand, 1'b0}
                     : '0;
    assign pattern = magnitude ^ {PATTERN_BITS{negative[digit]}};
    assign rows[digit] = WIDTH'({~pattern[PATTERN_BITS-1], pattern[PATTERN_BITS-2:0]}) << (2 * digit);
  end

  always_comb begin
    hot = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      hot[2*digit] = negative[digit];
    end
  end

  // the constant only has bits above the last +1, so the add folds away
  assign rows[DIGITS] = hot + CORRECTION;

  // carry-save reduction, three rows into two at every level
  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int levels_for(input int count);
    int left;
    int depth;
    left = count;
    depth = 0;
    while (left > 2) begin
      left = rows_after(left);
      depth = depth + 1;
    end
    return depth;
  endfunction

  function automatic int rows_after_level(input int level);
    int left;
    left = ROWS;
    for (int step = 0; step < level; step++) begin
      left = rows_after(left);
    end
    return left;
  endfunction

  localparam int LEVELS = levels_for(ROWS);

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after_level(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(COUNT);

    logic [WIDTH-1:0] level_in [COUNT];
    logic [WIDTH-1:0] level_out [NEXT];

    for (genvar row = 0; row < COUNT; row++) begin : g_input
      if (level == 0) begin : g_first
        assign level_in[row] = rows[row];
      end else begin : g_later
        assign level_in[row] = g_level[level-1].level_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = level_in[3*group];
      assign y = level_in[3*group+1];
      assign z = level_in[3*group+2];
      assign level_out[2*group] = x ^ y ^ z;
      assign level_out[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_out[row - GROUPS] = level_in[row];
    end
  end

  // partial products registered in carry-save form; the final add is the
  // next stage, in the user
  always_ff @(posedge clk) begin
    partial_sum <= g_level[LEVELS-1].level_out[0];
    partial_carry <= g_level[LEVELS-1].level_out[1];
  end

endmodule
