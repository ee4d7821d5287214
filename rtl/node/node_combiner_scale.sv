module node_combiner_scale (
  input  logic        clk,
  input  logic        load,
  input  logic [63:0] value,
  input  logic [4:0]  shift,
  output logic [31:0] result
);

  // round stage
  logic [32:0] round_bit;
  logic [32:0] rounded_i;
  logic [32:0] rounded_q;
  logic [4:0]  shift_q;

  assign round_bit = (shift == 5'd0) ? 33'd0 : (33'd1 << (shift - 5'd1));

  always_ff @(posedge clk) begin
    if (load) begin
      rounded_i <= {value[31], value[31:0]} + round_bit;
      rounded_q <= {value[63], value[63:32]} + round_bit;
      shift_q   <= shift;
    end
  end

  // shift and saturate stage
  function automatic logic [15:0] shift_sat(input logic [32:0] rounded, input logic [4:0] amount);
    logic signed [32:0] shifted;
    shifted = signed'(rounded) >>> amount;
    if ((shifted[32:15] != '0) && (shifted[32:15] != '1)) begin
      return shifted[32] ? 16'h8000 : 16'h7fff;
    end
    return shifted[15:0];
  endfunction

  assign result = {shift_sat(rounded_q, shift_q), shift_sat(rounded_i, shift_q)};

endmodule
