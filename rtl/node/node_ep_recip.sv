module node_ep_recip (
  input  logic        clk,
  input  logic [19:0] divisor,
  output logic [17:0] quotient
);

  // floor(2^28 / divisor) limited to 2^18 - 1, two quotient bits a stage
  localparam int STAGES = 9;
  localparam logic [19:0] LIMIT = 20'd1024;

  logic [19:0] stage_divisor   [STAGES];
  logic [19:0] stage_remainder [STAGES];
  logic [17:0] stage_quotient  [STAGES];
  logic        stage_saturate  [STAGES];

  function automatic logic [20:0] divide_step(logic [19:0] remainder, logic [19:0] divisor_value);
    logic [20:0] doubled;
    logic [21:0] difference;
    doubled = {remainder, 1'b0};
    difference = {1'b0, doubled} - {2'b00, divisor_value};
    if (difference[21]) begin
      return {1'b0, doubled[19:0]};
    end
    return {1'b1, difference[19:0]};
  endfunction

  // input register
  always_ff @(posedge clk) begin
    stage_divisor[0] <= divisor;
    stage_remainder[0] <= LIMIT;
    stage_quotient[0] <= '0;
    stage_saturate[0] <= (divisor <= LIMIT);
  end

  // quotient bits 17 down to 0
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    logic [20:0] first_step;
    logic [20:0] second_step;

    assign first_step = divide_step(stage_remainder[s-1], stage_divisor[s-1]);
    assign second_step = divide_step(first_step[19:0], stage_divisor[s-1]);

    always_ff @(posedge clk) begin
      stage_divisor[s] <= stage_divisor[s-1];
      stage_remainder[s] <= second_step[19:0];
      stage_quotient[s] <= {stage_quotient[s-1][15:0], first_step[20], second_step[20]};
      stage_saturate[s] <= stage_saturate[s-1];
    end
  end

  logic [20:0] last_first_step;
  logic [20:0] last_second_step;

  assign last_first_step = divide_step(stage_remainder[STAGES-1], stage_divisor[STAGES-1]);
  assign last_second_step = divide_step(last_first_step[19:0], stage_divisor[STAGES-1]);

  always_ff @(posedge clk) begin
    if (stage_saturate[STAGES-1]) begin
      quotient <= '1;
    end else begin
      quotient <= {stage_quotient[STAGES-1][15:0], last_first_step[20], last_second_step[20]};
    end
  end

endmodule
