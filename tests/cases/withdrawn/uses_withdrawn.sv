module uses_withdrawn (
  input  logic         clk,
  input  logic [7:0]   addr,
  output logic [127:0] rdata
);

  fakeram_256x128 u_bank (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (1'b0),
    .addr_in (addr),
    .wd_in   (128'd0),
    .rd_out  (rdata)
  );

endmodule
