module panel_booth_dot #(
  parameter int WIDTH = 34,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [15:0]      multiplicand_first,
  input  logic [15:0]      multiplier_first,
  input  logic [15:0]      multiplicand_second,
  input  logic [15:0]      multiplier_second,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 2;

  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] hot [2];
  logic [15:0]      multiplicands [2];
  logic [15:0]      multipliers [2];

  assign multiplicands[0] = multiplicand_first;
  assign multiplicands[1] = multiplicand_second;
  assign multipliers[0] = multiplier_first;
  assign multipliers[1] = multiplier_second;

  // radix-4 Booth digits and partial products. Each partial product keeps
  // an inverted sign in place of its sign extension, so that sum + carry is
  // the result plus 0x5555 x 2^18, which is positive and below 2^34.
  for (genvar product = 0; product < 2; product++) begin : products
    logic [15:0] multiplicand;
    logic [15:0] multiplier;
    logic [16:0] multiplier_extended;
    logic [DIGITS-1:0] negative;

    assign multiplicand = multiplicands[product];
    assign multiplier = multipliers[product];
    assign multiplier_extended = {multiplier, 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : digits
      logic [2:0]  code;
      logic        single;
      logic        double;
      logic [17:0] magnitude;
      logic [17:0] pattern;

      assign code = multiplier_extended[2*digit +: 3];
      assign single = code[1] ^ code[0];
      assign double = (code == 3'b100) || (code == 3'b011);
      assign negative[digit] = code[2] ^ (SUBTRACT && product == 1);
      assign magnitude = single ? {{2{multiplicand[15]}}, multiplicand}
                       : double ? {multiplicand[15], multiplicand, 1'b0}
                       : 18'd0;
      assign pattern = magnitude ^ {18{negative[digit]}};
      assign rows[product*DIGITS+digit] = WIDTH'({~pattern[17], pattern[16:0]}) << (2 * digit);
    end

    // the +1 of each negated partial product
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : hot_bits
      if (bit_index % 2 == 0 && bit_index < 2 * DIGITS) begin : used
        assign hot[product][bit_index] = negative[bit_index/2];
      end else begin : empty
        assign hot[product][bit_index] = 1'b0;
      end
    end
  end

  assign rows[2*DIGITS] = hot[0];
  assign rows[2*DIGITS+1] = hot[1];

  // carry-save reduction to two rows, three rows into two at every level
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

  for (genvar level = 0; level < LEVELS; level++) begin : levels
    localparam int COUNT = rows_after_level(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(COUNT);

    logic [WIDTH-1:0] level_in [COUNT];
    logic [WIDTH-1:0] level_out [NEXT];

    for (genvar row = 0; row < COUNT; row++) begin : inputs
      if (level == 0) begin : first
        assign level_in[row] = rows[row];
      end else begin : later
        assign level_in[row] = levels[level-1].level_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : adders
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = level_in[3*group];
      assign y = level_in[3*group+1];
      assign z = level_in[3*group+2];
      assign level_out[2*group] = x ^ y ^ z;
      assign level_out[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : passed
      assign level_out[row - GROUPS] = level_in[row];
    end
  end

  assign sum = levels[LEVELS-1].level_out[0];
  assign carry = levels[LEVELS-1].level_out[1];

endmodule
