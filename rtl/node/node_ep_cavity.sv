module node_ep_cavity (
  input  logic        clk,
  input  logic [15:0] noise_var,
  input  logic [17:0] recip,
  input  logic [31:0] mean,
  input  logic [31:0] rhs,
  input  logic [15:0] regularizer,
  input  logic [15:0] diagonal,
  input  logic [31:0] solution,
  input  logic [8:0]  damping,
  output logic [31:0] rhs_next,
  output logic [15:0] regularizer_next,
  output logic        keep
);

  // w = s2 re / 2^12
  logic signed [35:0] weight_product;
  logic [21:0]        weight;

  node_ep_multiplier #(.A_BITS(17), .B_BITS(19), .LOW_BITS(9)) u_mult_weight (
    .clk     (clk),
    .a       ({1'b0, noise_var}),
    .b       ({1'b0, recip}),
    .product (weight_product)
  );

  assign weight = weight_product[33:12];

  // diagonal of the row, a negative entry taken as zero; the sum stays
  // below 2^17, so the limit of 2^18 - 1 never acts
  logic [17:0] precision;
  logic [15:0] regularizer_delay;
  logic [21:0] weight_delay;

  always_ff @(posedge clk) begin
    precision <= {2'b00, diagonal[15] ? 16'd0 : diagonal} + {2'b00, regularizer};
    regularizer_delay <= regularizer;
    weight_delay <= weight;
  end

  // t1 = w p / 2^12
  logic signed [38:0] term_mean_re;
  logic signed [38:0] term_mean_im;

  node_ep_multiplier #(.A_BITS(16), .B_BITS(23), .LOW_BITS(11)) u_mult_mean_re (
    .clk     (clk),
    .a       (mean[15:0]),
    .b       ({1'b0, weight}),
    .product (term_mean_re)
  );

  node_ep_multiplier #(.A_BITS(16), .B_BITS(23), .LOW_BITS(11)) u_mult_mean_im (
    .clk     (clk),
    .a       (mean[31:16]),
    .b       ({1'b0, weight}),
    .product (term_mean_im)
  );

  // t2 = A x / 2^12
  logic signed [34:0] term_solution_re;
  logic signed [34:0] term_solution_im;

  node_ep_multiplier #(.A_BITS(16), .B_BITS(19), .LOW_BITS(9)) u_mult_solution_re (
    .clk     (clk),
    .a       (solution[15:0]),
    .b       ({1'b0, precision}),
    .product (term_solution_re)
  );

  node_ep_multiplier #(.A_BITS(16), .B_BITS(19), .LOW_BITS(9)) u_mult_solution_im (
    .clk     (clk),
    .a       (solution[31:16]),
    .b       ({1'b0, precision}),
    .product (term_solution_im)
  );

  // dcalc = clamp(w - A, 1, 65535)
  logic signed [23:0] excess;
  logic [15:0]        target;
  logic [15:0]        regularizer_old;

  assign excess = $signed({2'b00, weight_delay}) - $signed({6'd0, precision});

  // w <= A would give a negative cavity precision, so the word keeps b and d
  logic keep_hold [6];

  always_ff @(posedge clk) begin
    keep_hold[0] <= excess < 24'sd1;
    for (int i = 1; i < 6; i++) begin
      keep_hold[i] <= keep_hold[i-1];
    end
  end

  assign keep = keep_hold[5];

  always_ff @(posedge clk) begin
    if (excess < 24'sd1) begin
      target <= 16'd1;
    end else if (excess > 24'sd65535) begin
      target <= 16'hffff;
    end else begin
      target <= excess[15:0];
    end
    regularizer_old <= regularizer_delay;
  end

  // d_new = (beta dcalc + (256 - beta) d) / 2^8
  logic [8:0]  damping_delay [2];
  logic [24:0] blend_new;
  logic [24:0] blend_old;

  always_ff @(posedge clk) begin
    damping_delay[0] <= damping;
    damping_delay[1] <= damping_delay[0];
    blend_new <= damping * target;
    blend_old <= 25'(9'd256 - damping) * 25'(regularizer_old);
  end

  logic [15:0] regularizer_result;
  logic signed [23:0] term_mean_re_shifted;
  logic signed [23:0] term_mean_im_shifted;
  logic signed [24:0] difference_re;
  logic signed [24:0] difference_im;

  always_ff @(posedge clk) begin
    term_mean_re_shifted <= 24'(term_mean_re >>> 12);
    term_mean_im_shifted <= 24'(term_mean_im >>> 12);
  end

  always_ff @(posedge clk) begin
    regularizer_result <= 16'((blend_new + blend_old) >> 8);
    difference_re <= 25'(term_mean_re_shifted) - 25'(term_solution_re >>> 12);
    difference_im <= 25'(term_mean_im_shifted) - 25'(term_solution_im >>> 12);
  end

  // r_new = sat(b + beta (t1 - t2) / 2^8, 16)
  logic signed [34:0] step_re;
  logic signed [34:0] step_im;
  logic signed [34:0] step_re_delay;
  logic signed [34:0] step_im_delay;

  always_ff @(posedge clk) begin
    step_re <= $signed({1'b0, damping_delay[1]}) * difference_re;
    step_im <= $signed({1'b0, damping_delay[1]}) * difference_im;
    step_re_delay <= step_re;
    step_im_delay <= step_im;
  end

  logic [31:0] rhs_delay [6];

  always_ff @(posedge clk) begin
    rhs_delay[0] <= rhs;
    for (int i = 1; i < 6; i++) begin
      rhs_delay[i] <= rhs_delay[i-1];
    end
  end

  function automatic logic [15:0] saturate(logic signed [27:0] value);
    if (value > 28'sd32767) begin
      return 16'h7fff;
    end
    if (value < -28'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic [15:0] regularizer_hold [3];

  always_ff @(posedge clk) begin
    regularizer_hold[0] <= regularizer_result;
    regularizer_hold[1] <= regularizer_hold[0];
    regularizer_hold[2] <= regularizer_hold[1];
  end

  always_ff @(posedge clk) begin
    rhs_next[15:0] <= saturate(28'($signed(rhs_delay[5][15:0])) + 28'(step_re_delay >>> 8));
    rhs_next[31:16] <= saturate(28'($signed(rhs_delay[5][31:16])) + 28'(step_im_delay >>> 8));
  end

  assign regularizer_next = regularizer_hold[2];

endmodule
