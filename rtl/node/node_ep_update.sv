module node_ep_update (
  input  logic               clk,
  input  logic [5:0]         rotation,
  input  logic [17:0]        recip,
  input  logic [15:0]        noise_var_spread,
  input  logic [15:0]        noise_var_weight,
  input  logic [8:0]         damping,
  input  logic signed [39:0] acc_re,
  input  logic signed [39:0] acc_im,
  input  logic [31:0]        rhs,
  input  logic [15:0]        regularizer,
  input  logic [15:0]        diagonal,
  output logic [17:0]        variance_divisor,
  output logic [31:0]        solution,
  output logic [31:0]        mean,
  output logic [15:0]        variance,
  output logic [19:0]        cavity_divisor,
  output logic [31:0]        rhs_next,
  output logic [15:0]        regularizer_next,
  output logic               keep
);

  // four multipliers are shared by every step below; a row reaches this unit
  // every fourth cycle and each step sits at a fixed offset from its row
  // start, so each multiplier serves one step in each cycle of four (offsets
  // at which the operands are selected)
  //
  //   offset mod 4   0          1                2                 3
  //   mult 0         t2 40      weight 37        h 2               finish 11
  //   mult 1         t2 40      blend old 41     blend new 42      finish 11
  //   mult 2, 3      slope 16   square 21        t1 42             step 47
  //
  // operands are registered, so a product appears three cycles later
  localparam int T_Q = 2;
  localparam int T_SPREAD = 6;
  localparam int T_Q_USE = 11;
  localparam int T_SOLUTION = 15;
  localparam int T_SPREAD_USE = 24;
  localparam int T_MEAN = 25;
  localparam int T_REREAD_DATA = 38;
  localparam int T_SOLUTION_USE = 40;
  localparam int T_MEAN_USE = 42;
  localparam int T_RHS_USE = 50;

  function automatic logic [5:0] row_start(logic [5:0] count, int offset);
    return count - 6'(offset);
  endfunction

  // local copies of the cycle of four keep the operand selects off the
  // rotation counter
  logic [1:0] phase [4];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      phase[m] <= rotation[1:0] + 2'd1;
    end
  end

  // multipliers
  logic signed [18:0] operand_a [2];
  logic signed [18:0] operand_b [2];
  logic signed [15:0] operand_c [2];
  logic signed [23:0] operand_d [2];
  logic signed [18:0] register_a [2];
  logic signed [18:0] register_b [2];
  logic signed [15:0] register_c [2];
  logic signed [23:0] register_d [2];
  logic signed [37:0] product_ab [2];
  logic signed [39:0] product_cd [2];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      register_a[m] <= operand_a[m];
      register_b[m] <= operand_b[m];
      register_c[m] <= operand_c[m];
      register_d[m] <= operand_d[m];
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_mult
    logic [37:0] ab_sum;
    logic [37:0] ab_carry;
    logic [39:0] cd_sum;
    logic [39:0] cd_carry;

    node_ep_multiplier #(.A_BITS(19), .B_BITS(19)) u_mult_ab (
      .clk           (clk),
      .a             (register_a[m]),
      .b             (register_b[m]),
      .negate        (1'b0),
      .partial_sum   (ab_sum),
      .partial_carry (ab_carry)
    );

    node_ep_multiplier #(.A_BITS(16), .B_BITS(24)) u_mult_cd (
      .clk           (clk),
      .a             (register_c[m]),
      .b             (register_d[m]),
      .negate        (1'b0),
      .partial_sum   (cd_sum),
      .partial_carry (cd_carry)
    );

    always_ff @(posedge clk) begin
      product_ab[m] <= $signed(ab_sum + ab_carry);
      product_cd[m] <= $signed(cd_sum + cd_carry);
    end
  end

  // h = clamp(s2 q / 2^16, 1, 65535), sent on as 4h
  logic [19:0] spread_scaled;
  logic [14:0] spread_limited;
  logic [14:0] spread_read;
  logic [15:0] spread_term;
  logic [5:0]  start_spread;
  logic [5:0]  start_spread_use;

  assign spread_scaled = product_ab[0][35:16];

  always_ff @(posedge clk) begin
    if (spread_scaled == 20'd0) begin
      variance_divisor <= 18'd4;
    end else if (spread_scaled > 20'd65535) begin
      variance_divisor <= 18'h3fffc;
    end else begin
      variance_divisor <= {spread_scaled[15:0], 2'b00};
    end
  end

  assign spread_limited = (variance_divisor[17:2] > 16'd16384) ? 15'd16384 : variance_divisor[16:2];
  assign start_spread = row_start(rotation, T_SPREAD);
  assign start_spread_use = row_start(rotation, T_SPREAD_USE - 1);

  node_ep_hold #(.WIDTH(15), .DEPTH(8)) u_spread_hold (
    .clk         (clk),
    .write       (start_spread[1:0] == 2'd0),
    .write_index (start_spread[4:2]),
    .write_data  (spread_limited),
    .read_index  (start_spread_use[4:2]),
    .read_data   (spread_read)
  );

  // 8192 + 2 min(h, 16384), ready a cycle before the squares
  always_ff @(posedge clk) begin
    spread_term <= 16'd8192 + {spread_read, 1'b0};
  end

  // reciprocal of the row, held for the finish
  logic [17:0] q_held;
  logic [5:0]  start_q;
  logic [5:0]  start_q_use;

  assign start_q = row_start(rotation, T_Q);
  assign start_q_use = row_start(rotation, T_Q_USE);

  node_ep_hold #(.WIDTH(18), .DEPTH(4)) u_q_hold (
    .clk         (clk),
    .write       (start_q[1:0] == 2'd0),
    .write_index (start_q[3:2]),
    .write_data  (recip),
    .read_index  (start_q_use[3:2]),
    .read_data   (q_held)
  );

  // res = sat(round(acc / 2^12), 18), the rounding term already in acc
  function automatic logic signed [17:0] residual(logic signed [39:0] value);
    logic signed [28:0] rounded;
    rounded = 29'(value >>> 12);
    if (rounded > 29'sd131071) begin
      return 18'sd131071;
    end
    if (rounded < -29'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction

  // x = sat(round(res q / 2^16), 16)
  function automatic logic signed [15:0] scaled(logic signed [37:0] value);
    logic signed [21:0] rounded;
    rounded = 22'((value + 38'sd32768) >>> 16);
    if (rounded > 22'sd32767) begin
      return 16'sd32767;
    end
    if (rounded < -22'sd32768) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  logic signed [17:0] residual_re;
  logic signed [17:0] residual_im;

  always_ff @(posedge clk) begin
    residual_re <= residual(acc_re);
    residual_im <= residual(acc_im);
    solution <= {scaled(product_ab[1]), scaled(product_ab[0])};
  end

  // nearest pair of constellation points on each axis
  function automatic logic [1:0] centre_code(logic signed [15:0] z);
    if (z < -16'sd1024) begin
      return 2'b11;
    end
    if (z >= 16'sd1024) begin
      return 2'b01;
    end
    return 2'b00;
  endfunction

  function automatic logic signed [15:0] centre(logic [1:0] code);
    case (code)
      2'b11: return -16'sd2048;
      2'b01: return 16'sd2048;
      default: return 16'sd0;
    endcase
  endfunction

  logic [1:0]         code [2][4];
  logic signed [15:0] offset [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      code[c][0] <= centre_code(solution[16*c +: 16]);
      offset[c] <= $signed(solution[16*c +: 16]) - centre(centre_code(solution[16*c +: 16]));
      for (int i = 1; i < 4; i++) begin
        code[c][i] <= code[c][i-1];
      end
    end
  end

  // u = clamp(slope / 2^11, -4096, 4096), p = c + u / 4
  function automatic logic signed [13:0] limited(logic signed [39:0] value);
    logic signed [28:0] shifted;
    shifted = value[39:11];
    if (shifted > 29'sd4096) begin
      return 14'sd4096;
    end
    if (shifted < -29'sd4096) begin
      return -14'sd4096;
    end
    return shifted[13:0];
  endfunction

  logic signed [13:0] limit [2][2];
  logic [31:0]        mean_delay [5];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      limit[c][0] <= limited(product_cd[c]);
      limit[c][1] <= limit[c][0];
      mean_delay[0][16*c +: 16] <= centre(code[c][3]) + 16'(limited(product_cd[c]) >>> 2);
    end
    for (int i = 1; i < 5; i++) begin
      mean_delay[i] <= mean_delay[i-1];
    end
    mean <= mean_delay[4];
  end

  // e = 4096 - u^2 / 2^12 + min(h, 16384) on each axis, summed
  logic [15:0] variance_delay;

  always_ff @(posedge clk) begin
    variance <= spread_term - 16'(product_cd[0][27:12]) - 16'(product_cd[1][27:12]);
    variance_delay <= (variance < 16'd65) ? 16'd65 : variance;
    cavity_divisor <= {variance_delay, 4'd0};
  end

  // values kept for the cavity update
  logic [31:0] mean_held;
  logic [31:0] solution_held;
  logic [31:0] rhs_read;
  logic [31:0] rhs_held;
  logic [5:0]  start_mean;
  logic [5:0]  start_mean_use;
  logic [5:0]  start_solution;
  logic [5:0]  start_solution_use;
  logic [5:0]  start_rhs;
  logic [5:0]  start_rhs_use;

  assign start_mean = row_start(rotation, T_MEAN);
  assign start_mean_use = row_start(rotation, T_MEAN_USE);
  assign start_solution = row_start(rotation, T_SOLUTION);
  assign start_solution_use = row_start(rotation, T_SOLUTION_USE);
  assign start_rhs = row_start(rotation, T_REREAD_DATA);
  assign start_rhs_use = row_start(rotation, T_RHS_USE - 1);

  node_ep_hold #(.WIDTH(32), .DEPTH(8)) u_mean_hold (
    .clk         (clk),
    .write       (start_mean[1:0] == 2'd0),
    .write_index (start_mean[4:2]),
    .write_data  (mean),
    .read_index  (start_mean_use[4:2]),
    .read_data   (mean_held)
  );

  node_ep_hold #(.WIDTH(32), .DEPTH(8)) u_solution_hold (
    .clk         (clk),
    .write       (start_solution[1:0] == 2'd0),
    .write_index (start_solution[4:2]),
    .write_data  (solution),
    .read_index  (start_solution_use[4:2]),
    .read_data   (solution_held)
  );

  node_ep_hold #(.WIDTH(32), .DEPTH(4)) u_rhs_hold (
    .clk         (clk),
    .write       (start_rhs[1:0] == 2'd0),
    .write_index (start_rhs[3:2]),
    .write_data  (rhs),
    .read_index  (start_rhs_use[3:2]),
    .read_data   (rhs_read)
  );

  always_ff @(posedge clk) begin
    rhs_held <= rhs_read;
  end

  // A of the row from the word read again, added a cycle after the read so
  // that the cache and store outputs go straight to registers; the sum stays
  // below 2^17, so the limit of 2^18 - 1 never acts
  logic [15:0] diagonal_held;
  logic [17:0] precision [1:2];
  logic [15:0] regularizer_delay [3];

  always_ff @(posedge clk) begin
    diagonal_held <= diagonal[15] ? 16'd0 : diagonal;
    precision[1] <= {2'b00, diagonal_held} + {2'b00, regularizer_delay[0]};
    precision[2] <= precision[1];
    regularizer_delay[0] <= regularizer;
    regularizer_delay[1] <= regularizer_delay[0];
    regularizer_delay[2] <= regularizer_delay[1];
  end

  // w = s2 re / 2^12, dcalc = clamp(w - A, 1, 65535)
  logic [21:0]        weight;
  logic [21:0]        weight_delay;
  logic signed [23:0] excess;
  logic [15:0]        target;
  logic               keep_delay [10];

  assign excess = $signed({2'b00, weight}) - $signed({6'd0, precision[2]});

  always_ff @(posedge clk) begin
    weight <= product_ab[0][33:12];
    weight_delay <= weight;
    if (excess < 24'sd1) begin
      target <= 16'd1;
    end else if (excess > 24'sd65535) begin
      target <= 16'hffff;
    end else begin
      target <= excess[15:0];
    end
  end

  // w <= A would give a negative cavity precision, so the word keeps b and d
  always_ff @(posedge clk) begin
    keep_delay[0] <= excess < 24'sd1;
    for (int i = 1; i < 10; i++) begin
      keep_delay[i] <= keep_delay[i-1];
    end
  end

  assign keep = keep_delay[9];

  // t2 = A x / 2^12, t1 = w p / 2^12, difference t1 - t2
  logic signed [22:0] term_solution [2][2];
  logic signed [23:0] difference [2][2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      term_solution[c][0] <= 23'(product_ab[c] >>> 12);
      term_solution[c][1] <= term_solution[c][0];
      difference[c][0] <= 24'(product_cd[c] >>> 12) - 24'(term_solution[c][1]);
      difference[c][1] <= difference[c][0];
    end
  end

  // d_new = (beta dcalc + (256 - beta) d) / 2^8
  logic [8:0]  damping_delay [6];
  logic [24:0] blend_old;
  logic [15:0] regularizer_new [6];

  always_ff @(posedge clk) begin
    damping_delay[0] <= damping;
    for (int i = 1; i < 6; i++) begin
      damping_delay[i] <= damping_delay[i-1];
    end
    blend_old <= product_ab[1][24:0];
    regularizer_new[0] <= 16'((25'(product_ab[1][24:0]) + blend_old) >> 8);
    for (int i = 1; i < 6; i++) begin
      regularizer_new[i] <= regularizer_new[i-1];
    end
  end

  assign regularizer_next = regularizer_new[5];

  // r_new = sat(b + beta (t1 - t2) / 2^8, 16)
  function automatic logic [15:0] saturate(logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7fff;
    end
    if (value < -32'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      rhs_next[16*c +: 16] <= saturate(32'($signed(rhs_held[16*c +: 16])) + 32'(product_cd[c] >>> 8));
    end
  end

  // operand selection by the cycle of four
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      case (phase[2 + c])
        2'd0: begin
          operand_c[c] = offset[c];
          operand_d[c] = $signed({6'd0, recip});
        end
        2'd1: begin
          operand_c[c] = 16'(limit[c][1]);
          operand_d[c] = 24'(limit[c][1]);
        end
        2'd2: begin
          operand_c[c] = $signed(mean_held[16*c +: 16]);
          operand_d[c] = $signed({2'b00, weight_delay});
        end
        default: begin
          operand_c[c] = $signed({7'd0, damping_delay[5]});
          operand_d[c] = difference[c][1];
        end
      endcase
    end
  end

  always_comb begin
    case (phase[0])
      2'd0: begin
        operand_a[0] = $signed({1'b0, precision[1]});
        operand_b[0] = 19'($signed(solution_held[15:0]));
      end
      2'd1: begin
        operand_a[0] = $signed({1'b0, recip});
        operand_b[0] = $signed({3'd0, noise_var_weight});
      end
      2'd2: begin
        operand_a[0] = $signed({1'b0, recip});
        operand_b[0] = $signed({3'd0, noise_var_spread});
      end
      default: begin
        operand_a[0] = $signed({1'b0, q_held});
        operand_b[0] = 19'(residual_re);
      end
    endcase
  end

  always_comb begin
    case (phase[1])
      2'd0: begin
        operand_a[1] = $signed({1'b0, precision[1]});
        operand_b[1] = 19'($signed(solution_held[31:16]));
      end
      2'd1: begin
        operand_a[1] = $signed({10'd0, 9'd256 - damping});
        operand_b[1] = $signed({3'd0, regularizer_delay[2]});
      end
      2'd2: begin
        operand_a[1] = $signed({10'd0, damping_delay[0]});
        operand_b[1] = $signed({3'd0, target});
      end
      default: begin
        operand_a[1] = $signed({1'b0, q_held});
        operand_b[1] = 19'(residual_im);
      end
    endcase
  end

endmodule
