`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real FH_PERIOD = 2.034;
  localparam int CHAINS = epd_pkg::NODE_CHAINS;
  localparam int RUN_CYCLES = 400;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic fh_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fh_rst_n = 1'b0;

  logic [5:0]  axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_bready = 1'b0;
  logic [5:0]  axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_rready = 1'b0;

  wire [3:0]  smp_tready;
  wire [3:0]  chan_tready;
  wire [63:0] soft_tdata;
  wire        soft_tvalid;
  wire        soft_tlast;
  wire        axil_awready;
  wire        axil_wready;
  wire [1:0]  axil_bresp;
  wire        axil_bvalid;
  wire        axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;
  wire        axil_rvalid;
  wire [CHAINS-1:0] scan_out;

  // Every data input is held at a known value, so that an unknown output
  // can only come from state that the resets left unknown. The ready inputs
  // stay low, so that a valid output is not cleared by its handshake.
  epd_node dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .fh_clk       (fh_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .fh_rst_n     (fh_rst_n),
    .smp0_tdata   (48'd0),
    .smp0_tvalid  (1'b0),
    .smp0_tready  (smp_tready[0]),
    .smp0_tlast   (1'b0),
    .smp0_tuser   (4'd0),
    .chan0_tdata  (64'd0),
    .chan0_tvalid (1'b0),
    .chan0_tready (chan_tready[0]),
    .chan0_tlast  (1'b0),
    .chan0_tuser  (4'd0),
    .smp1_tdata   (48'd0),
    .smp1_tvalid  (1'b0),
    .smp1_tready  (smp_tready[1]),
    .smp1_tlast   (1'b0),
    .smp1_tuser   (4'd0),
    .chan1_tdata  (64'd0),
    .chan1_tvalid (1'b0),
    .chan1_tready (chan_tready[1]),
    .chan1_tlast  (1'b0),
    .chan1_tuser  (4'd0),
    .smp2_tdata   (48'd0),
    .smp2_tvalid  (1'b0),
    .smp2_tready  (smp_tready[2]),
    .smp2_tlast   (1'b0),
    .smp2_tuser   (4'd0),
    .chan2_tdata  (64'd0),
    .chan2_tvalid (1'b0),
    .chan2_tready (chan_tready[2]),
    .chan2_tlast  (1'b0),
    .chan2_tuser  (4'd0),
    .smp3_tdata   (48'd0),
    .smp3_tvalid  (1'b0),
    .smp3_tready  (smp_tready[3]),
    .smp3_tlast   (1'b0),
    .smp3_tuser   (4'd0),
    .chan3_tdata  (64'd0),
    .chan3_tvalid (1'b0),
    .chan3_tready (chan_tready[3]),
    .chan3_tlast  (1'b0),
    .chan3_tuser  (4'd0),
    .soft_tdata   (soft_tdata),
    .soft_tvalid  (soft_tvalid),
    .soft_tready  (1'b0),
    .soft_tlast   (soft_tlast),
    .axil_awaddr  (axil_awaddr),
    .axil_awprot  (3'd0),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (4'hf),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arprot  (3'd0),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ({CHAINS{1'b0}}),
    .scan_out     (scan_out)
  );

  // clocks, cfg_clk rising with every other core_clk edge
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;
  initial begin
    #0.3;
    forever #(FH_PERIOD / 2) fh_clk = ~fh_clk;
  end

  // each reset held for its minimum length and released between edges
  initial begin
    #(8 * CORE_PERIOD + 0.4) core_rst_n = 1'b1;
  end
  initial begin
    #(8 * 2 * CORE_PERIOD + 0.5) cfg_rst_n = 1'b1;
  end
  initial begin
    #(16 * FH_PERIOD + 0.2) fh_rst_n = 1'b1;
  end

  // the panels' own outputs are checked too, through the hierarchy
  wire [4*15-1:0] panel_control = {
    dut.u_panel0.psum_valid, dut.u_panel0.psum_last, dut.u_panel0.psum_gram, dut.u_panel0.psum_first,
    dut.u_panel0.psum_slot, dut.u_panel0.sts_slot_done, dut.u_panel0.sts_abort, dut.u_panel0.sts_drop_count,
    dut.u_panel1.psum_valid, dut.u_panel1.psum_last, dut.u_panel1.psum_gram, dut.u_panel1.psum_first,
    dut.u_panel1.psum_slot, dut.u_panel1.sts_slot_done, dut.u_panel1.sts_abort, dut.u_panel1.sts_drop_count,
    dut.u_panel2.psum_valid, dut.u_panel2.psum_last, dut.u_panel2.psum_gram, dut.u_panel2.psum_first,
    dut.u_panel2.psum_slot, dut.u_panel2.sts_slot_done, dut.u_panel2.sts_abort, dut.u_panel2.sts_drop_count,
    dut.u_panel3.psum_valid, dut.u_panel3.psum_last, dut.u_panel3.psum_gram, dut.u_panel3.psum_first,
    dut.u_panel3.psum_slot, dut.u_panel3.sts_slot_done, dut.u_panel3.sts_abort, dut.u_panel3.sts_drop_count
  };

  int unknowns = 0;
  int samples = 0;
  bit checking = 1'b0;

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      if (unknowns < 20) begin
        $display("FAIL %0t ps: %s has unknown bits", $time, name);
      end
      unknowns++;
    end
  endtask

  // The internal reset of every domain has asserted by the fourth edge of
  // its clock, so the outputs are checked from the fifth fh_clk edge on,
  // through the rest of the resets and after them.
  initial begin
    repeat (5) @(posedge fh_clk);
    checking = 1'b1;
  end

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      expect_known("smpP_tready", smp_tready);
      expect_known("chanP_tready", chan_tready);
      expect_known("soft_tvalid", soft_tvalid);
      expect_known("soft_tlast", soft_tlast);
      if (soft_tvalid === 1'b1) begin
        expect_known("soft_tdata[55:48]", soft_tdata[55:48]);
      end
      expect_known("axil_awready", axil_awready);
      expect_known("axil_wready", axil_wready);
      expect_known("axil_bvalid", axil_bvalid);
      expect_known("axil_arready", axil_arready);
      expect_known("axil_rvalid", axil_rvalid);
      if (axil_bvalid === 1'b1) begin
        expect_known("axil_bresp", axil_bresp);
      end
      if (axil_rvalid === 1'b1) begin
        expect_known("axil_rresp", axil_rresp);
      end
      expect_known("scan_out[50:0]", scan_out);
      expect_known("panel link and status", panel_control);
    end
  end

  // register accesses after the resets
  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    axil_awaddr <= address;
    axil_awvalid <= 1'b1;
    axil_wdata <= data;
    axil_wvalid <= 1'b1;
    do @(posedge cfg_clk); while (!(axil_awready === 1'b1 && axil_wready === 1'b1));
    axil_awvalid <= 1'b0;
    axil_wvalid <= 1'b0;
    axil_bready <= 1'b1;
    do @(posedge cfg_clk); while (axil_bvalid !== 1'b1);
    axil_bready <= 1'b0;
  endtask

  task automatic read_register(input logic [5:0] address);
    @(posedge cfg_clk);
    axil_araddr <= address;
    axil_arvalid <= 1'b1;
    do @(posedge cfg_clk); while (axil_arready !== 1'b1);
    axil_arvalid <= 1'b0;
    axil_rready <= 1'b1;
    do @(posedge cfg_clk); while (axil_rvalid !== 1'b1);
    axil_rready <= 1'b0;
    $display("read 0x%h: 0x%h, response %b", address, axil_rdata, axil_rresp);
  endtask

  initial begin
    wait (core_rst_n && cfg_rst_n && fh_rst_n);
    repeat (8) @(posedge cfg_clk);
    fork
      begin
        read_register(6'h1c);
        write_register(6'h04, 32'd2);
        write_register(6'h00, 32'd1);
        read_register(6'h14);
        read_register(6'h18);
      end
      begin
        repeat (RUN_CYCLES) @(posedge core_clk);
        $display("FAIL the register accesses did not finish");
        unknowns++;
      end
    join_any
    disable fork;
    repeat (100) @(posedge core_clk);
    if (unknowns == 0) begin
      $display("four_state: no unknown control output in %0d samples", samples);
    end else begin
      $display("four_state: %0d unknown control outputs in %0d samples", unknowns, samples);
    end
    $finish;
  end

endmodule
