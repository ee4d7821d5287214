module panel_chan_store_old (clk, enable, write, addr, wdata, rdata);
  input clk;
  input enable;
  input write;
  input [7:0] addr;
  input [127:0] wdata;
  output [127:0] rdata;
  fakeram_256x128 u_bank0 (.clk(clk), .ce_in(enable), .we_in(write), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
endmodule
