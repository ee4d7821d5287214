module node_ep_hold #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_index,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_index,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] entry [DEPTH];

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_index] <= write_data;
    end
  end

  assign read_data = entry[read_index];

endmodule
