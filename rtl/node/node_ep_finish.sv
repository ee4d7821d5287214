module node_ep_finish (
  input  logic               clk,
  input  logic signed [39:0] acc_re,
  input  logic signed [39:0] acc_im,
  input  logic [17:0]        recip,
  output logic [31:0]        solution
);

  // res = sat(round(acc / 2^12), 18)
  function automatic logic signed [17:0] residual(logic signed [39:0] value);
    logic signed [28:0] rounded;
    rounded = 29'((value + 40'sd2048) >>> 12);
    if (rounded > 29'sd131071) begin
      return 18'sd131071;
    end
    if (rounded < -29'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction

  // x = sat(round(res q / 2^16), 16)
  function automatic logic signed [15:0] scaled(logic signed [36:0] value);
    logic signed [21:0] rounded;
    rounded = 22'((value + 37'sd32768) >>> 16);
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
  end

  logic signed [36:0] product_re;
  logic signed [36:0] product_im;

  node_ep_multiplier #(.A_BITS(18), .B_BITS(19), .LOW_BITS(9)) u_mult_re (
    .clk     (clk),
    .a       (residual_re),
    .b       ({1'b0, recip}),
    .product (product_re)
  );

  node_ep_multiplier #(.A_BITS(18), .B_BITS(19), .LOW_BITS(9)) u_mult_im (
    .clk     (clk),
    .a       (residual_im),
    .b       ({1'b0, recip}),
    .product (product_im)
  );

  always_ff @(posedge clk) begin
    solution <= {scaled(product_im), scaled(product_re)};
  end

endmodule
