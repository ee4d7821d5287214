module uses_released (
  input  logic        clk,
  input  logic [7:0]  addr,
  output logic [63:0] rdata
);

  fakeram_256x64 u_bank (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (1'b0),
    .addr_in (addr),
    .wd_in   (64'd0),
    .rd_out  (rdata)
  );

endmodule
