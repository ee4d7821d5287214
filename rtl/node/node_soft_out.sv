module node_soft_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        so_valid,
  output logic        so_ready,
  input  logic [31:0] so_mean,
  input  logic [15:0] so_var,
  input  logic [2:0]  so_layer,
  input  logic        so_last,
  input  logic        so_abort,
  input  logic        so_slot_start,
  input  logic [2:0]  so_slot_num,
  output logic [63:0] soft_tdata,
  output logic        soft_tvalid,
  input  logic        soft_tready,
  output logic        soft_tlast,
  output logic        abort_symbol
);

  localparam int BEAT_WIDTH = 57;

  logic [BEAT_WIDTH-1:0] in_beat;
  logic [BEAT_WIDTH-1:0] out_beat;

  assign in_beat = {so_last, so_slot_num, so_slot_start, so_abort, so_layer, so_var, so_mean};

  epd_skid_buffer #(.WIDTH(BEAT_WIDTH)) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (so_valid),
    .in_ready  (so_ready),
    .in_data   (in_beat),
    .out_valid (soft_tvalid),
    .out_ready (soft_tready),
    .out_data  (out_beat)
  );

  assign soft_tdata = {8'h00, out_beat[55:0]};

  // the slice data has no reset, so tlast is qualified to stay known after reset
  assign soft_tlast = out_beat[56] & soft_tvalid;

  // aborted subcarrier-symbols for DROPS
  assign abort_symbol = so_valid & so_ready & so_abort & so_last;

endmodule
