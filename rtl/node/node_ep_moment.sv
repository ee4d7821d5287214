module node_ep_moment (
  input  logic        clk,
  input  logic [15:0] noise_var,
  input  logic [17:0] recip,
  output logic [17:0] variance_divisor,
  input  logic [31:0] solution,
  input  logic [17:0] variance_recip,
  input  logic [14:0] spread_limited,
  output logic [31:0] mean,
  output logic [15:0] variance
);

  // linear-stage variance h = clamp(s2 q / 2^16, 1, 65535), sent on as 4h
  logic signed [35:0] spread;
  logic [19:0]        spread_scaled;

  node_ep_multiplier #(.A_BITS(17), .B_BITS(19), .LOW_BITS(9)) u_mult_spread (
    .clk     (clk),
    .a       ({1'b0, noise_var}),
    .b       ({1'b0, recip}),
    .product (spread)
  );

  assign spread_scaled = spread[35:16];

  always_ff @(posedge clk) begin
    if (spread_scaled == 20'd0) begin
      variance_divisor <= 18'd4;
    end else if (spread_scaled > 20'd65535) begin
      variance_divisor <= 18'h3fffc;
    end else begin
      variance_divisor <= {spread_scaled[15:0], 2'b00};
    end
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

  logic [1:0]         code_re;
  logic [1:0]         code_im;
  logic signed [15:0] offset_re;
  logic signed [15:0] offset_im;

  always_ff @(posedge clk) begin
    code_re <= centre_code(solution[15:0]);
    code_im <= centre_code(solution[31:16]);
    offset_re <= $signed(solution[15:0]) - centre(centre_code(solution[15:0]));
    offset_im <= $signed(solution[31:16]) - centre(centre_code(solution[31:16]));
  end

  logic signed [34:0] slope_re;
  logic signed [34:0] slope_im;

  node_ep_multiplier #(.A_BITS(16), .B_BITS(19), .LOW_BITS(9)) u_mult_slope_re (
    .clk     (clk),
    .a       (offset_re),
    .b       ({1'b0, variance_recip}),
    .product (slope_re)
  );

  node_ep_multiplier #(.A_BITS(16), .B_BITS(19), .LOW_BITS(9)) u_mult_slope_im (
    .clk     (clk),
    .a       (offset_im),
    .b       ({1'b0, variance_recip}),
    .product (slope_im)
  );

  logic [1:0] code_re_delay [2];
  logic [1:0] code_im_delay [2];

  always_ff @(posedge clk) begin
    code_re_delay[0] <= code_re;
    code_re_delay[1] <= code_re_delay[0];
    code_im_delay[0] <= code_im;
    code_im_delay[1] <= code_im_delay[0];
  end

  // u = clamp(slope / 2^11, -4096, 4096)
  function automatic logic signed [13:0] limited(logic signed [34:0] value);
    logic signed [23:0] shifted;
    shifted = value[34:11];
    if (shifted > 24'sd4096) begin
      return 14'sd4096;
    end
    if (shifted < -24'sd4096) begin
      return -14'sd4096;
    end
    return shifted[13:0];
  endfunction

  logic signed [13:0] limit_re;
  logic signed [13:0] limit_im;
  logic signed [13:0] limit_re_next;
  logic signed [13:0] limit_im_next;

  assign limit_re_next = limited(slope_re);
  assign limit_im_next = limited(slope_im);

  always_ff @(posedge clk) begin
    limit_re <= limit_re_next;
    limit_im <= limit_im_next;
    mean[15:0] <= centre(code_re_delay[1]) + 16'(limit_re_next >>> 2);
    mean[31:16] <= centre(code_im_delay[1]) + 16'(limit_im_next >>> 2);
  end

  // e = 4096 - u^2 / 2^12 + min(h, 16384) on each axis, summed
  logic signed [27:0] square_re;
  logic signed [27:0] square_im;

  always_ff @(posedge clk) begin
    square_re <= limit_re * limit_re;
    square_im <= limit_im * limit_im;
  end

  always_ff @(posedge clk) begin
    variance <= 16'd8192 - 16'(square_re[27:12]) - 16'(square_im[27:12]) + {spread_limited, 1'b0};
  end

endmodule
