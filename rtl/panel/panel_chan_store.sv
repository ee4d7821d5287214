module panel_chan_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   cmd_banks,
  input  logic         cmd_write,
  input  logic [7:0]   cmd_addr,
  input  logic [63:0]  cmd_wdata,

  input  logic         select_upper,
  input  logic         select_all,

  output logic [255:0] read_data,
  output logic         read_issued
);

  logic [7:0]  addr_q;
  logic [3:0]  enable_q;
  logic        write_q;
  logic [63:0] wdata_q;

  logic [63:0]  bank_data [4];
  logic [127:0] read_lower;
  logic [127:0] read_upper;
  logic         upper_clk;

  // address register, edge 0 of the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 4'b0000;
      write_q <= 1'b0;
    end else begin
      enable_q <= cmd_banks;
      write_q <= cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= cmd_addr;
    wdata_q <= cmd_wdata;
  end

  assign read_issued = (|enable_q) && !write_q;

  // banks capture at edge 1
  for (genvar bank = 0; bank < 4; bank++) begin : banks
    epd_sram_256x64 u_bank (
      .clk    (clk),
      .enable (enable_q[bank]),
      .write  (write_q),
      .addr   (addr_q),
      .wdata  (wdata_q),
      .rdata  (bank_data[bank])
    );
  end

  // bank select into the read register at edge 2
  always_ff @(posedge clk) begin
    if (select_upper) begin
      read_lower <= {bank_data[3], bank_data[2]};
    end else begin
      read_lower <= {bank_data[1], bank_data[0]};
    end
  end

  // layers 4 to 7 are only needed by a Gram read
  epd_clock_gate u_upper_gate (
    .clk     (clk),
    .enable  (select_all),
    .scan_en (scan_en),
    .gclk    (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    read_upper <= {bank_data[3], bank_data[2]};
  end

  assign read_data = {read_upper, read_lower};

endmodule
