module epd_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             accept;
  logic             main_free;
  logic             skid_valid_next;

  assign in_ready  = ready_q & rst_n;
  assign out_valid = main_valid & rst_n;
  assign out_data  = main_data;

  assign accept    = in_valid & in_ready;
  assign main_free = !main_valid || out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      skid_valid <= skid_valid_next;
      ready_q    <= !skid_valid_next;
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
    end
  end

  // data registers carry no reset
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_data <= skid_data;
      end else if (accept) begin
        main_data <= in_data;
      end
    end
    if (!main_free && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
