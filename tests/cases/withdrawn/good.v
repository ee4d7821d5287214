module epd_sram_256x64 (clk, enable, write, addr, wdata, rdata);
  input clk;
  input enable;
  input write;
  input [7:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;
  fakeram_256x64 u_macro (.clk(clk), .ce_in(enable), .we_in(write), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
endmodule
