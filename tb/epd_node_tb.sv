`timescale 1ns/1ps

module epd_node_tb;

  import epd_pkg::*;
  import epd_tb_pkg::*;

  localparam int GUARD_CYCLES = 300;
  localparam int RECOVERY_SYMBOLS = 96;
  localparam int RECOVERY_SLOTS = 4;
  localparam int GRAM_CYCLES_PER_GROUP = 288;
  localparam int SLOT_BEATS = SLOT_SYMBOLS_PER_GROUP * SAMPLE_BEATS_PER_SYMBOL;
  localparam int LAG_MARGIN_BEATS = 400;
  localparam int IDLE_CYCLES = 1000;
  localparam int PLACEMENT_FIRST = 2;
  localparam int PLACEMENT_LAST = 14;
  localparam int START_DELAY_GUESS = 12;
  localparam int SWEEP_SLOTS = 24;
  localparam int WAITING_ABORTS = 16;
  localparam real FH_PERIOD_NS = 2.034;

  // clocks
  real core_period_ns;
  logic core_clk;
  logic cfg_clk;
  logic fh_clk;
  realtime fh_last_edge;
  longint core_cycle;

  initial begin
    core_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    fh_clk = 1'b0;
    #0.737;
    forever begin
      #(FH_PERIOD_NS / 2.0);
      fh_clk = ~fh_clk;
    end
  end

  initial begin
    core_cycle = 0;
    fh_last_edge = 0.0;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fh_clk)
    fh_last_edge <= $realtime;

  // dut
  logic core_rst_n;
  logic cfg_rst_n;
  logic fh_rst_n;

  logic [PANELS-1:0][47:0] smp_tdata;
  logic [PANELS-1:0]       smp_tvalid;
  logic [PANELS-1:0]       smp_tready;
  logic [PANELS-1:0]       smp_tlast;
  logic [PANELS-1:0][3:0]  smp_tuser;
  logic [PANELS-1:0][63:0] chan_tdata;
  logic [PANELS-1:0]       chan_tvalid;
  logic [PANELS-1:0]       chan_tready;
  logic [PANELS-1:0]       chan_tlast;
  logic [PANELS-1:0][3:0]  chan_tuser;

  logic [63:0] soft_tdata;
  logic        soft_tvalid;
  logic        soft_tready;
  logic        soft_tlast;

  logic [5:0]  axil_awaddr;
  logic [2:0]  axil_awprot;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [5:0]  axil_araddr;
  logic [2:0]  axil_arprot;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;

  logic                   scan_en;
  logic                   test_mode;
  logic [NODE_CHAINS-1:0] scan_in;
  logic [NODE_CHAINS-1:0] scan_out;

  epd_node dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .fh_clk       (fh_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .fh_rst_n     (fh_rst_n),
    .smp0_tdata   (smp_tdata[0]),
    .smp0_tvalid  (smp_tvalid[0]),
    .smp0_tready  (smp_tready[0]),
    .smp0_tlast   (smp_tlast[0]),
    .smp0_tuser   (smp_tuser[0]),
    .smp1_tdata   (smp_tdata[1]),
    .smp1_tvalid  (smp_tvalid[1]),
    .smp1_tready  (smp_tready[1]),
    .smp1_tlast   (smp_tlast[1]),
    .smp1_tuser   (smp_tuser[1]),
    .smp2_tdata   (smp_tdata[2]),
    .smp2_tvalid  (smp_tvalid[2]),
    .smp2_tready  (smp_tready[2]),
    .smp2_tlast   (smp_tlast[2]),
    .smp2_tuser   (smp_tuser[2]),
    .smp3_tdata   (smp_tdata[3]),
    .smp3_tvalid  (smp_tvalid[3]),
    .smp3_tready  (smp_tready[3]),
    .smp3_tlast   (smp_tlast[3]),
    .smp3_tuser   (smp_tuser[3]),
    .chan0_tdata  (chan_tdata[0]),
    .chan0_tvalid (chan_tvalid[0]),
    .chan0_tready (chan_tready[0]),
    .chan0_tlast  (chan_tlast[0]),
    .chan0_tuser  (chan_tuser[0]),
    .chan1_tdata  (chan_tdata[1]),
    .chan1_tvalid (chan_tvalid[1]),
    .chan1_tready (chan_tready[1]),
    .chan1_tlast  (chan_tlast[1]),
    .chan1_tuser  (chan_tuser[1]),
    .chan2_tdata  (chan_tdata[2]),
    .chan2_tvalid (chan_tvalid[2]),
    .chan2_tready (chan_tready[2]),
    .chan2_tlast  (chan_tlast[2]),
    .chan2_tuser  (chan_tuser[2]),
    .chan3_tdata  (chan_tdata[3]),
    .chan3_tvalid (chan_tvalid[3]),
    .chan3_tready (chan_tready[3]),
    .chan3_tlast  (chan_tlast[3]),
    .chan3_tuser  (chan_tuser[3]),
    .soft_tdata   (soft_tdata),
    .soft_tvalid  (soft_tvalid),
    .soft_tready  (soft_tready),
    .soft_tlast   (soft_tlast),
    .axil_awaddr  (axil_awaddr),
    .axil_awprot  (axil_awprot),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arprot  (axil_arprot),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // stimulus controls
  int chan_gap_percent;
  int smp_gap_percent;
  int soft_ready_percent;
  logic soft_stall;
  logic [PANELS-1:0] chan_pause;
  logic [PANELS-1:0] smp_pause;
  logic [PANELS-1:0] chan_hold;
  logic [PANELS-1:0] smp_hold;
  logic [PANELS-1:0] smp_hold_end;
  int jump_count;
  int jump_slot;
  int smp_lead [PANELS];
  logic [PANELS-1:0] smp_keep;
  logic [PANELS-1:0] chan_keep;
  int chan_tail [PANELS];
  int smp_tail [PANELS];
  int smp_skip [PANELS];
  int chan_skip [PANELS];
  int chan_skip_count;
  logic restart_sources;
  int slot_limit;
  int symbol_limit;
  logic check_enable;

  int chan_slot [PANELS];
  int chan_beat [PANELS];
  longint chan_first_cycle [PANELS];
  int smp_slot [PANELS];
  int smp_symbol [PANELS];
  int smp_beat [PANELS];
  logic [PANELS-1:0] chan_started;
  logic [PANELS-1:0] smp_started;

  for (genvar p = 0; p < PANELS; p++) begin : g_panel
    chan_source #(
      .PANEL (p)
    ) u_chan (
      .clk              (core_clk),
      .tdata            (chan_tdata[p]),
      .tvalid           (chan_tvalid[p]),
      .tready           (chan_tready[p]),
      .tlast            (chan_tlast[p]),
      .tuser            (chan_tuser[p]),
      .gap_percent      (chan_gap_percent),
      .pause            (chan_pause[p]),
      .hold             (chan_hold[p]),
      .jump_count       (jump_count),
      .jump_slot        (jump_slot),
      .jump_keep        (chan_keep[p]),
      .tail_beats       (chan_tail[p]),
      .skip_slot        (chan_skip[p]),
      .skip_count       (chan_skip_count),
      .restart          (restart_sources),
      .slot_limit       (slot_limit),
      .slot             (chan_slot[p]),
      .beat             (chan_beat[p]),
      .started          (chan_started[p]),
      .first_beat_cycle (chan_first_cycle[p])
    );

    sample_source #(
      .PANEL (p)
    ) u_smp (
      .clk         (fh_clk),
      .tdata       (smp_tdata[p]),
      .tvalid      (smp_tvalid[p]),
      .tready      (smp_tready[p]),
      .tlast       (smp_tlast[p]),
      .tuser       (smp_tuser[p]),
      .gap_percent (smp_gap_percent),
      .pause       (smp_pause[p]),
      .hold        (smp_hold[p]),
      .hold_end    (smp_hold_end[p]),
      .jump_count  (jump_count),
      .jump_slot   (jump_slot),
      .jump_lead   (smp_lead[p]),
      .jump_keep   (smp_keep[p]),
      .tail_beats  (smp_tail[p]),
      .skip_slot   (smp_skip[p]),
      .restart     (restart_sources),
      .slot_limit  (slot_limit),
      .slot        (smp_slot[p]),
      .symbol      (smp_symbol[p]),
      .beat        (smp_beat[p]),
      .started     (smp_started[p])
    );
  end

  int out_slot;
  int out_symbol;
  logic out_done;
  int check_errors;

  soft_checker u_check (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .enable        (check_enable),
    .tdata         (soft_tdata),
    .tvalid        (soft_tvalid),
    .tready        (soft_tready),
    .tlast         (soft_tlast),
    .ready_percent (soft_ready_percent),
    .stall         (soft_stall),
    .slot_limit    (slot_limit),
    .symbol_limit  (symbol_limit),
    .restart       (restart_sources),
    .slot          (out_slot),
    .symbol        (out_symbol),
    .done          (out_done),
    .errors        (check_errors)
  );

  int axil_errors;

  axil_master u_axil (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .enable  (check_enable),
    .awaddr  (axil_awaddr),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .wdata   (axil_wdata),
    .wstrb   (axil_wstrb),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .bresp   (axil_bresp),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .araddr  (axil_araddr),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .errors  (axil_errors)
  );

  // handshakes against each reset
  logic [PANELS:0] core_handshake;
  logic [PANELS-1:0] fh_handshake;
  logic [4:0] cfg_handshake;
  int core_monitor_errors;
  int fh_monitor_errors;
  int cfg_monitor_errors;
  int core_resets;
  int fh_resets;
  int cfg_resets;

  assign axil_awprot = 3'b000;
  assign axil_arprot = 3'b000;

  assign core_handshake = {soft_tvalid & soft_tready, chan_tvalid & chan_tready};
  assign fh_handshake = smp_tvalid & smp_tready;
  assign cfg_handshake = {axil_awvalid & axil_awready, axil_wvalid & axil_wready, axil_bvalid & axil_bready,
                          axil_arvalid & axil_arready, axil_rvalid & axil_rready};

  reset_monitor #(
    .PORTS  (PANELS + 1),
    .DOMAIN ("core")
  ) u_core_monitor (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .handshake (core_handshake),
    .errors    (core_monitor_errors),
    .resets    (core_resets)
  );

  reset_monitor #(
    .PORTS  (PANELS),
    .DOMAIN ("fh")
  ) u_fh_monitor (
    .clk       (fh_clk),
    .rst_n     (fh_rst_n),
    .handshake (fh_handshake),
    .errors    (fh_monitor_errors),
    .resets    (fh_resets)
  );

  reset_monitor #(
    .PORTS  (5),
    .DOMAIN ("cfg")
  ) u_cfg_monitor (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .handshake (cfg_handshake),
    .errors    (cfg_monitor_errors),
    .resets    (cfg_resets)
  );

  // bench state
  string test;
  int errors;
  int unsigned random_state;
  logic [31:0] params [0:6*MAX_CASE_SLOTS-1];
  int lanes;
  int abort_bound;
  longint cycle_limit;
  longint test_start_cycle;
  int open_resets;
  longint idle_limit;
  longint idle_cycles;
  int flagged_before;

  function automatic int unsigned random_next();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic int groups_of(int case_slot);
    return int'(params[6*case_slot]);
  endfunction

  function automatic int symbols_of(int case_slot);
    return SLOT_SYMBOLS_PER_GROUP * groups_of(case_slot);
  endfunction

  // subcarrier-symbols that the checker takes from a slot, fewer in a cut last slot
  function automatic int symbols_checked(int slot);
    int full;
    full = symbols_of(slot % int'(params[5]));
    if (slot == slot_limit - 1 && symbol_limit > 0 && symbol_limit < full)
      return symbol_limit;
    return full;
  endfunction

  function automatic int total_errors();
    return errors + check_errors + axil_errors + core_monitor_errors + fh_monitor_errors + cfg_monitor_errors;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t %s: %s", $realtime, test, message);
  endtask

  task automatic finish();
    int total;
    total = total_errors();
    $display("errors: bench %0d, soft %0d, axil %0d, reset monitors core %0d fh %0d cfg %0d",
             errors, check_errors, axil_errors, core_monitor_errors, fh_monitor_errors, cfg_monitor_errors);
    $display("soft beats %0d, abort-flagged subcarrier-symbols %0d, core cycles %0d",
             u_check.beats_total, u_check.flagged_total, core_cycle);
    $display("resets seen: core %0d, fh %0d, cfg %0d", core_resets, fh_resets, cfg_resets);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic fh_cycles(int count);
    repeat (count) @(posedge fh_clk);
  endtask

  // watchdog
  always @(posedge core_clk) begin
    if (|core_handshake || |fh_handshake)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (cycle_limit > 0 && core_cycle - test_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeds %0d core cycles (soft slot %0d symbol %0d)",
                     cycle_limit, out_slot, out_symbol));
      finish();
    end
    if (idle_limit > 0 && idle_cycles > idle_limit) begin
      fail($sformatf("watchdog: no stream handshake for %0d core cycles (soft slot %0d symbol %0d)",
                     idle_limit, out_slot, out_symbol));
      $display("chan_tvalid %b chan_tready %b smp_tvalid %b smp_tready %b soft_tvalid %b soft_tready %b",
               chan_tvalid, chan_tready, smp_tvalid, smp_tready, soft_tvalid, soft_tready);
      $display("channel slots %0d %0d %0d %0d beats %0d %0d %0d %0d, sample slots %0d %0d %0d %0d symbols %0d %0d %0d %0d",
               chan_slot[0], chan_slot[1], chan_slot[2], chan_slot[3], chan_beat[0], chan_beat[1], chan_beat[2],
               chan_beat[3], smp_slot[0], smp_slot[1], smp_slot[2], smp_slot[3], smp_symbol[0], smp_symbol[1],
               smp_symbol[2], smp_symbol[3]);
      finish();
    end
    if (total_errors() > 200) begin
      fail("too many errors");
      finish();
    end
  end

  // channel beats taken, and when each panel last took the end of a group
  longint chan_taken [PANELS];
  longint chan_group_end [PANELS];

  initial
    for (int p = 0; p < PANELS; p++) begin
      chan_taken[p] = 0;
      chan_group_end[p] = 0;
    end

  always @(posedge core_clk)
    for (int p = 0; p < PANELS; p++)
      if (chan_tvalid[p] && chan_tready[p]) begin
        chan_taken[p]++;
        if (chan_tlast[p])
          chan_group_end[p] = core_cycle;
      end

  // Slot starts taken at the ports. A channel slot start taken at a port may still be discarded by the panel.
  always @(posedge core_clk) begin
    for (int p = 0; p < PANELS; p++)
      if (check_enable && chan_tvalid[p] && chan_tready[p] && chan_tuser[p][0])
        $display("%0t panel %0d port takes the start of channel slot %0d", $realtime, p, chan_slot[p]);
    if (check_enable && soft_tvalid && soft_tready && soft_tlast && soft_tdata[52])
      $display("%0t soft slot number %0d starts, abort flag %0d", $realtime, soft_tdata[55:53], soft_tdata[51]);
  end

  // the core cycle of each panel's latest chan_tready rise, and of the latest CTRL write, whose address and
  // data may be taken in different cycles
  longint ready_rise [PANELS];
  logic [PANELS-1:0] ready_last;
  longint ctrl_address_cycle;
  longint ctrl_data_cycle;
  int cfg_edge_parity;

  initial begin
    for (int p = 0; p < PANELS; p++)
      ready_rise[p] = -1;
    ready_last = '0;
    ctrl_address_cycle = -1;
    ctrl_data_cycle = -1;
    cfg_edge_parity = 0;
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < PANELS; p++)
      if (chan_tready[p] && !ready_last[p])
        ready_rise[p] = core_cycle;
    ready_last = chan_tready;
  end

  always @(posedge cfg_clk) begin
    cfg_edge_parity = int'(core_cycle % 2);
    if (axil_awvalid && axil_awready && axil_awaddr == ADDR_CTRL)
      ctrl_address_cycle = core_cycle;
    if (axil_wvalid && axil_wready)
      ctrl_data_cycle = core_cycle;
  end

  // the sample buffer is empty after power-on and smp_tready falls only when it is full,
  // so each panel must take its first beats in the cycle they are offered
  localparam int OPEN_BEATS = 48;
  int smp_open_beats [PANELS];

  initial
    for (int p = 0; p < PANELS; p++)
      smp_open_beats[p] = 0;

  always @(posedge fh_clk) begin
    for (int p = 0; p < PANELS; p++) begin
      if (check_enable && fh_resets == open_resets && fh_rst_n && smp_tvalid[p] &&
          smp_open_beats[p] < OPEN_BEATS) begin
        if (!smp_tready[p])
          fail($sformatf("panel %0d holds smp_tready low on offer %0d into an empty buffer", p,
                         smp_open_beats[p]));
        smp_open_beats[p]++;
      end
    end
  end

  // registers
  task automatic program_slot(int case_slot);
    u_axil.write_check(ADDR_GROUPS, params[6*case_slot], RESP_OKAY);
    u_axil.write_check(ADDR_NOISE_VAR, params[6*case_slot+1], RESP_OKAY);
    u_axil.write_check(ADDR_DAMPING, params[6*case_slot+2], RESP_OKAY);
    u_axil.write_check(ADDR_SCALE, params[6*case_slot+3], RESP_OKAY);
  endtask

  task automatic check_programmed(int case_slot);
    u_axil.read_check(ADDR_GROUPS, params[6*case_slot], 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_NOISE_VAR, params[6*case_slot+1], 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_DAMPING, params[6*case_slot+2], 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_SCALE, params[6*case_slot+3], 32'hffff_ffff, RESP_OKAY);
  endtask

  task automatic check_reset_values();
    u_axil.read_check(ADDR_CTRL, 32'h0, 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_GROUPS, 32'h8, 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_NOISE_VAR, 32'h100, 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_DAMPING, 32'd64, 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_SCALE, 32'h0b0c, 32'hffff_ffff, RESP_OKAY);
  endtask

  task automatic enable_detection();
    u_axil.write_check(ADDR_CTRL, 32'h1, RESP_OKAY);
  endtask

  task automatic read_id();
    logic [31:0] id;
    u_axil.read_value(ADDR_ID, id);
    if (id != {16'h4550, 8'h01, 8'(LANES)})
      fail($sformatf("ID reads %08h", id));
    lanes = int'(id[7:0]);
  endtask

  // status after slots that ran with no abort. A slot is running or waiting, because the enable is still set.
  task automatic check_clean_status(int slots);
    logic [31:0] status;
    logic [31:0] drops;
    core_cycles(500);
    u_axil.read_value(ADDR_STATUS, status);
    u_axil.read_value(ADDR_DROPS, drops);
    if (status[15:8] != 8'(slots))
      fail($sformatf("STATUS %08h counts %0d completed slots, expected %0d", status, status[15:8], slots));
    if (!status[0])
      fail($sformatf("STATUS %08h shows no slot running with detection enabled", status));
    if (status[1])
      fail($sformatf("STATUS %08h shows an abort", status));
    if (drops != 32'h0)
      fail($sformatf("DROPS reads %08h", drops));
  endtask

  // resets, asserted and released between edges of their own clock. With hold_sources clear, the sources go
  // on in order and the test marks the slots that may be lost itself.
  task automatic pulse_core_reset(int cycles, real phase, bit hold_sources = 1);
    @(posedge core_clk);
    #(phase * core_period_ns);
    core_rst_n = 1'b0;
    if (hold_sources)
      begin_abort();
    repeat (cycles) @(posedge core_clk);
    #(0.5 * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int cycles, real phase, bit hold_sources = 1);
    @(posedge cfg_clk);
    #(phase * 2.0 * core_period_ns);
    cfg_rst_n = 1'b0;
    if (hold_sources)
      begin_abort();
    repeat (cycles) @(posedge cfg_clk);
    #(core_period_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_fh_reset(int cycles, real phase, bit hold_sources = 1);
    @(posedge fh_clk);
    #(phase * FH_PERIOD_NS);
    fh_rst_n = 1'b0;
    if (hold_sources)
      begin_abort();
    repeat (cycles) @(posedge fh_clk);
    #(0.5 * FH_PERIOD_NS);
    fh_rst_n = 1'b1;
  endtask

  // all three fall at one instant that is clear of every edge, each held for its own minimum
  task automatic pulse_all_resets(bit hold_sources = 1);
    realtime next_fh;
    @(posedge core_clk);
    #(0.3 * core_period_ns);
    next_fh = fh_last_edge + FH_PERIOD_NS;
    if (next_fh - $realtime < 0.1 && next_fh - $realtime > -0.1)
      #0.25;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fh_rst_n = 1'b0;
    if (hold_sources)
      begin_abort();
    fork
      begin
        repeat (8) @(posedge core_clk);
        #(0.5 * core_period_ns);
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge cfg_clk);
        #(core_period_ns);
        cfg_rst_n = 1'b1;
      end
      begin
        repeat (16) @(posedge fh_clk);
        #(0.5 * FH_PERIOD_NS);
        fh_rst_n = 1'b1;
      end
    join
  endtask

  // abort handling: the sources finish what they are sending but start no new slot,
  // and after the guard time they move on to a fresh slot with its own slot number
  task automatic begin_abort();
    int top;
    chan_hold = '1;
    smp_hold = '1;
    top = 0;
    for (int p = 0; p < PANELS; p++) begin
      if (chan_slot[p] + int'(chan_started[p]) > top)
        top = chan_slot[p] + int'(chan_started[p]);
      if (smp_slot[p] + int'(smp_started[p]) > top)
        top = smp_slot[p] + int'(smp_started[p]);
    end
    if (top > abort_bound)
      abort_bound = top;
    u_check.mark_abort(abort_bound);
    $display("%0t reset with channel slots %0d %0d %0d %0d, sample slots %0d %0d %0d %0d, soft slot %0d symbol %0d; next slot %0d",
             $realtime, chan_slot[0], chan_slot[1], chan_slot[2], chan_slot[3],
             smp_slot[0], smp_slot[1], smp_slot[2], smp_slot[3], out_slot, out_symbol, abort_bound);
  endtask

  task automatic finish_abort(int following);
    core_cycles(GUARD_CYCLES);
    jump_slot = abort_bound;
    slot_limit = abort_bound + following;
    jump_count++;
    chan_hold = '0;
    smp_hold = '0;
  endtask

  task automatic wait_done();
    while (!out_done)
      @(posedge core_clk);
  endtask

  task automatic wait_output_symbol(int slot, int symbol);
    while (out_slot < slot || (out_slot == slot && out_symbol < symbol))
      @(posedge core_clk);
  endtask

  task automatic wait_sample_symbol(int panel, int slot, int symbol);
    while (smp_slot[panel] < slot || (smp_slot[panel] == slot && smp_symbol[panel] < symbol))
      @(posedge fh_clk);
  endtask

  task automatic wait_chan_beats(int slot, int beats);
    bit reached;
    reached = 0;
    while (!reached) begin
      @(posedge core_clk);
      reached = 1;
      for (int p = 0; p < PANELS; p++)
        if (chan_slot[p] < slot || (chan_slot[p] == slot && chan_beat[p] < beats))
          reached = 0;
    end
  endtask

  task automatic wait_sample_handshake(int panel);
    do
      @(posedge fh_clk);
    while (!(smp_tvalid[panel] && smp_tready[panel]));
  endtask

  function automatic real mean_interval(int slot);
    longint span;
    span = u_check.measure_end_cycle[slot] - u_check.measure_start_cycle[slot];
    return real'(span) / real'(symbols_checked(slot) - 64);
  endfunction

  // abort flags seen must match the aborted subcarrier-symbols counted in DROPS
  task automatic check_abort_count();
    logic [31:0] drops;
    read_abort_count(drops);
  endtask

  task automatic read_abort_count(output logic [31:0] drops);
    int seen;
    core_cycles(500);
    u_axil.read_value(ADDR_DROPS, drops);
    seen = u_check.flagged_total - flagged_before;
    if (seen > 255)
      seen = 255;
    if (int'(drops[31:24]) != seen)
      fail($sformatf("DROPS %08h counts %0d aborted subcarrier-symbols, %0d were sent with the abort flag",
                     drops, drops[31:24], seen));
    flagged_before = u_check.flagged_total;
  endtask

  // a reset alone in a slot's data phase must end that slot early
  task automatic check_truncated(int slot);
    if (u_check.slot_symbols[slot] >= symbols_of(slot % int'(params[5])))
      fail($sformatf("slot %0d ran to its end through the reset", slot));
  endtask

  // subcarrier-symbols in flight when an fh or cfg reset aborts the slot leave with the abort flag
  task automatic check_flagged(int slot);
    if (u_check.slot_flagged[slot] == 0)
      fail($sformatf("slot %0d was aborted in mid-traffic but no subcarrier-symbol carried the abort flag", slot));
  endtask

  task automatic clear_counters();
    logic [31:0] value;
    u_axil.read_value(ADDR_STATUS, value);
    u_axil.read_value(ADDR_DROPS, value);
    flagged_before = u_check.flagged_total;
  endtask

  task automatic start_detection();
    program_slot(0);
    enable_detection();
  endtask

  // runs

  // steady state only, since the slot repeats its 96 sample patterns
  task automatic run_workload();
    real mean;
    slot_limit = 1;
    symbol_limit = 160;
    start_detection();
    wait_done();
    mean = mean_interval(0);
    $display("FIGURE symbol_cycles %0d", int'($ceil(mean)));
    $display("FIGURE lanes %0d", lanes);
    $display("mean interval %.2f core cycles over %0d subcarrier-symbols", mean, symbols_checked(0) - 64);
    check_clean_status(0);
  endtask

  task automatic run_full8();
    longint first;
    longint span;
    real mean;
    slot_limit = 1;
    start_detection();
    wait_done();
    first = chan_first_cycle[0];
    for (int p = 1; p < PANELS; p++)
      if (chan_first_cycle[p] < first)
        first = chan_first_cycle[p];
    span = u_check.slot_last_cycle[0] - first + 1;
    mean = mean_interval(0);
    $display("FIGURE slot_cycles %0d", span);
    $display("slot of %0d subcarrier-symbols in %0d core cycles, mean interval %.2f", symbols_of(0), span, mean);
    if (span > 425000)
      fail($sformatf("slot takes %0d core cycles from the first channel beat to the last soft beat", span));
    if (mean * lanes > 288.0)
      fail($sformatf("mean interval %.2f core cycles exceeds 288 / %0d", mean, lanes));
    check_clean_status(1);
  endtask

  task automatic run_cfg_change();
    int writes;
    logic [5:0] address;
    logic [31:0] value;
    int index;
    int after;
    bit started;
    slot_limit = 2;
    symbol_limit = 144;
    start_detection();

    // set B lands during slot 0 and must act from slot 1
    wait_chan_beats(0, 1);
    program_slot(1);
    check_programmed(1);

    // rewrite set B back to back across the start of slot 1
    wait_sample_symbol(0, 1, 0);
    wait_sample_symbol(1, 1, 0);
    wait_sample_symbol(2, 1, 0);
    wait_sample_symbol(3, 1, 0);
    writes = 0;
    index = 0;
    started = 0;
    after = 0;
    while (after < 64) begin
      case (index % 4)
        0: address = ADDR_GROUPS;
        1: address = ADDR_NOISE_VAR;
        2: address = ADDR_DAMPING;
        default: address = ADDR_SCALE;
      endcase
      value = params[6 + index % 4];
      u_axil.write_check(address, value, RESP_OKAY);
      writes++;
      index++;
      if (random_next() % 2 == 1)
        cfg_cycles(1);
      if (!started) begin
        started = 1;
        for (int p = 0; p < PANELS; p++)
          if (chan_slot[p] < 1 || (chan_slot[p] == 1 && chan_beat[p] == 0))
            started = 0;
      end
      if (started)
        after++;
    end
    $display("%0d register writes around the start of slot 1", writes);

    // set A written after slot 1 started belongs to the slot after it
    program_slot(0);
    check_programmed(0);
    wait_done();
    check_clean_status(1);
  endtask

  // channel streams of a slot start 400 core cycles apart
  task automatic skew_channel_start(int slot);
    longint lead;
    while (!(chan_slot[0] == slot && chan_beat[0] > 0))
      @(posedge core_clk);
    lead = core_cycle;
    for (int p = 1; p < PANELS; p++) begin
      while (core_cycle < lead + 400 * p)
        @(posedge core_clk);
      chan_hold[p] = 1'b0;
    end
  endtask

  // a third slot, so that its slot number is taken while slot 1 is still leaving the core
  task automatic run_backpressure();
    slot_limit = 3;
    symbol_limit = 96;
    chan_gap_percent = 30;
    smp_gap_percent = 30;
    soft_ready_percent = 60;
    start_detection();
    fork
      wait_done();

      // each slot's set is written once the slot before it has started
      begin
        wait_chan_beats(0, 1);
        program_slot(1);
        chan_hold[3:1] = 3'b111;
        skew_channel_start(1);
        wait_chan_beats(1, 1);
        program_slot(0);
      end
      begin
        while (!out_done) begin
          core_cycles(random_range(500, 3000));
          soft_stall = 1'b1;
          core_cycles(random_range(1, 300));
          soft_stall = 1'b0;
        end
      end
    join
    check_clean_status(2);
  endtask

  task automatic run_soft_stall();
    int blocked;
    slot_limit = 1;
    symbol_limit = 160;
    chan_hold[3:1] = 3'b111;
    start_detection();
    skew_channel_start(0);

    // stall long enough to fill every word of the partial-sum store
    wait_output_symbol(0, 100);
    soft_stall = 1'b1;
    blocked = 0;
    repeat (6000) begin
      @(posedge core_clk);
      if (smp_tready == '0)
        blocked++;
    end
    soft_stall = 1'b0;
    if (blocked < 1000)
      fail($sformatf("the soft-symbol stall held every sample port for only %0d core cycles", blocked));
    wait_done();
    check_clean_status(0);
  endtask

  task automatic check_abort_seen();
    logic [31:0] status;
    u_axil.read_value(ADDR_STATUS, status);
    if (!status[1])
      fail($sformatf("STATUS %08h does not show the abort", status));
    u_axil.read_value(ADDR_STATUS, status);
    if (status[1])
      fail($sformatf("STATUS %08h still shows the abort after it was read", status));
  endtask

  task automatic run_reset_fh();
    slot_limit = 1;
    start_detection();

    // panel 3 falls behind, then the fh reset lands with the panels out of step
    wait_sample_symbol(0, 0, 60);
    clear_counters();
    smp_pause[3] = 1'b1;
    fh_cycles(400);
    pulse_fh_reset(20, 0.37);
    smp_pause[3] = 1'b0;
    finish_abort(1);
    check_abort_seen();

    // the reset lands in each fh cycle after a sample beat is written
    for (int k = 0; k < 6; k++) begin
      wait_sample_symbol(0, abort_bound, 10);
      wait_sample_handshake(0);
      fh_cycles(k);
      pulse_fh_reset(16, 0.2 + 0.1 * k);
      finish_abort(1);
    end

    // abort in the Gram phase while the sample sources are held by back-pressure
    wait_chan_beats(abort_bound, CHAN_BEATS_PER_GROUP * groups_of(0) - 1);
    core_cycles(100);
    if (smp_tvalid == '0)
      fail("sample sources are not held when the Gram-phase reset lands");
    pulse_fh_reset(16, 0.61);
    finish_abort(1);

    symbol_limit = RECOVERY_SYMBOLS;
    wait_done();
    check_truncated(0);
    check_flagged(0);
    check_abort_count();
  endtask

  // sources of every panel at the slot they were sent to, each with its first beat sent
  task automatic wait_sources_at(int slot);
    bit reached;
    reached = 0;
    while (!reached) begin
      @(posedge core_clk);
      reached = 1;
      for (int p = 0; p < PANELS; p++) begin
        if (chan_slot[p] != slot || !chan_started[p])
          reached = 0;
        if (smp_slot[p] != slot + smp_lead[p] || !smp_started[p])
          reached = 0;
      end
    end
  endtask

  // after an abort, the sample stream of one panel resumes a slot ahead of the channel and of
  // the other panels. That panel alone finds a newer sample slot start, and the node must abort
  // the slot before any of it is sent. The panel keeps the newer start, which the next slot matches.
  task automatic realign_alone(int panel, int previous);
    int slot;
    core_cycles(GUARD_CYCLES);
    clear_counters();
    slot = abort_bound;
    for (int p = 0; p < PANELS; p++)
      smp_lead[p] = (p == panel) ? 1 : 0;
    smp_keep = '0;
    if (previous >= 0)
      smp_keep[previous] = 1'b1;
    u_check.mark_abort(slot + 1);
    jump_slot = slot;
    slot_limit = slot + 2;
    jump_count++;
    chan_hold = '0;
    smp_hold = '0;
    wait_sources_at(slot);
    chan_hold = '1;
    smp_hold = '1;
    $display("%0t panel %0d alone at sample slot %0d, channel slot %0d", $realtime, panel, slot + 1, slot);

    core_cycles(1500);
    check_abort_seen();
    if (u_check.slot_symbols[slot] != 0)
      fail($sformatf("slot %0d sent %0d subcarrier-symbols although panel %0d found a newer sample slot start",
                     slot, u_check.slot_symbols[slot], panel));
    abort_bound = slot + 1;
  endtask

  // each panel alone realigns once, in a random order; then an fh reset lands as the samples of a
  // slot queue up behind the end of the previous one, while the deframer and the estimator go on
  // in order and take no action of their own
  task automatic run_reset_slot_end();
    int order [PANELS];
    int swap;
    int pick;
    int base;
    chan_hold = '1;
    smp_hold = '1;
    start_detection();
    core_cycles(100);
    pulse_fh_reset(16, 0.4);

    for (int p = 0; p < PANELS; p++)
      order[p] = p;
    for (int p = 0; p < PANELS - 1; p++) begin
      pick = random_range(p, PANELS - 1);
      swap = order[p];
      order[p] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < PANELS; i++)
      realign_alone(order[i], (i == 0) ? -1 : order[i-1]);

    // the last panel keeps its slot start, which this slot matches
    base = abort_bound;
    for (int p = 0; p < PANELS; p++)
      smp_lead[p] = 0;
    smp_keep = '0;
    smp_keep[order[PANELS-1]] = 1'b1;
    finish_abort(3);
    wait_sources_at(base);
    smp_keep = '0;
    symbol_limit = RECOVERY_SYMBOLS;

    wait_sample_symbol(0, base + 1, 0);
    wait_sample_handshake(0);
    if (!slot_start_waiting())
      fail("the first channel beat of the slot is not waiting when its samples arrive");
    // the reset ends the slot, so its last subcarrier-symbols in flight may be lost
    $display("%0t slot %0d has sent %0d subcarrier-symbols", $realtime, base, u_check.slot_symbols[base]);
    if (u_check.slot_symbols[base] < symbols_of(0) / 2)
      fail($sformatf("slot %0d after the realignments sent only %0d of %0d subcarrier-symbols", base,
                     u_check.slot_symbols[base], symbols_of(0)));
    pulse_fh_reset(16, 0.4);
    chan_hold = '0;
    smp_hold = '0;
    wait_done();
    check_abort_seen();
  endtask

  task automatic run_reset_core();
    int paused_slot;
    longint taken_read [PANELS];
    int load_beats;
    int loaded [PANELS];
    int dropped;
    logic [31:0] drops;
    slot_limit = 1;
    start_detection();

    // mid-traffic, with soft symbols leaving
    wait_output_symbol(0, 50);
    pulse_core_reset(12, 0.41);
    finish_abort(1);

    // during the channel load of the next slot
    wait_chan_beats(abort_bound, 60);
    pulse_core_reset(10, 0.63);
    check_abort_count();
    taken_read = chan_taken;
    finish_abort(1);

    // at the end of the next channel load, with the last beats held back until the reset is over,
    // so that every one of them is dropped and counted
    paused_slot = abort_bound;
    load_beats = CHAN_BEATS_PER_GROUP * groups_of(paused_slot % int'(params[5]));
    wait_chan_beats(paused_slot, load_beats - 10);
    chan_pause = '1;
    while (chan_tvalid != '0)
      @(posedge core_clk);
    for (int p = 0; p < PANELS; p++)
      loaded[p] = (chan_slot[p] == paused_slot) ? chan_beat[p] : load_beats;
    pulse_core_reset(8, 0.3);
    core_cycles(8);
    chan_pause = '0;

    // a panel takes no channel beat before it has a sample slot start
    slot_limit = abort_bound + 1;
    smp_hold = '0;
    wait_chan_beats(paused_slot + 1, 0);
    core_cycles(2);

    // Every beat taken since the last read of DROPS is dropped, except the paused slot's beats loaded
    // before the reset. That includes the beat on offer at the earlier reset, which waits for the next
    // sample slot start and is taken only after that read.
    dropped = 0;
    for (int p = 0; p < PANELS; p++)
      dropped += int'(chan_taken[p] - taken_read[p]) - loaded[p];
    read_abort_count(drops);
    if (int'(drops[7:0]) != dropped)
      fail($sformatf("DROPS %08h counts %0d dropped channel beats, %0d were taken since the last read and not loaded",
                     drops, drops[7:0], dropped));
    finish_abort(1);

    // samples slower than the MF reads them, so that the buffer runs empty between beats
    smp_gap_percent = 65;
    symbol_limit = RECOVERY_SYMBOLS;
    wait_done();
    check_truncated(0);
    check_abort_count();
    check_programmed(0);
    u_axil.read_check(ADDR_CTRL, 32'h1, 32'hffff_ffff, RESP_OKAY);
  endtask

  task automatic run_reset_cfg();
    logic [31:0] id;
    logic [1:0] read_response;
    logic [1:0] write_response;
    realtime accepted;
    slot_limit = 1;
    start_detection();

    // reset mid-traffic with a read and a write offered from inside the reset
    wait_output_symbol(0, 50);
    fork
      pulse_cfg_reset(10, 0.35);
      begin
        wait (cfg_rst_n == 1'b0);
        cfg_cycles(3);
        fork
          u_axil.read(ADDR_ID, id, read_response, accepted);
          u_axil.write(ADDR_NOISE_VAR, params[1], 4'hf, 0, 0, write_response, accepted);
        join
      end
    join
    if (read_response != RESP_OKAY || id != {16'h4550, 8'h01, 8'(LANES)})
      fail($sformatf("ID read through the reset gave %08h, response %0d", id, read_response));
    if (write_response != RESP_OKAY)
      fail($sformatf("NOISE_VAR write through the reset answered %0d", write_response));
    u_axil.read_check(ADDR_CTRL, 32'h0, 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_GROUPS, 32'h8, 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_NOISE_VAR, params[1], 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_DAMPING, 32'd64, 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_SCALE, 32'h0b0c, 32'hffff_ffff, RESP_OKAY);

    // recovery
    program_slot(0);
    finish_abort(1);
    symbol_limit = RECOVERY_SYMBOLS;
    enable_detection();
    wait_done();
    check_truncated(0);
    check_flagged(0);
  endtask

  function automatic bit slot_start_waiting();
    for (int p = 0; p < PANELS; p++)
      if (chan_tvalid[p] && chan_beat[p] == 0)
        return 1;
    return 0;
  endfunction

  function automatic bit resets_core(string kind);
    return kind == "core" || kind == "all";
  endfunction

  // Two resets at their minimum lengths while the first channel beat of a slot waits. The first lands in
  // the data phase of a slot, with the next slot's first beat waiting on three panels and held back on the
  // fourth. The second lands once the three have loaded some or all of that slot, which the fourth has not
  // started. The samples skip ahead after each reset, and the channels go on in order.
  task automatic reset_waiting_pair(int slot, string first, string second, output int next);
    int held;
    logic [PANELS-1:0] others;
    bit waiting;
    held = random_range(0, PANELS - 1);
    others = ~(PANELS'(1) << held);

    wait_chan_beats(slot, 1);
    chan_hold[held] = 1'b1;
    wait_detected(slot, 48);
    waiting = 0;
    while (!waiting) begin
      @(posedge core_clk);
      waiting = 1;
      for (int p = 0; p < PANELS; p++)
        if (others[p] && !(chan_slot[p] == slot + 1 && chan_beat[p] == 0 && chan_tvalid[p]))
          waiting = 0;
      if (out_slot != slot) begin
        fail($sformatf("slot %0d ended before the first beats of slot %0d were on offer", slot, slot + 1));
        finish();
      end
    end
    core_cycles(random_range(0, 300));
    u_check.mark_abort_slot(slot);
    reset_at_minimum(first, 1);
    chan_keep = '1;
    jump_after_guard(slot + 1);

    wait_panel_beats(slot + 1, random_range(1, CHAN_BEATS_PER_GROUP), others);
    core_cycles(random_range(0, 200));
    u_check.mark_abort_slot(slot + 1);
    reset_at_minimum(second, 1);
    jump_after_guard(slot + 2);
    if (random_range(0, 1) == 1)
      wait_panel_beats(slot + 2, 1, others);
    chan_hold[held] = 1'b0;
    next = slot + 2;

    // after a core reset the held panel may take its late slot against the next one on the others
    if (resets_core(first) || resets_core(second))
      slot_after_late(held, slot + 1, next);
    chan_keep = '0;
    $display("%0t panel %0d held back slot %0d through %s and %s resets; slot %0d is next", $realtime, held,
             slot + 1, first, second, next);
  endtask

  task automatic run_reset_min();
    int order [8];
    int swap;
    int pick;
    string kinds [4];
    string first [4];
    string second [4];
    string name;
    int slot;
    kinds = '{"core", "cfg", "fh", "all"};
    slot_limit = 1;
    chan_gap_percent = 20;
    smp_gap_percent = 20;
    soft_ready_percent = 85;
    start_detection();

    // core, cfg, fh, all together, then the core reset in each core cycle after a sample beat
    for (int i = 0; i < 8; i++)
      order[i] = i;
    for (int i = 0; i < 4; i++) begin
      pick = random_range(i, 3);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end

    for (int i = 0; i < 8; i++) begin
      if (order[i] < 4) begin
        core_cycles(random_range(0, 4000));
      end else begin
        wait_sample_symbol(0, abort_bound, 10);
        wait_sample_handshake(0);
        core_cycles(order[i] - 4);
      end
      $display("%0t reset event %0d", $realtime, order[i]);
      case (order[i])
        0: pulse_core_reset(8, 0.1 * real'(random_range(1, 9)));
        1: pulse_cfg_reset(8, 0.1 * real'(random_range(1, 9)));
        2: pulse_fh_reset(16, 0.1 * real'(random_range(1, 9)));
        3: pulse_all_resets();
        default: pulse_core_reset(8, 0.5);
      endcase
      if (order[i] == 1 || order[i] == 3) begin
        program_slot(0);
        finish_abort(1);
        enable_detection();
      end else begin
        finish_abort(1);
      end
    end

    // each kind of reset once in each place of a waiting first channel beat
    first = kinds;
    second = kinds;
    for (int i = 0; i < 3; i++) begin
      pick = random_range(i, 3);
      name = first[i];
      first[i] = first[pick];
      first[pick] = name;
      pick = random_range(i, 3);
      name = second[i];
      second[i] = second[pick];
      second[pick] = name;
    end
    slot = abort_bound;

    // room for four pairs that each end RECOVERY_SLOTS past their held slot
    slot_limit = slot + 4 * (RECOVERY_SLOTS + 1) + 1;
    for (int i = 0; i < 4; i++)
      reset_waiting_pair(slot, first[i], second[i], slot);

    // the last slot reached runs whole, and the slot after it is detected
    slot_limit = slot + 2;
    symbol_limit = RECOVERY_SYMBOLS;
    wait_done();
    check_slot_complete(slot);
  endtask

  // The caller holds back a source until this slot runs, so the run ends here if it never does. The
  // limit leaves room for one older slot of samples, left unread by an aborted slot, to be discarded at
  // the fronthaul rate first.
  task automatic wait_detected(int slot, int symbols);
    longint start;
    start = core_cycle;
    while ((out_slot < slot || (out_slot == slot && out_symbol < symbols)) && core_cycle - start < 80000)
      @(posedge core_clk);
    if (out_slot != slot || out_symbol < symbols) begin
      fail($sformatf("slot %0d has not sent %0d subcarrier-symbols in 80000 core cycles (soft slot %0d symbol %0d)",
                     slot, symbols, out_slot, out_symbol));
      finish();
    end
  endtask

  // each panel has taken at least this many beats of the slot's channel load, or has gone past it
  task automatic wait_panel_beats(int slot, int beats, logic [PANELS-1:0] panels);
    bit reached;
    reached = 0;
    while (!reached) begin
      @(posedge core_clk);
      reached = 1;
      for (int p = 0; p < PANELS; p++)
        if (panels[p] && (chan_slot[p] < slot || (chan_slot[p] == slot && chan_beat[p] < beats)))
          reached = 0;
    end
  endtask

  // the sources move on to the slot after the guard time, channels and samples as chan_keep and smp_keep say
  task automatic jump_after_guard(int slot);
    core_cycles(GUARD_CYCLES);
    jump_slot = slot;
    jump_count++;
  endtask

  task automatic reset_at_minimum(string kind, bit reprogram);
    real phase;
    phase = 0.1 * real'(random_range(1, 9));
    $display("%0t %s reset at its minimum length, channel slots %0d %0d %0d %0d beats %0d %0d %0d %0d", $realtime,
             kind, chan_slot[0], chan_slot[1], chan_slot[2], chan_slot[3], chan_beat[0], chan_beat[1], chan_beat[2],
             chan_beat[3]);
    case (kind)
      "core": pulse_core_reset(8, phase, 0);
      "cfg": pulse_cfg_reset(8, phase, 0);
      "fh": pulse_fh_reset(16, phase, 0);
      default: pulse_all_resets(0);
    endcase
    if (reprogram && (kind == "cfg" || kind == "all")) begin
      program_slot(0);
      enable_detection();
    end
  endtask

  task automatic check_slot_complete(int slot);
    if (u_check.slot_symbols[slot] != symbols_of(slot % int'(params[5])) || u_check.slot_flagged[slot] != 0)
      fail($sformatf("slot %0d sent %0d of %0d subcarrier-symbols, %0d with the abort flag", slot,
                     u_check.slot_symbols[slot], symbols_of(slot % int'(params[5])), u_check.slot_flagged[slot]));
  endtask

  task automatic check_status(int completed, bit abort);
    logic [31:0] status;
    core_cycles(200);
    u_axil.read_value(ADDR_STATUS, status);
    if (status[15:8] != 8'(completed) || status[1] != abort || !status[0])
      fail($sformatf("STATUS %08h, expected %0d completed slots, abort seen %0d and a slot running", status,
                     completed, abort));
  endtask

  task automatic show_in_flight(int slot);
    $display("%0t slot %0d has sent %0d of %0d subcarrier-symbols", $realtime, slot, u_check.slot_symbols[slot],
             symbols_of(slot % int'(params[5])));
  endtask

  // A panel's Gram phase follows its channel load and takes at least 288 core cycles a group, more while its
  // queue is short of room. The wait ends at a random cycle from 8 cycles after the last panel's load ends to
  // 40 cycles before the first panel's Gram phase can end, which leaves time for a reset to act.
  task automatic wait_gram_phase(int slot);
    longint first;
    longint last;
    longint latest;
    longint target;
    wait_chan_beats(slot + 1, 0);
    first = chan_group_end[0];
    last = chan_group_end[0];
    for (int p = 1; p < PANELS; p++) begin
      if (chan_group_end[p] < first)
        first = chan_group_end[p];
      if (chan_group_end[p] > last)
        last = chan_group_end[p];
    end

    latest = first + GRAM_CYCLES_PER_GROUP * groups_of(slot % int'(params[5])) - 40;
    if (latest < last + 8) begin
      fail($sformatf("the channel loads of slot %0d ended %0d core cycles apart, with no common Gram phase", slot,
                     last - first));
      return;
    end
    target = last + longint'(random_range(8, int'(latest - last)));
    while (core_cycle < target)
      @(posedge core_clk);
  endtask

  // An abort ends the slot of the latest slot start and nothing older. The first three aborts land as soon
  // as every panel has taken the first channel beat of a slot, and the fourth in the Gram phase of a slot,
  // while the last subcarrier-symbols of the slot before it may still be in the panels, the combiner and
  // the EP core, and that slot must leave whole. Before the fourth, an fh reset follows the reads of a slot
  // and aborts nothing.
  task automatic run_abort_keep();
    logic [31:0] status;
    slot_limit = 9;
    symbol_limit = RECOVERY_SYMBOLS;

    // panel 1 lost its samples of slot 1 upstream, so it finds a newer sample slot start
    smp_skip[1] = 1;
    u_check.mark_abort_slot(1);
    start_detection();
    wait_chan_beats(1, 1);
    show_in_flight(0);
    wait_output_symbol(2, 1);
    check_slot_complete(0);
    check_status(1, 1);

    // fh reset
    wait_chan_beats(3, 1);
    show_in_flight(2);
    u_check.mark_abort_slot(3);
    reset_at_minimum("fh", 0);
    jump_after_guard(4);
    wait_output_symbol(4, 1);
    check_slot_complete(2);
    check_status(2, 1);
    check_abort_count();

    // cfg reset
    wait_chan_beats(5, 1);
    show_in_flight(4);
    u_check.mark_abort_slot(5);
    reset_at_minimum("cfg", 0);
    program_slot(0);
    jump_after_guard(6);
    enable_detection();
    wait_output_symbol(6, 1);
    check_slot_complete(4);

    // An fh reset after every panel has read the whole of slot 6, with detection disabled so that no slot
    // follows. It aborts nothing, so slot 6 must still leave whole. Once the samples of slot 6 are sent,
    // a full sample buffer of four subcarrier-symbols is read well within 500 core cycles, and the soft
    // port is stalled over the reset so that the last partial sums of the slot are still in the panels.
    smp_hold = '1;
    u_axil.write_check(ADDR_CTRL, 32'h0, RESP_OKAY);
    for (int p = 0; p < PANELS; p++)
      wait_sample_symbol(p, 7, 0);
    core_cycles(500);
    soft_stall = 1'b1;
    show_in_flight(6);
    reset_at_minimum("fh", 0);
    core_cycles(100);
    u_axil.read_value(ADDR_STATUS, status);
    if (status[1] || !status[0])
      fail($sformatf("STATUS %08h after an fh reset past the reads of slot 6, expected a slot running and no abort",
                     status));
    soft_stall = 1'b0;

    // fh reset in the Gram phase of slot 7, with slot 6 still in flight
    enable_detection();
    smp_hold = '0;
    wait_gram_phase(7);
    show_in_flight(6);
    u_check.mark_abort_slot(7);
    reset_at_minimum("fh", 0);
    jump_after_guard(8);
    wait_output_symbol(8, 1);
    check_slot_complete(6);
    check_abort_seen();
    check_abort_count();
    wait_done();
  endtask

  // Both streams in order on every panel, with the samples at the fronthaul rate. Six aborts in the
  // channel loads of slots 0 to 5 come faster than the samples of a slot, so that by a modulo 8
  // judgement alone the sample stream would end five slots behind and be taken as newer. Then, after
  // an fh reset, the channel goes on with slot 12 while the samples go on with slot 7.
  task automatic run_sample_lag();
    string kinds [6];
    int lengths [6];
    real phase;
    kinds = '{"fh", "core", "cfg", "cfg", "core", "cfg"};
    lengths = '{18, 8, 10, 8, 11, 11};
    slot_limit = 13;
    symbol_limit = RECOVERY_SYMBOLS;
    chan_skip_count = 5;
    for (int p = 0; p < PANELS; p++)
      chan_skip[p] = 7;
    for (int slot = 7; slot < 12; slot++)
      u_check.mark_absent(slot);
    start_detection();

    // a slot aborted in its channel load has no subcarrier-symbol, so a subcarrier-symbol with its slot
    // number belongs to a later slot
    for (int slot = 0; slot < 6; slot++) begin
      wait_chan_beats(slot, random_range(1, 100));
      u_check.mark_absent(slot);
      phase = 0.1 * real'(random_range(1, 9));
      $display("%0t %s reset of %0d cycles in the channel load of slot %0d, sample slots %0d %0d %0d %0d",
               $realtime, kinds[slot], lengths[slot], slot, smp_slot[0], smp_slot[1], smp_slot[2], smp_slot[3]);
      case (kinds[slot])
        "fh": pulse_fh_reset(lengths[slot], phase, 0);
        "core": pulse_core_reset(lengths[slot], phase, 0);
        default: begin
          pulse_cfg_reset(lengths[slot], phase, 0);
          program_slot(0);
          enable_detection();
        end
      endcase
    end

    // slot 6 must be detected with its own samples
    wait_output_symbol(6, 48);

    u_check.mark_abort_slot(6);
    reset_at_minimum("fh", 0);
    chan_keep = '1;
    jump_after_guard(7);
    wait_done();
  endtask

  // One panel's channel source holds back the first beat of a slot that the other panels load, the slot is
  // aborted, and the source then sends it late. The panel must skip it and take the next slot with the
  // others. Each case is closed by an fh reset once the slot after it has shown enough subcarrier-symbols.
  task automatic release_held(int held, int slot);
    logic [PANELS-1:0] others;
    others = ~(PANELS'(1) << held);
    wait_panel_beats(slot, 1, others);
    $display("%0t the other panels have taken slot %0d, panel %0d sends its held slot", $realtime, slot, held);
    chan_hold[held] = 1'b0;
  endtask

  task automatic show_case(int slot);
    wait_chan_beats(slot, 1);
    chan_hold = '1;
    wait_detected(slot, 48);
  endtask

  task automatic close_case(int slot, int next_held);
    u_check.mark_abort_slot(slot);
    reset_at_minimum("fh", 0);
    core_cycles(300);
    clear_counters();
    jump_after_guard(slot + 1);
    chan_hold = PANELS'(1) << next_held;
  endtask

  task automatic wait_abort_seen(int limit);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    status = '0;
    while (!status[1] && core_cycle - start < limit)
      u_axil.read_value(ADDR_STATUS, status);
    if (!status[1])
      fail($sformatf("no abort within %0d core cycles", limit));
  endtask

  // After a core reset no panel has a floor, so the late panel may take its held slot against a later one on
  // the others, and slots are aborted until the four take the same one. A slot start taken at a port as an
  // abort lands is lost with that slot, so the first slot detected is read from the soft port, not assumed.
  // STATUS does not tell, since an fh reset that overlaps a core reset may set bit 1.
  task automatic slot_after_late(int held, int slot, output int next);
    longint start;
    u_check.expect_recovery(slot + 1, slot + 1 + RECOVERY_SLOTS);
    wait_panel_beats(slot, 1, PANELS'(1) << held);
    start = core_cycle;

    // older samples left by an aborted slot are discarded at the fronthaul rate, so the samples skip ahead
    while (out_slot <= slot && core_cycle - start < 10000)
      @(posedge core_clk);
    if (out_slot <= slot)
      jump_after_guard(slot + 2);

    // first slot detected, within the bound
    while (u_check.recovered < 0 && core_cycle - start < 80000)
      @(posedge core_clk);
    if (u_check.recovered < 0) begin
      fail($sformatf("no slot detected in 80000 core cycles after panel %0d sent its held slot %0d (soft slot %0d)",
                     held, slot, out_slot));
      finish();
    end
    next = u_check.recovered;
    if (next > slot + RECOVERY_SLOTS)
      fail($sformatf("slot %0d is the first detected after panel %0d sent its held slot %0d", next, held, slot));
    $display("%0t panel %0d took its held slot %0d; slot %0d is the first detected", $realtime, held, slot, next);
  endtask

  task automatic run_slot_agree();
    logic [31:0] drops;
    int last;
    slot_limit = 10;
    symbol_limit = RECOVERY_SYMBOLS;

    // an fh reset in the channel load of slot 0, so that every panel has taken a slot before
    start_detection();
    wait_chan_beats(0, random_range(1, 100));
    chan_hold[1] = 1'b1;
    u_check.mark_abort_slot(0);
    reset_at_minimum("fh", 0);
    chan_keep = '1;
    jump_after_guard(1);
    chan_keep = '0;

    // A cfg reset of 14 cycles once panels 0, 2 and 3 have loaded slot 1, with every stream in order.
    // Panel 1 discards the whole of slot 1, which counts as 128 dropped channel beats.
    wait_panel_beats(1, CHAN_BEATS_PER_GROUP, 4'b1101);
    core_cycles(random_range(0, 200));
    u_check.mark_abort_slot(1);
    pulse_cfg_reset(14, 0.1 * real'(random_range(1, 9)), 0);
    program_slot(0);
    enable_detection();
    release_held(1, 2);
    show_case(2);
    u_axil.read_value(ADDR_DROPS, drops);
    if (drops[7:0] != 8'd128)
      fail($sformatf("DROPS %08h counts %0d dropped channel beats, panel 1 dropped its slot 1 of 128", drops,
                     drops[7:0]));
    close_case(2, 3);

    // an fh reset while panel 3 has not started slot 3
    wait_panel_beats(3, random_range(1, CHAN_BEATS_PER_GROUP), 4'b0111);
    u_check.mark_abort_slot(3);
    reset_at_minimum("fh", 0);
    chan_keep = '1;
    jump_after_guard(4);
    release_held(3, 4);
    chan_keep = '0;
    show_case(4);

    // panel 2 lost its samples of slot 5 upstream, and its newer sample slot start aborts slot 5
    // while panel 0 has not started it
    smp_skip[2] = 5;
    u_check.mark_abort_slot(5);
    close_case(4, 0);
    wait_abort_seen(20000);
    chan_keep = '1;
    jump_after_guard(6);
    release_held(0, 6);
    chan_keep = '0;
    smp_skip[2] = -1;
    show_case(6);
    close_case(6, 2);

    // A core reset while panel 2 has not started slot 7. The reset clears what the panels took before,
    // so panel 2 may take the held slot 7 against slot 8 on the others, and slot 8 may be aborted too.
    wait_panel_beats(7, random_range(1, CHAN_BEATS_PER_GROUP), 4'b1011);
    u_check.mark_abort_slot(7);
    u_check.mark_abort_slot(8);
    reset_at_minimum("core", 0);
    chan_keep = '1;
    jump_after_guard(8);
    wait_panel_beats(8, 1, 4'b1011);
    chan_hold[2] = 1'b0;
    slot_after_late(2, 7, last);
    slot_limit = last + 1;
    chan_keep = '0;
    wait_done();
  endtask

  // DROPS holds the exact sum of the beats that the four panels drop, up to 255
  task automatic run_drop_count();
    int chan_ahead [PANELS];
    int smp_ahead [PANELS];
    int loaded [PANELS];
    int dropped;
    logic [31:0] drops;
    chan_ahead = '{49, 27, 19, 17};
    smp_ahead = '{23, 18, 11, 6};
    slot_limit = 3;
    symbol_limit = RECOVERY_SYMBOLS;

    // the end of an earlier slot ahead of slot 0 on every stream
    for (int p = 0; p < PANELS; p++) begin
      chan_tail[p] = chan_ahead[p];
      smp_tail[p] = smp_ahead[p];
    end
    jump_slot = 0;
    jump_count++;
    core_cycles(8);
    start_detection();
    wait_chan_beats(0, 1);
    chan_hold = '1;
    wait_output_symbol(0, 1);
    u_axil.read_value(ADDR_DROPS, drops);
    if (drops != {8'd0, 8'd0, 8'd58, 8'd112})
      fail($sformatf("DROPS %08h after 112 channel and 58 sample beats ahead of slot 0", drops));
    u_axil.read_value(ADDR_DROPS, drops);
    if (drops != 32'h0)
      fail($sformatf("DROPS %08h on the read after a read", drops));

    // an fh reset in slot 0, then 400 channel and 400 sample beats of an earlier slot ahead of slot 1
    u_check.mark_abort_slot(0);
    reset_at_minimum("fh", 0);
    for (int p = 0; p < PANELS; p++) begin
      chan_tail[p] = 100;
      smp_tail[p] = 100;
    end
    jump_after_guard(1);
    chan_hold = '0;
    wait_chan_beats(1, 70);
    chan_pause = '1;
    while (chan_tvalid != '0)
      @(posedge core_clk);
    for (int p = 0; p < PANELS; p++) begin
      chan_tail[p] = 0;
      smp_tail[p] = 0;
      loaded[p] = chan_beat[p];
    end
    read_abort_count(drops);
    if (drops[15:0] != 16'hffff)
      fail($sformatf("DROPS %08h after 400 channel and 400 sample beats ahead of slot 1", drops));
    read_abort_count(drops);
    if (drops[15:0] != 16'h0)
      fail($sformatf("DROPS %08h on the read after a read", drops));

    // An fh reset in the channel load of slot 1, with the channel paused. The beats that the panels
    // took are in the channel store and not dropped, and the rest of the slot is dropped at the next
    // slot start.
    u_check.mark_abort_slot(1);
    reset_at_minimum("fh", 0);
    chan_keep = '1;
    jump_after_guard(2);
    chan_pause = '0;
    wait_output_symbol(2, 1);
    chan_keep = '0;
    dropped = 0;
    for (int p = 0; p < PANELS; p++)
      dropped += CHAN_BEATS_PER_GROUP - loaded[p];
    read_abort_count(drops);
    if (int'(drops[7:0]) != dropped)
      fail($sformatf("DROPS %08h counts %0d dropped channel beats, %0d of slot 1 were not loaded", drops,
                     drops[7:0], dropped));
    wait_done();
  endtask

  // sample beats that a panel's source has sent since slot 0, at one group a slot
  function automatic longint sample_position(int panel);
    return longint'(smp_slot[panel]) * SLOT_BEATS +
           longint'(smp_symbol[panel] * SAMPLE_BEATS_PER_SYMBOL + smp_beat[panel]);
  endfunction

  // The core reset is held while the samples move on by least to most slots, and ends at least 400 sample beats
  // away from a slot start, so that the last sample slot started in the reset is known. Every channel slot up
  // to that one has lost its samples.
  task automatic core_reset_for_samples(int least, int most, output int last_lost);
    longint target;
    longint offset;
    longint fall;
    longint first_position;
    real phase;
    first_position = sample_position(0);
    target = first_position + longint'(random_range(least * SLOT_BEATS, most * SLOT_BEATS));
    offset = target % SLOT_BEATS;
    if (offset < LAG_MARGIN_BEATS)
      target += LAG_MARGIN_BEATS - offset;
    if (offset > SLOT_BEATS - LAG_MARGIN_BEATS)
      target -= offset - (SLOT_BEATS - LAG_MARGIN_BEATS);

    phase = 0.1 * real'(random_range(1, 9));
    @(posedge core_clk);
    #(phase * core_period_ns);
    core_rst_n = 1'b0;
    fall = core_cycle;
    while (sample_position(0) < target)
      @(posedge core_clk);
    @(posedge core_clk);
    #(0.5 * core_period_ns);
    core_rst_n = 1'b1;

    last_lost = smp_slot[0];
    for (int p = 0; p < PANELS; p++) begin
      offset = sample_position(p) - longint'(last_lost) * SLOT_BEATS;
      if (offset < LAG_MARGIN_BEATS / 2 || offset > SLOT_BEATS - LAG_MARGIN_BEATS / 2)
        fail($sformatf("the sample source of panel %0d is %0d beats into slot %0d at the end of the reset", p,
                       offset, last_lost));
    end
    $display("%0t core reset of %0d cycles, %.2f slots of samples; sample slot %0d is the last started in it",
             $realtime, core_cycle - fall, real'(sample_position(0) - first_position) / real'(SLOT_BEATS), last_lost);
  endtask

  // A core reset in the data phase of slot 1, held while the samples move on by least to most slots and every
  // channel source keeps the first beat of slot 2 on offer. The channels then go on in order from slot 2. No
  // channel slot whose samples went by in the reset may be detected, and the first slot whose channel and
  // samples both come after the reset must be, and so must the one after it.
  task automatic run_core_lag(int least, int most);
    int last_lost;
    slot_limit = most + 6;
    symbol_limit = RECOVERY_SYMBOLS;
    start_detection();

    wait_output_symbol(1, random_range(48, 200));
    for (int p = 0; p < PANELS; p++)
      if (!(chan_tvalid[p] && !chan_tready[p] && chan_slot[p] == 2 && chan_beat[p] == 0))
        fail($sformatf("panel %0d has no first beat of slot 2 waiting in the data phase of slot 1", p));

    u_check.mark_abort_slot(1);
    core_reset_for_samples(least, most, last_lost);

    // nothing more of slot 1 can come out, so its slot number now belongs to slot 9
    u_check.mark_absent(1);
    for (int slot = 2; slot <= last_lost; slot++)
      u_check.mark_lost(slot);
    $display("%0t channel slots 2 to %0d lost, slot %0d is the first whole slot", $realtime, last_lost,
             last_lost + 1);
    slot_limit = last_lost + 3;
    wait_done();
    check_slot_complete(last_lost + 1);
  endtask

  // A core reset after power-up and before the first slot, held while the samples move on by 4 to 7 slots.
  // Without enabled, the registers are written with CTRL.enable clear, every channel source offers the first
  // beat of slot 0 and holds it, and the enable is set after the reset. With enabled, detection is enabled
  // from the start and the channel sources begin only after the reset. The channel slots whose samples went
  // by in the reset are lost, and the two slots after them must be detected.
  task automatic run_core_lag_start(bit enabled);
    int last_lost;
    bit filled;
    slot_limit = 13;
    symbol_limit = RECOVERY_SYMBOLS;
    chan_hold = enabled ? '1 : '0;
    program_slot(0);
    if (enabled)
      enable_detection();

    // sample buffers full of the first beats of slot 0
    filled = 0;
    while (!filled) begin
      @(posedge fh_clk);
      filled = 1;
      for (int p = 0; p < PANELS; p++)
        if (!(smp_tvalid[p] && !smp_tready[p] && smp_slot[p] == 0 && smp_started[p]))
          filled = 0;
    end
    core_cycles(random_range(3500, 4500));
    for (int p = 0; p < PANELS; p++) begin
      if (!enabled && !(chan_tvalid[p] && chan_slot[p] == 0 && chan_beat[p] == 0))
        fail($sformatf("panel %0d has taken a channel beat or has no first beat of slot 0 on offer, detection disabled",
                       p));
      if (enabled && chan_started[p])
        fail($sformatf("the channel source of panel %0d started before the reset", p));
    end

    core_reset_for_samples(4, 7, last_lost);
    core_cycles(8);
    if (enabled)
      chan_hold = '0;
    else
      enable_detection();

    for (int slot = 0; slot <= last_lost; slot++)
      u_check.mark_lost(slot);
    $display("%0t channel slots 0 to %0d lost, slot %0d is the first whole slot", $realtime, last_lost,
             last_lost + 1);
    slot_limit = last_lost + 3;
    wait_done();
    check_slot_complete(last_lost + 1);
  endtask

  // The streams start one slot apart at power-up, so the first judgement reads the window. Samples a slot newer
  // end the first channel slot at its start, and the next channel slot is detected. Samples a slot older are
  // discarded to their next slot start, and the first channel slot is detected with no abort.
  task automatic run_start_window(bit newer);
    logic [31:0] status;
    logic [31:0] drops;
    chan_skip_count = 1;
    for (int p = 0; p < PANELS; p++) begin
      if (newer)
        smp_skip[p] = 0;
      else
        chan_skip[p] = 0;
    end
    power_up();

    slot_limit = 2;
    symbol_limit = RECOVERY_SYMBOLS;
    u_check.mark_absent(0);
    start_detection();
    wait_output_symbol(1, 1);

    // channel beats left by the aborted slot, or the discarded sample slot, saturate their counts
    u_axil.read_value(ADDR_STATUS, status);
    u_axil.read_value(ADDR_DROPS, drops);
    if (status[1] != newer)
      fail($sformatf("STATUS %08h after samples a slot %s than the channel at power-up", status,
                     newer ? "newer" : "older"));
    if (newer && drops != {8'd0, 8'd0, 8'd0, 8'd255})
      fail($sformatf("DROPS %08h after channel slot 0 was aborted at its start", drops));
    if (!newer && drops != {8'd0, 8'd0, 8'd255, 8'd0})
      fail($sformatf("DROPS %08h after sample slot 0 was discarded", drops));
    wait_done();
  endtask

  // a slot loaded by every panel but the late one, aborted by one reset
  task automatic abort_loaded(int slot, int late, string kind, int length);
    real phase;
    u_check.mark_lost(slot);
    phase = 0.1 * real'(random_range(1, 9));
    $display("%0t %s reset of %0d cycles with slot %0d loaded in every panel but %0d", $realtime, kind, length, slot,
             late);
    case (kind)
      "core": pulse_core_reset(length, phase, 0);
      "cfg": begin
        pulse_cfg_reset(length, phase, 0);
        program_slot(0);
        enable_detection();
      end
      default: pulse_fh_reset(length, phase, 0);
    endcase
    jump_after_guard(slot + 1);
  endtask

  // Once the late source is released, slots from the others' next one on may be lost until one is detected,
  // which must come within RECOVERY_SLOTS slots. From it on every slot is detected, and it runs whole.
  task automatic recover_late(int late, int released);
    logic [PANELS-1:0] others;
    longint given_up;
    others = ~(PANELS'(1) << late);
    u_check.expect_recovery(released, released + RECOVERY_SLOTS);
    slot_limit = released + RECOVERY_SLOTS + 2;

    // the held slot comes before or after the others take their next one
    if (random_range(0, 1) == 1)
      wait_panel_beats(released, 1, others);
    chan_hold[late] = 1'b0;
    $display("%0t panel %0d sends its held slots, the others are at slot %0d", $realtime, late, released);

    given_up = -1;
    while (u_check.recovered < 0) begin
      @(posedge core_clk);
      if (given_up < 0 && panels_past(released + RECOVERY_SLOTS, others))
        given_up = core_cycle;
      if (given_up >= 0 && core_cycle - given_up > 2000) begin
        fail($sformatf("no slot from %0d to %0d was detected after panel %0d sent its held slots", released,
                       released + RECOVERY_SLOTS - 1, late));
        finish();
      end
    end
    slot_limit = u_check.recovered + 2;
    $display("%0t slot %0d is the first detected, %0d slots after the release", $realtime, u_check.recovered,
             u_check.recovered - released);
    wait_done();
    check_slot_complete(u_check.recovered);
  endtask

  // One panel's channel source holds back the first beat of slot 2, and the other three load slots 2, 3 and on,
  // each aborted by an fh or a cfg reset once they have loaded it, and with core set one of them by a core
  // reset. After least to most such slots the held source sends its slots in order from slot 2.
  task automatic run_late_channel(int least, int most, bit with_core);
    int late;
    logic [PANELS-1:0] others;
    int aborts;
    int core_abort;
    int slot;
    late = random_range(0, PANELS - 1);
    others = ~(PANELS'(1) << late);
    aborts = random_range(least, most);
    core_abort = with_core ? random_range(0, aborts - 1) : -1;
    slot_limit = 2 + aborts + RECOVERY_SLOTS + 2;
    symbol_limit = RECOVERY_SYMBOLS;
    chan_keep = '1;
    start_detection();

    // slots 0 and 1 in every panel, each aborted by an fh reset in its data phase
    wait_detected(0, 48);
    chan_hold[late] = 1'b1;
    u_check.mark_abort_slot(0);
    reset_at_minimum("fh", 0);
    jump_after_guard(1);
    wait_detected(1, 48);
    u_check.mark_abort_slot(1);
    reset_at_minimum("fh", 0);
    jump_after_guard(2);

    for (int i = 0; i < aborts; i++) begin
      slot = 2 + i;
      wait_panel_beats(slot, CHAN_BEATS_PER_GROUP, others);
      core_cycles(random_range(0, 200));
      if (i == core_abort)
        abort_loaded(slot, late, "core", random_range(8, 20));
      else if (random_range(0, 1) == 1)
        abort_loaded(slot, late, "cfg", random_range(8, 10));
      else
        abort_loaded(slot, late, "fh", random_range(16, 20));
    end

    // the last subcarrier-symbols of slot 1 are long out, and its slot number may come back with slot 9
    u_check.mark_absent(1);
    recover_late(late, 2 + aborts);
  endtask

  // One panel's channel source holds back slot 1 while the others load slots 1 to 16, each aborted by a cfg
  // reset, so that the late panel's sample buffer waits at the start of sample slot 1. Released, the late panel
  // is given floors 7 ahead of its own slot and takes slots 8 and 16 at the next two starts, while its samples
  // move on by one slot a start. At the third start it takes slot 19 with the others, 16 slots ahead of its
  // samples, and slot 19 must be detected from its own samples. The late deframer then skips forward at most 8
  // slots at a time, which keeps the distance exact, so that the run does not wait for 16 slots of samples.
  task automatic run_late_channel_waiting();
    int late;
    logic [PANELS-1:0] others;
    int released;
    int agreed;
    int behind;
    int target;
    late = random_range(0, PANELS - 1);
    others = ~(PANELS'(1) << late);
    released = 1 + WAITING_ABORTS;
    agreed = released + 2;
    slot_limit = agreed + 1;
    symbol_limit = RECOVERY_SYMBOLS;
    chan_keep = '1;
    start_detection();

    // slot 0 in every panel, aborted by an fh reset, after which every sample source goes on from slot 1
    wait_detected(0, 48);
    chan_hold[late] = 1'b1;
    u_check.mark_abort_slot(0);
    reset_at_minimum("fh", 0);
    jump_after_guard(1);
    wait_sample_symbol(late, 1, 0);
    smp_keep[late] = 1'b1;

    for (int slot = 1; slot < released; slot++) begin
      wait_panel_beats(slot, CHAN_BEATS_PER_GROUP, others);
      core_cycles(random_range(0, 200));
      abort_loaded(slot, late, "cfg", random_range(8, 10));
    end

    u_check.expect_recovery(released, agreed + 1);
    chan_hold[late] = 1'b0;
    $display("%0t panel %0d sends its held slots, the others are at slot %0d", $realtime, late, released);
    while (chan_slot[late] < agreed || (chan_slot[late] == agreed && chan_beat[late] == 0))
      @(posedge core_clk);
    behind = agreed - smp_slot[late];
    $display("%0t panel %0d takes slot %0d with its samples at slot %0d", $realtime, late, agreed, smp_slot[late]);
    if (behind < 16)
      fail($sformatf("the samples of panel %0d are only %0d slots behind its channel slot %0d", late, behind,
                     agreed));

    // the late deframer skips forward, and the other sources keep their place
    smp_keep = others;
    target = smp_slot[late];
    while (target < agreed) begin
      target += ((agreed - target) % 8 == 0) ? 8 : (agreed - target) % 8;
      jump_slot = target;
      jump_count++;
      while (smp_slot[late] != target)
        @(posedge fh_clk);
    end

    wait_detected(agreed, 1);
    if (u_check.recovered != agreed)
      fail($sformatf("slot %0d is the first detected after the release, expected %0d", u_check.recovered, agreed));
    wait_done();
  endtask

  // Panel 1's channel source holds back the first beat of slot 0 from power-up, so that it has taken no slot
  // when the others' slots are aborted. Panels 0, 2 and 3 load slots 0 and on, each aborted 1 to 300 cycles
  // after the load by the resets below in turn. With core clear a cfg reset stands for the core reset.
  task automatic run_late_start(int aborts, bit with_core);
    string kinds [7];
    int lengths [7];
    kinds = '{"cfg", "fh", "core", "fh", "cfg", "fh", "cfg"};
    lengths = '{10, 22, 13, 17, 12, 23, 9};
    if (!with_core)
      kinds[2] = "cfg";
    slot_limit = aborts + RECOVERY_SLOTS + 2;
    symbol_limit = RECOVERY_SYMBOLS;
    chan_keep = '1;
    chan_hold[1] = 1'b1;
    start_detection();

    for (int slot = 0; slot < aborts; slot++) begin
      wait_panel_beats(slot, CHAN_BEATS_PER_GROUP, 4'b1101);
      core_cycles(random_range(1, 300));
      abort_loaded(slot, 1, kinds[slot], lengths[slot]);
    end
    recover_late(1, aborts);
  endtask

  // each of these panels has taken the first beat of the slot, or has gone past it
  function automatic bit panels_past(int slot, logic [PANELS-1:0] panels);
    for (int p = 0; p < PANELS; p++)
      if (panels[p] && (chan_slot[p] < slot || (chan_slot[p] == slot && chan_beat[p] == 0)))
        return 0;
    return 1;
  endfunction

  task automatic wait_slot_whole(int slot);
    longint start;
    start = core_cycle;
    while (u_check.slot_symbols[slot] < symbols_of(slot % int'(params[5])) && core_cycle - start < 100000)
      @(posedge core_clk);
    if (u_check.slot_symbols[slot] < symbols_of(slot % int'(params[5]))) begin
      fail($sformatf("slot %0d sent %0d of %0d subcarrier-symbols in 100000 core cycles", slot,
                     u_check.slot_symbols[slot], symbols_of(slot % int'(params[5]))));
      finish();
    end
  endtask

  // with detection disabled and the last slot out, no slot runs and nothing was dropped
  task automatic check_idle(int completed);
    logic [31:0] status;
    logic [31:0] drops;
    core_cycles(IDLE_CYCLES);
    u_axil.read_value(ADDR_STATUS, status);
    u_axil.read_value(ADDR_DROPS, drops);
    if (status[0] || status[1] || status[15:8] != 8'(completed))
      fail($sformatf("STATUS %08h in the idle node with detection disabled, expected %0d completed and none running",
                     status, completed));
    if (drops != 32'h0)
      fail($sformatf("DROPS reads %08h", drops));
  endtask

  function automatic longint ctrl_write_cycle();
    return (ctrl_address_cycle > ctrl_data_cycle) ? ctrl_address_cycle : ctrl_data_cycle;
  endfunction

  // index of the first core_clk edge after a time
  function automatic longint core_edge_after(realtime moment);
    return longint'($floor(moment / core_period_ns - 0.5)) + 1;
  endfunction

  // CTRL.enable is cleared in one core cycle from 14 to 2 cycles before the chan_tready rise that starts a slot,
  // at a different placement in each slot, and set again once the node is idle. Either the slot starts and runs
  // whole, or no slot starts, and STATUS bit 0 reads 0 in the idle node either way. Panel 0's last sample beat
  // of each slot is held back until the other panels have finished the slot, so that the rise follows its
  // release by a fixed number of core cycles, which the first slot that starts measures.
  task automatic run_enable_sweep();
    int running;
    int count;
    int target;
    int delay;
    bit measured;
    bit all;
    longint predicted;
    longint write;
    longint handshake;
    longint rise;
    logic [PANELS-1:0] rose;
    longint rises [PANELS];
    longint handshake_edge [SWEEP_SLOTS];
    longint write_edge [SWEEP_SLOTS];
    longint rise_edge [SWEEP_SLOTS];
    int placement [SWEEP_SLOTS];
    bit reached [PLACEMENT_LAST+1];
    slot_limit = 2 * SWEEP_SLOTS + 2;
    symbol_limit = RECOVERY_SYMBOLS;
    start_detection();
    running = 0;
    count = 0;
    measured = 0;
    delay = START_DELAY_GUESS;
    all = 0;
    for (int p = 0; p <= PLACEMENT_LAST; p++)
      reached[p] = 0;

    while (count < SWEEP_SLOTS && !all) begin
      target = PLACEMENT_FIRST;
      while (reached[target] && target < PLACEMENT_LAST)
        target++;

      // panel 0's last beat waits until the other panels have finished the slot
      smp_hold_end[0] = 1'b1;
      while (!(smp_slot[0] == running && smp_symbol[0] == symbols_of(0) - 1 &&
               smp_beat[0] == SAMPLE_BEATS_PER_SYMBOL - 1 && !smp_tvalid[0]))
        @(posedge fh_clk);
      for (int p = 1; p < PANELS; p++)
        wait_sample_symbol(p, running + 1, 0);
      core_cycles(400);

      // The beat is taken two fh_clk edges after its release and written one edge later. The release edge is
      // chosen so that the wanted write cycle falls on a cfg_clk edge.
      forever begin
        @(posedge fh_clk);
        #(DRIVE_DELAY_NS);
        predicted = core_edge_after($realtime - DRIVE_DELAY_NS + 3.0 * FH_PERIOD_NS);
        write = predicted + delay - target;
        if (write % 2 == cfg_edge_parity && write - 4 >= core_cycle)
          break;
      end
      smp_hold_end[0] = 1'b0;
      fork
        begin
          while (core_cycle < write - 3) begin
            @(posedge core_clk);
            #(DRIVE_DELAY_NS);
          end
          u_axil.write_check(ADDR_CTRL, 32'h0, RESP_OKAY);
        end
        begin
          wait_sample_handshake(0);
          handshake = core_edge_after($realtime + FH_PERIOD_NS);
        end
      join
      core_cycles(300);

      rose = '0;
      rise = -1;
      for (int p = 0; p < PANELS; p++) begin
        rises[p] = ready_rise[p];
        if (ready_rise[p] > handshake) begin
          rose[p] = 1'b1;
          if (rise < 0 || ready_rise[p] < rise)
            rise = ready_rise[p];
        end
      end
      handshake_edge[count] = handshake;
      write_edge[count] = ctrl_write_cycle();
      rise_edge[count] = rise;
      if (rose != '0 && rose != '1)
        fail($sformatf("the slot start after slot %0d reached panels %b only", running, rose));
      if (rose != '0 && !measured) begin
        delay = int'(rise - handshake);
        measured = 1;
      end
      $display("%0t slot %0d: last beat of panel 0 written before core edge %0d, CTRL written in edge %0d, %s",
               $realtime, running, handshake, write_edge[count],
               (rose == '0) ? "no slot started" : $sformatf("chan_tready rose in edge %0d", rise));

      // the slot that started runs whole, and no slot follows it
      if (rose != '0) begin
        wait_slot_whole(running + 1);
        check_idle(running + 2);
        if (u_check.slot_symbols[running + 2] != 0)
          fail($sformatf("slot %0d started with detection disabled", running + 2));
        for (int p = 0; p < PANELS; p++)
          if (ready_rise[p] != rises[p])
            fail($sformatf("panel %0d raised chan_tready again with detection disabled", p));
        running += 2;
      end else begin
        wait_slot_whole(running);
        check_idle(running + 1);
        if (u_check.slot_symbols[running + 1] != 0)
          fail($sformatf("slot %0d started with detection disabled", running + 1));
        for (int p = 0; p < PANELS; p++)
          if (ready_rise[p] != rises[p] || chan_slot[p] != running + 1 || chan_beat[p] != 0)
            fail($sformatf("panel %0d took channel beats of slot %0d with detection disabled", p, running + 1));
        running += 1;
      end
      count++;
      enable_detection();

      // placements of the slots so far, from the delay that the slots that started show
      all = measured;
      for (int i = 0; i < count; i++) begin
        if (rise_edge[i] >= 0 && rise_edge[i] - handshake_edge[i] != delay)
          fail($sformatf("chan_tready rose %0d core cycles after the last sample beat, %0d before", rise_edge[i] -
                         handshake_edge[i], delay));
        placement[i] = int'(handshake_edge[i] + delay - write_edge[i]);
        if (placement[i] >= PLACEMENT_FIRST && placement[i] <= PLACEMENT_LAST && measured)
          reached[placement[i]] = 1;
      end
      for (int p = PLACEMENT_FIRST; p <= PLACEMENT_LAST; p++)
        if (!reached[p])
          all = 0;
    end

    for (int i = 0; i < count; i++)
      $display("write %0d core cycles before the rise: %s", placement[i], (rise_edge[i] < 0) ? "no start" : "started");
    if (!all)
      fail($sformatf("not every placement from %0d to %0d was reached in %0d slots", PLACEMENT_FIRST,
                     PLACEMENT_LAST, count));
    slot_limit = running + 1;
    wait_done();
  endtask

  task automatic run_axil();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [1:0] second_response;
    realtime read_time;
    realtime write_time;
    logic [31:0] masks [5];
    logic [3:0] strobes [6];
    logic [5:0] writable [5];
    bit met;

    writable[0] = ADDR_CTRL;
    writable[1] = ADDR_GROUPS;
    writable[2] = ADDR_NOISE_VAR;
    writable[3] = ADDR_DAMPING;
    writable[4] = ADDR_SCALE;
    masks[0] = 32'h0000_0001;
    masks[1] = 32'h0000_000f;
    masks[2] = 32'h0000_ffff;
    masks[3] = 32'h0000_01ff;
    masks[4] = 32'h0000_1f1f;
    strobes[0] = 4'h0;
    strobes[1] = 4'h1;
    strobes[2] = 4'h3;
    strobes[3] = 4'h7;
    strobes[4] = 4'h8;
    strobes[5] = 4'he;

    // reset values
    check_reset_values();
    u_axil.read_check(ADDR_STATUS, 32'h0, 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_DROPS, 32'h0, 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_ID, {16'h4550, 8'h01, 8'(LANES)}, 32'hffff_ffff, RESP_OKAY);

    // write and read back
    for (int g = 1; g <= 8; g++) begin
      u_axil.write_check(ADDR_GROUPS, g, RESP_OKAY);
      u_axil.read_check(ADDR_GROUPS, g, 32'hffff_ffff, RESP_OKAY);
    end
    foreach (writable[i]) begin
      if (writable[i] == ADDR_GROUPS)
        continue;
      for (int n = 0; n < 4; n++) begin
        if (writable[i] == ADDR_DAMPING)
          new_value = (n == 0) ? 32'd0 : (n == 1) ? 32'd256 : 32'(random_range(0, 256));
        else
          new_value = (n == 0) ? 32'h0 : (n == 1) ? masks[i] : random_next() & masks[i];
        u_axil.write_check(writable[i], new_value, RESP_OKAY);
        u_axil.read_check(writable[i], new_value, 32'hffff_ffff, RESP_OKAY);
      end
    end

    // out-of-range values are refused and not taken
    u_axil.write_check(ADDR_GROUPS, 32'd5, RESP_OKAY);
    u_axil.write_check(ADDR_GROUPS, 32'd0, RESP_SLVERR);
    for (int g = 9; g <= 15; g++)
      u_axil.write_check(ADDR_GROUPS, g, RESP_SLVERR);
    u_axil.read_check(ADDR_GROUPS, 32'd5, 32'hffff_ffff, RESP_OKAY);
    u_axil.write_check(ADDR_DAMPING, 32'd200, RESP_OKAY);
    u_axil.write_check(ADDR_DAMPING, 32'd257, RESP_SLVERR);
    u_axil.write_check(ADDR_DAMPING, 32'd300, RESP_SLVERR);
    u_axil.write_check(ADDR_DAMPING, 32'd511, RESP_SLVERR);
    u_axil.read_check(ADDR_DAMPING, 32'd200, 32'hffff_ffff, RESP_OKAY);

    // partial strobes are refused with no change
    foreach (writable[i]) begin
      u_axil.read_value(writable[i], old_value);
      foreach (strobes[k]) begin
        u_axil.write(writable[i], ~old_value & masks[i], strobes[k], 0, 0, write_response, write_time);
        if (write_response != RESP_SLVERR)
          fail($sformatf("write to %02h with strobe %h answered %0d", writable[i], strobes[k], write_response));
      end
      u_axil.read_check(writable[i], old_value, 32'hffff_ffff, RESP_OKAY);
    end

    // unmapped addresses
    for (int a = 32; a < 64; a += 4) begin
      u_axil.read_check(6'(a), 32'h0, 32'hffff_ffff, RESP_SLVERR);
      u_axil.write_check(6'(a), 32'hffff_ffff, RESP_SLVERR);
    end

    // read-only registers keep their contents
    u_axil.write(ADDR_ID, 32'h0, 4'hf, 0, 0, write_response, write_time);
    u_axil.write(ADDR_STATUS, 32'hffff_ffff, 4'hf, 0, 0, write_response, write_time);
    u_axil.write(ADDR_DROPS, 32'hffff_ffff, 4'hf, 0, 0, write_response, write_time);
    u_axil.read_check(ADDR_ID, {16'h4550, 8'h01, 8'(LANES)}, 32'hffff_ffff, RESP_OKAY);
    // the enable written above started a slot, which waits for its channel
    u_axil.read_check(ADDR_STATUS, 32'h1, 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_DROPS, 32'h0, 32'hffff_ffff, RESP_OKAY);

    // address before data, data before address
    u_axil.write(ADDR_NOISE_VAR, 32'h1234, 4'hf, 0, 5, write_response, write_time);
    if (write_response != RESP_OKAY)
      fail("write with the address first was refused");
    u_axil.read_check(ADDR_NOISE_VAR, 32'h1234, 32'hffff_ffff, RESP_OKAY);
    u_axil.write(ADDR_NOISE_VAR, 32'h4321, 4'hf, 5, 0, write_response, write_time);
    if (write_response != RESP_OKAY)
      fail("write with the data first was refused");
    u_axil.read_check(ADDR_NOISE_VAR, 32'h4321, 32'hffff_ffff, RESP_OKAY);
    u_axil.write(ADDR_SCALE, 32'h0a0b, 4'hf, 1, 0, write_response, write_time);
    u_axil.read_check(ADDR_SCALE, 32'h0a0b, 32'hffff_ffff, RESP_OKAY);

    // a second write waits while the first response is held
    u_axil.write_behind_held_response(ADDR_NOISE_VAR, 32'h0055, ADDR_DAMPING, 32'd77, 12,
                                      write_response, second_response);
    if (write_response != RESP_OKAY || second_response != RESP_OKAY)
      fail("writes behind a held response were refused");
    u_axil.read_check(ADDR_NOISE_VAR, 32'h0055, 32'hffff_ffff, RESP_OKAY);
    u_axil.read_check(ADDR_DAMPING, 32'd77, 32'hffff_ffff, RESP_OKAY);

    // a read and a write of one register in the same cycle return the old value
    foreach (writable[i]) begin
      met = 0;
      for (int attempt = 0; attempt < 4 && !met; attempt++) begin
        u_axil.read_value(writable[i], old_value);
        if (writable[i] == ADDR_GROUPS)
          new_value = (old_value == 32'd3) ? 32'd6 : 32'd3;
        else if (writable[i] == ADDR_DAMPING)
          new_value = (old_value == 32'd100) ? 32'd150 : 32'd100;
        else
          new_value = ~old_value & masks[i];
        cfg_cycles(attempt);
        fork
          u_axil.read(writable[i], data, read_response, read_time);
          u_axil.write(writable[i], new_value, 4'hf, 0, 0, write_response, write_time);
        join
        met = read_time == write_time;
        if (met && data != old_value)
          fail($sformatf("read of %02h in the cycle of a write gave %08h, expected the old %08h",
                         writable[i], data, old_value));
        if (!met && read_time < write_time && data != old_value)
          fail($sformatf("read of %02h before a write gave %08h, expected %08h", writable[i], data, old_value));
        if (!met && read_time > write_time && data != new_value)
          fail($sformatf("read of %02h after a write gave %08h, expected %08h", writable[i], data, new_value));
        if (read_response != RESP_OKAY || write_response != RESP_OKAY)
          fail($sformatf("read and write of %02h answered %0d and %0d", writable[i], read_response, write_response));
        u_axil.read_check(writable[i], new_value, 32'hffff_ffff, RESP_OKAY);
      end
      if (!met)
        fail($sformatf("a read and a write of %02h were never accepted in the same cycle", writable[i]));
    end
    u_axil.write_check(ADDR_CTRL, 32'h0, RESP_OKAY);
  endtask

  // stimulus and bench state at the start of each test
  task automatic clear_controls();
    chan_gap_percent = 0;
    smp_gap_percent = 0;
    soft_ready_percent = 100;
    soft_stall = 1'b0;
    chan_pause = '0;
    smp_pause = '0;
    chan_hold = '0;
    smp_hold = '0;
    smp_hold_end = '0;
    jump_slot = 0;
    smp_keep = '0;
    chan_keep = '0;
    for (int p = 0; p < PANELS; p++) begin
      smp_lead[p] = 0;
      chan_tail[p] = 0;
      smp_tail[p] = 0;
      smp_skip[p] = -1;
      chan_skip[p] = -1;
    end
    chan_skip_count = 0;
    slot_limit = 0;
    symbol_limit = 0;
    abort_bound = 0;
    idle_cycles = 0;
    flagged_before = u_check.flagged_total;
  endtask

  task automatic release_resets();
    repeat (40) @(posedge core_clk);
    restart_sources = 1'b0;
    #(0.3 * core_period_ns);
    fh_rst_n = 1'b1;
    @(posedge core_clk);
    #(0.45 * core_period_ns);
    core_rst_n = 1'b1;
    @(posedge cfg_clk);
    #(0.7 * core_period_ns);
    cfg_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    check_enable = 1'b1;
    read_id();
  endtask

  // the next test of a chain starts from the state after power-on: the node in reset on all three
  // clocks, and the sources and the checker at slot 0
  task automatic restart();
    clear_controls();
    power_up();
  endtask

  task automatic power_up();
    realtime next_fh;
    check_enable = 1'b0;
    @(posedge core_clk);
    #(0.3 * core_period_ns);
    next_fh = fh_last_edge + FH_PERIOD_NS;
    if (next_fh - $realtime < 0.1 && next_fh - $realtime > -0.1)
      #0.25;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fh_rst_n = 1'b0;
    restart_sources = 1'b1;
    repeat (2) @(posedge fh_clk);
    open_resets = fh_resets;
    for (int p = 0; p < PANELS; p++)
      smp_open_beats[p] = 0;
    release_resets();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "full8": run_full8();
      "cfg_change": run_cfg_change();
      "backpressure": run_backpressure();
      "soft_stall": run_soft_stall();
      "reset_fh": run_reset_fh();
      "reset_slot_end": run_reset_slot_end();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_min": run_reset_min();
      "axil": run_axil();
      "abort_keep": run_abort_keep();
      "sample_lag": run_sample_lag();
      "slot_agree": run_slot_agree();
      "drop_count": run_drop_count();
      "core_lag": run_core_lag(4, 7);
      "core_lag_long": run_core_lag(33, 38);
      "core_lag_start": run_core_lag_start(0);
      "core_lag_start_enabled": run_core_lag_start(1);
      "start_newer": run_start_window(1);
      "start_older": run_start_window(0);
      "late_channel": run_late_channel(4, 7, 0);
      "late_channel_core": run_late_channel(4, 7, 1);
      "late_channel_far": run_late_channel(8, 9, 0);
      "late_channel_waiting": run_late_channel_waiting();
      "late_start": run_late_start(random_range(5, 7), 0);
      "late_start_core": run_late_start(6, 1);
      "enable_sweep": run_enable_sweep();
      default: fail("unknown test");
    endcase
  endtask

  // about half as much again as a passing run takes, so that a hang ends soon
  function automatic longint cycles_allowed(string name);
    case (name)
      "full8": return 450000;
      "backpressure": return 160000;
      "cfg_change": return 100000;
      "reset_fh": return 60000;
      "reset_min": return 200000;
      "reset_slot_end": return 150000;
      "axil": return 3000;
      "abort_keep": return 300000;
      "sample_lag": return 300000;
      "slot_agree": return 150000;
      "drop_count": return 60000;
      "core_lag": return 450000;
      "core_lag_long": return 1250000;
      "core_lag_start": return 300000;
      "core_lag_start_enabled": return 300000;
      "start_newer": return 30000;
      "start_older": return 60000;
      "late_channel": return 300000;
      "late_channel_core": return 300000;
      "late_channel_far": return 300000;
      "late_channel_waiting": return 150000;
      "late_start": return 300000;
      "late_start_core": return 300000;
      "enable_sweep": return 1600000;
      default: return 40000;
    endcase
  endfunction

  // main sequence
  initial begin
    string names [$];
    int from;
    string chain;
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    lanes = 0;
    jump_count = 0;
    restart_sources = 1'b0;
    open_resets = 1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fh_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    check_enable = 1'b0;
    clear_controls();
    for (int i = 0; i < 6 * MAX_CASE_SLOTS; i++)
      params[i] = '0;
    $readmemh(case_file("params.hex"), params);

    chain = test_name();
    from = 0;
    for (int i = 0; i <= chain.len(); i++) begin
      if (i == chain.len() || chain[i] == "+") begin
        names.push_back(chain.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (names[n]) begin
      test = names[n];
      random_state = mix_seed(test_seed(), 32'h400);
      test_start_cycle = core_cycle;
      cycle_limit = cycles_allowed(test);
      idle_limit = (test == "axil") ? 0 : 12000;
      if (n == 0)
        release_resets();
      else
        restart();
      $display("test %s, case %s, seed %0d, core period %.3f ns", test, case_of_test(names[0]), test_seed(),
               core_period_ns);
      if (case_of_test(test) != case_of_test(names[0]))
        fail($sformatf("a chain holds tests of the cases %s and %s", case_of_test(names[0]), case_of_test(test)));
      run_test(test);
      if (test != "axil") begin
        core_cycles(2000);
        if (u_check.slot_symbols[slot_limit - 1] != symbols_checked(slot_limit - 1))
          fail("last slot incomplete");
      end
    end
    finish();
  end

endmodule
