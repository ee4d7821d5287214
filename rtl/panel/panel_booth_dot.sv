module panel_booth_dot #(
  parameter int WIDTH = 40,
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

  // each partial product keeps 17 bits and an inverted sign; the -2^17 that
  // this leaves out of every row is added back once, modulo 2^WIDTH
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (17 + 2 * digit));
    end
    return total + total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0] hot_first;
  logic [WIDTH-1:0] hot_second;

  // radix-4 Booth digits and partial products
  for (genvar product = 0; product < 2; product++) begin : products
    logic [15:0] multiplicand;
    logic [15:0] multiplier;
    logic [16:0] multiplier_extended;
    logic [DIGITS-1:0] negative;

    assign multiplicand = product == 0 ? multiplicand_first : multiplicand_second;
    assign multiplier = product == 0 ? multiplier_first : multiplier_second;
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
    always_comb begin
      logic [WIDTH-1:0] hot;
      hot = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        hot[2*digit] = negative[digit];
      end
      if (product == 0) begin
        hot_first = hot;
      end else begin
        hot_second = hot;
      end
    end
  end

  assign rows[2*DIGITS] = hot_first | CORRECTION;
  assign rows[2*DIGITS+1] = hot_second;

  // carry-save reduction to two rows, three rows into two at every level
  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int levels_for(input int count);
    int left;
    int levels;
    left = count;
    levels = 0;
    while (left > 2) begin
      left = rows_after(left);
      levels = levels + 1;
    end
    return levels;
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

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

  assign tree[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : levels
    localparam int COUNT = rows_after_level(level);
    localparam int NEXT = rows_after(COUNT);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : adders
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign tree[level+1][2*group] = x ^ y ^ z;
      assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : passed
      assign tree[level+1][row - GROUPS] = tree[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : unused
      assign tree[level+1][row] = '0;
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
