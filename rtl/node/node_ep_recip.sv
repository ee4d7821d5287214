module node_ep_recip (
  input  logic        clk,
  input  logic [19:0] addend,
  input  logic [15:0] regularizer,
  output logic [17:0] quotient
);

  // floor(2^28 / (addend + regularizer)) limited to 2^18 - 1, two quotient
  // bits a stage
  localparam int STAGES = 9;
  localparam logic [19:0] LIMIT = 20'd1024;

  logic [19:0] stage_divisor   [STAGES];
  logic [21:0] stage_triple    [STAGES];
  logic [19:0] stage_remainder [STAGES];
  logic [17:0] stage_quotient  [STAGES];
  logic        stage_saturate  [1:STAGES-1];

  // radix-4 step with the three trial subtractions side by side, so that a
  // stage is one subtraction deep; the remainder stays below the divisor
  function automatic logic [21:0] divide_step(logic [19:0] remainder, logic [19:0] divisor_value,
                                              logic [21:0] triple);
    logic [21:0] shifted;
    logic [22:0] minus_one;
    logic [22:0] minus_two;
    logic [22:0] minus_three;
    shifted = {remainder, 2'b00};
    minus_one = {1'b0, shifted} - {3'b000, divisor_value};
    minus_two = {1'b0, shifted} - {2'b00, divisor_value, 1'b0};
    minus_three = {1'b0, shifted} - {1'b0, triple};
    if (!minus_three[22]) begin
      return {2'd3, minus_three[19:0]};
    end
    if (!minus_two[22]) begin
      return {2'd2, minus_two[19:0]};
    end
    if (!minus_one[22]) begin
      return {2'd1, minus_one[19:0]};
    end
    return {2'd0, shifted[19:0]};
  endfunction

  // input register; the triple of the divisor comes from two carry-save
  // levels, so that the sum of the diagonal and d costs no extra stage
  logic [21:0] parts [4];
  logic [21:0] first_sum;
  logic [21:0] first_carry;
  logic [21:0] second_sum;
  logic [21:0] second_carry;

  assign parts[0] = {2'b00, addend};
  assign parts[1] = {1'b0, addend, 1'b0};
  assign parts[2] = {6'd0, regularizer};
  assign parts[3] = {5'd0, regularizer, 1'b0};
  assign first_sum = parts[0] ^ parts[1] ^ parts[2];
  assign first_carry = ((parts[0] & parts[1]) | (parts[0] & parts[2]) | (parts[1] & parts[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ parts[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & parts[3]) | (first_carry & parts[3])) << 1;

  always_ff @(posedge clk) begin
    stage_divisor[0] <= addend + {4'd0, regularizer};
    stage_triple[0] <= second_sum + second_carry;
    stage_remainder[0] <= LIMIT;
    stage_quotient[0] <= '0;
  end

  // quotient bits 17 down to 2
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    logic [21:0] step;

    assign step = divide_step(stage_remainder[s-1], stage_divisor[s-1], stage_triple[s-1]);

    always_ff @(posedge clk) begin
      stage_divisor[s] <= stage_divisor[s-1];
      stage_triple[s] <= stage_triple[s-1];
      stage_remainder[s] <= step[19:0];
      stage_quotient[s] <= {stage_quotient[s-1][15:0], step[21:20]};
    end

    // the limit is compared a stage late, off the path of the input add
    if (s == 1) begin : g_limit
      always_ff @(posedge clk) begin
        stage_saturate[s] <= (stage_divisor[s-1] <= LIMIT);
      end
    end else begin : g_carry
      always_ff @(posedge clk) begin
        stage_saturate[s] <= stage_saturate[s-1];
      end
    end
  end

  // bits 1 and 0
  logic [21:0] last_step;

  assign last_step = divide_step(stage_remainder[STAGES-1], stage_divisor[STAGES-1], stage_triple[STAGES-1]);

  always_ff @(posedge clk) begin
    if (stage_saturate[STAGES-1]) begin
      quotient <= '1;
    end else begin
      quotient <= {stage_quotient[STAGES-1][15:0], last_step[21:20]};
    end
  end

endmodule
