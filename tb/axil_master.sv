`timescale 1ns/1ps

module axil_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  output logic [5:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [5:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready,
  output int          errors
);

  import epd_tb_pkg::*;

  longint cycle;
  realtime aligned_time;
  longint address_count;
  longint data_count;
  longint response_count;
  longint read_count;
  longint read_data_count;
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;

  task automatic report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t axil: %s", $realtime, message);
  endtask

  // every task starts and ends just after an edge, where inputs may change
  task automatic align();
    if ($realtime != aligned_time) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
  endtask

  task automatic settle();
    #(DRIVE_DELAY_NS);
    aligned_time = $realtime;
  endtask

  // write with the address and the data offered after their own delays
  task automatic write(input logic [5:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int address_delay, input int data_delay,
                       output logic [1:0] response, output realtime accept_time);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int count;
    align();
    address_done = 0;
    data_done = 0;
    count = 0;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    while (!(address_done && data_done)) begin
      if (!address_done && count >= address_delay)
        awvalid = 1'b1;
      if (!data_done && count >= data_delay)
        wvalid = 1'b1;
      @(posedge clk);
      count++;
      if (bvalid && bready && rst_n)
        report("write response before the write was accepted");
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      accept_time = $realtime;
      #(DRIVE_DELAY_NS);
      if (address_taken) begin
        address_done = 1;
        awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1;
        wvalid = 1'b0;
      end
    end
    do
      @(posedge clk);
    while (!(bvalid && bready));
    response = bresp;
    settle();
  endtask

  task automatic read(input logic [5:0] address, output logic [31:0] data, output logic [1:0] response,
                      output realtime accept_time);
    align();
    araddr = address;
    arvalid = 1'b1;
    do
      @(posedge clk);
    while (!(arvalid && arready));
    accept_time = $realtime;
    #(DRIVE_DELAY_NS);
    arvalid = 1'b0;
    do
      @(posedge clk);
    while (!(rvalid && rready));
    data = rdata;
    response = rresp;
    settle();
  endtask

  task automatic write_check(input logic [5:0] address, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] response;
    realtime accepted;
    write(address, data, 4'hf, 0, 0, response, accepted);
    if (response != want)
      report($sformatf("write %08h to %02h answered %0d, expected %0d", data, address, response, want));
  endtask

  task automatic read_check(input logic [5:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0] response;
    realtime accepted;
    read(address, data, response, accepted);
    if (response != want_response)
      report($sformatf("read of %02h answered %0d, expected %0d", address, response, want_response));
    if ((data & mask) != (want & mask))
      report($sformatf("read of %02h gave %08h, expected %08h under mask %08h", address, data, want, mask));
  endtask

  task automatic read_value(input logic [5:0] address, output logic [31:0] data);
    logic [1:0] response;
    realtime accepted;
    read(address, data, response, accepted);
    if (response != RESP_OKAY)
      report($sformatf("read of %02h answered %0d", address, response));
  endtask

  // a second write is offered while the first response is held back
  task automatic write_behind_held_response(input logic [5:0] first_address, input logic [31:0] first_data,
                                            input logic [5:0] second_address, input logic [31:0] second_data,
                                            input int hold_cycles,
                                            output logic [1:0] first_response, output logic [1:0] second_response);
    bit address_taken;
    bit data_taken;
    bit seen;
    align();
    bready = 1'b0;
    awaddr = first_address;
    wdata = first_data;
    wstrb = 4'hf;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (awvalid || wvalid) begin
      @(posedge clk);
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      #(DRIVE_DELAY_NS);
      if (address_taken)
        awvalid = 1'b0;
      if (data_taken)
        wvalid = 1'b0;
    end
    awaddr = second_address;
    wdata = second_data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    seen = 0;
    repeat (hold_cycles) begin
      @(posedge clk);
      seen |= bvalid;
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      #(DRIVE_DELAY_NS);
      if (address_taken)
        awvalid = 1'b0;
      if (data_taken)
        wvalid = 1'b0;
    end
    if (!seen)
      report("no write response within the hold");
    bready = 1'b1;
    do
      @(posedge clk);
    while (!(bvalid && bready));
    first_response = bresp;
    address_taken = awvalid && awready;
    data_taken = wvalid && wready;
    #(DRIVE_DELAY_NS);
    if (address_taken)
      awvalid = 1'b0;
    if (data_taken)
      wvalid = 1'b0;
    while (awvalid || wvalid) begin
      @(posedge clk);
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      #(DRIVE_DELAY_NS);
      if (address_taken)
        awvalid = 1'b0;
      if (data_taken)
        wvalid = 1'b0;
    end
    do
      @(posedge clk);
    while (!(bvalid && bready));
    second_response = bresp;
    settle();
  endtask

  // protocol watch
  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b1;
    errors = 0;
    cycle = 0;
    aligned_time = -1.0;
    address_count = 0;
    data_count = 0;
    response_count = 0;
    read_count = 0;
    read_data_count = 0;
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_bresp = '0;
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    last_rdata = '0;
    last_rresp = '0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n || !enable) begin
      address_count = 0;
      data_count = 0;
      response_count = 0;
      read_count = 0;
      read_data_count = 0;
    end else begin
      if (last_bvalid && !last_bready && !(bvalid && bresp == last_bresp))
        report("axil_bvalid or axil_bresp changed before the response was taken");
      if (last_rvalid && !last_rready && !(rvalid && rdata == last_rdata && rresp == last_rresp))
        report("axil_rvalid, axil_rdata or axil_rresp changed before the data was taken");
      if (bvalid && !bready && ((awvalid && awready) || (wvalid && wready)))
        report("write accepted while a write response is waiting");
      if (rvalid && !rready && arvalid && arready)
        report("read accepted while read data is waiting");
      if (awvalid && awready)
        address_count++;
      if (wvalid && wready)
        data_count++;
      if (bvalid && bready)
        response_count++;
      if (arvalid && arready)
        read_count++;
      if (rvalid && rready)
        read_data_count++;
      if (response_count > address_count || response_count > data_count)
        report("write response with no write outstanding");
      if (read_data_count > read_count)
        report("read data with no read outstanding");
    end
    last_bvalid = bvalid && rst_n;
    last_bready = bready;
    last_bresp = bresp;
    last_rvalid = rvalid && rst_n;
    last_rready = rready;
    last_rdata = rdata;
    last_rresp = rresp;
  end

endmodule
