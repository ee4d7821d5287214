module node_ep_multiplier #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16,
  parameter int LOW_BITS = 8
) (
  input  logic                            clk,
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  output logic signed [A_BITS+B_BITS-1:0] product
);

  localparam int HIGH_BITS = B_BITS - LOW_BITS;

  logic signed [A_BITS+LOW_BITS:0]    partial_low;
  logic signed [A_BITS+HIGH_BITS-1:0] partial_high;
  logic signed [LOW_BITS:0]           b_low;
  logic signed [HIGH_BITS-1:0]        b_high;

  assign b_low = $signed({1'b0, b[LOW_BITS-1:0]});
  assign b_high = b[B_BITS-1:LOW_BITS];

  // split the second operand so that each stage holds half the tree
  always_ff @(posedge clk) begin
    partial_low <= a * b_low;
    partial_high <= a * b_high;
  end

  always_ff @(posedge clk) begin
    product <= ((A_BITS+B_BITS)'(partial_high) <<< LOW_BITS) + (A_BITS+B_BITS)'(partial_low);
  end

endmodule
