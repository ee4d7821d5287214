module epd_node
  import epd_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   cfg_clk,
  input  logic                   fh_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   fh_rst_n,

  input  logic [47:0]            smp0_tdata,
  input  logic                   smp0_tvalid,
  output logic                   smp0_tready,
  input  logic                   smp0_tlast,
  input  logic [3:0]             smp0_tuser,
  input  logic [63:0]            chan0_tdata,
  input  logic                   chan0_tvalid,
  output logic                   chan0_tready,
  input  logic                   chan0_tlast,
  input  logic [3:0]             chan0_tuser,

  input  logic [47:0]            smp1_tdata,
  input  logic                   smp1_tvalid,
  output logic                   smp1_tready,
  input  logic                   smp1_tlast,
  input  logic [3:0]             smp1_tuser,
  input  logic [63:0]            chan1_tdata,
  input  logic                   chan1_tvalid,
  output logic                   chan1_tready,
  input  logic                   chan1_tlast,
  input  logic [3:0]             chan1_tuser,

  input  logic [47:0]            smp2_tdata,
  input  logic                   smp2_tvalid,
  output logic                   smp2_tready,
  input  logic                   smp2_tlast,
  input  logic [3:0]             smp2_tuser,
  input  logic [63:0]            chan2_tdata,
  input  logic                   chan2_tvalid,
  output logic                   chan2_tready,
  input  logic                   chan2_tlast,
  input  logic [3:0]             chan2_tuser,

  input  logic [47:0]            smp3_tdata,
  input  logic                   smp3_tvalid,
  output logic                   smp3_tready,
  input  logic                   smp3_tlast,
  input  logic [3:0]             smp3_tuser,
  input  logic [63:0]            chan3_tdata,
  input  logic                   chan3_tvalid,
  output logic                   chan3_tready,
  input  logic                   chan3_tlast,
  input  logic [3:0]             chan3_tuser,

  output logic [63:0]            soft_tdata,
  output logic                   soft_tvalid,
  input  logic                   soft_tready,
  output logic                   soft_tlast,

  input  logic [5:0]             axil_awaddr,
  input  logic [2:0]             axil_awprot,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  output logic [1:0]             axil_bresp,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  input  logic [5:0]             axil_araddr,
  input  logic [2:0]             axil_arprot,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [NODE_CHAINS-1:0] scan_in,
  output logic [NODE_CHAINS-1:0] scan_out
);

  localparam int LINK_WIDTH = PSUM_BITS * 2 + 4;

  logic core_rst_sync_n;
  logic core_released;
  logic cfg_rst_sync_n;
  logic fh_reset_core;

  // panel control
  logic       ctl_slot_start;
  logic       ctl_slot_parity;
  logic       ctl_enable;
  logic       ctl_abort;
  logic [PANELS-1:0][2:0] ctl_slot_floor;
  logic       ctl_floor_valid;
  logic       cfg_enable;
  logic [3:0] cfg_groups;
  logic [15:0] cfg_noise_var;
  logic [8:0] cfg_damping;
  logic [4:0] cfg_gram_shift;
  logic [4:0] cfg_mf_shift;

  // panel status
  logic [PANELS-1:0]      sts_slot_done;
  logic [PANELS-1:0]      sts_abort;
  logic [PANELS-1:0][7:0] sts_drop_count;
  logic [PANELS-1:0]      sts_slot_taken;
  logic [PANELS-1:0][2:0] sts_slot_number;

  // panel links, panel side
  logic [PANELS-1:0]                tx_valid;
  logic [PANELS-1:0]                tx_ready;
  logic [PANELS-1:0][PSUM_BITS*2-1:0] tx_data;
  logic [PANELS-1:0]                tx_last;
  logic [PANELS-1:0]                tx_gram;
  logic [PANELS-1:0]                tx_first;
  logic [PANELS-1:0]                tx_slot;

  // panel links, combiner side
  logic [PANELS-1:0]                link_valid;
  logic [PANELS-1:0]                link_ready;
  logic [PANELS-1:0][PSUM_BITS*2-1:0] link_data;
  logic [PANELS-1:0]                link_last;
  logic [PANELS-1:0]                link_gram;
  logic [PANELS-1:0]                link_first;
  logic [PANELS-1:0]                link_slot;

  // active parameter sets by slot parity
  logic [1:0][4:0]  prm_gram_shift;
  logic [1:0][4:0]  prm_mf_shift;
  logic [1:0][15:0] prm_noise_var;
  logic [1:0][8:0]  prm_damping;
  logic [1:0][2:0]  prm_last_group;
  logic [1:0][2:0]  prm_slot_num;

  // combiner to gram store
  logic        gs_wr_valid;
  logic        gs_wr_ready;
  logic        gs_wr_parity;
  logic [2:0]  gs_wr_group;
  logic [4:0]  gs_wr_word;
  logic        gs_wr_first;
  logic [63:0] gs_wr_data;

  // combiner to ep core
  logic        mf_valid;
  logic        mf_ready;
  logic [31:0] mf_data;
  logic [2:0]  mf_layer;
  logic [2:0]  mf_group;
  logic        mf_parity;
  logic [2:0]  mf_slot_num;
  logic        mf_slot_first;
  logic        mf_slot_last;
  logic        psum_tail_open;

  // gram store to ep core
  logic [1:0][7:0] gram_ready;
  logic            gram_rd_en;
  logic            gram_rd_parity;
  logic [7:0]      gram_rd_addr;
  logic [63:0]     gram_rd_data;
  logic [1:0]      gram_release;

  // ep core to soft output
  logic        so_valid;
  logic        so_ready;
  logic [31:0] so_mean;
  logic [15:0] so_var;
  logic [2:0]  so_layer;
  logic        so_last;
  logic        so_abort;
  logic        so_slot_start;
  logic [2:0]  so_slot_num;
  logic [1:0]  ep_busy;

  // events towards the registers
  logic        psum_drop;
  logic        abort_symbol;
  logic        slot_running;
  logic [7:0]  chan_drop_total;
  logic [7:0]  smp_drop_total;
  logic [7:0]  psum_drop_total;
  logic [7:0]  abort_symbol_total;
  logic [7:0]  slot_done_total;
  logic [7:0]  abort_total;

  // top chains are stitched after placement
  assign scan_out[NODE_OWN_CHAINS-1:0] = '0;

  node_reset u_reset (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .fh_rst_n        (fh_rst_n),
    .test_mode       (test_mode),
    .core_rst_sync_n (core_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .core_released   (core_released),
    .fh_reset_core   (fh_reset_core)
  );

  epd_panel u_panel0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fh_clk          (fh_clk),
    .fh_rst_n        (fh_rst_n),
    .smp_tdata       (smp0_tdata),
    .smp_tvalid      (smp0_tvalid),
    .smp_tready      (smp0_tready),
    .smp_tlast       (smp0_tlast),
    .smp_tuser       (smp0_tuser),
    .chan_tdata      (chan0_tdata),
    .chan_tvalid     (chan0_tvalid),
    .chan_tready     (chan0_tready),
    .chan_tlast      (chan0_tlast),
    .chan_tuser      (chan0_tuser),
    .psum_data       (tx_data[0]),
    .psum_valid      (tx_valid[0]),
    .psum_ready      (tx_ready[0]),
    .psum_last       (tx_last[0]),
    .psum_gram       (tx_gram[0]),
    .psum_first      (tx_first[0]),
    .psum_slot       (tx_slot[0]),
    .ctl_slot_start  (ctl_slot_start),
    .ctl_slot_parity (ctl_slot_parity),
    .ctl_num_groups  (cfg_groups),
    .ctl_enable      (ctl_enable),
    .ctl_abort       (ctl_abort),
    .ctl_slot_floor  (ctl_slot_floor[0]),
    .ctl_floor_valid (ctl_floor_valid),
    .sts_slot_done   (sts_slot_done[0]),
    .sts_abort       (sts_abort[0]),
    .sts_drop_count  (sts_drop_count[0]),
    .sts_slot_taken  (sts_slot_taken[0]),
    .sts_slot_number (sts_slot_number[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[NODE_OWN_CHAINS+0*PANEL_CHAINS +: PANEL_CHAINS]),
    .scan_out        (scan_out[NODE_OWN_CHAINS+0*PANEL_CHAINS +: PANEL_CHAINS])
  );

  epd_panel u_panel1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fh_clk          (fh_clk),
    .fh_rst_n        (fh_rst_n),
    .smp_tdata       (smp1_tdata),
    .smp_tvalid      (smp1_tvalid),
    .smp_tready      (smp1_tready),
    .smp_tlast       (smp1_tlast),
    .smp_tuser       (smp1_tuser),
    .chan_tdata      (chan1_tdata),
    .chan_tvalid     (chan1_tvalid),
    .chan_tready     (chan1_tready),
    .chan_tlast      (chan1_tlast),
    .chan_tuser      (chan1_tuser),
    .psum_data       (tx_data[1]),
    .psum_valid      (tx_valid[1]),
    .psum_ready      (tx_ready[1]),
    .psum_last       (tx_last[1]),
    .psum_gram       (tx_gram[1]),
    .psum_first      (tx_first[1]),
    .psum_slot       (tx_slot[1]),
    .ctl_slot_start  (ctl_slot_start),
    .ctl_slot_parity (ctl_slot_parity),
    .ctl_num_groups  (cfg_groups),
    .ctl_enable      (ctl_enable),
    .ctl_abort       (ctl_abort),
    .ctl_slot_floor  (ctl_slot_floor[1]),
    .ctl_floor_valid (ctl_floor_valid),
    .sts_slot_done   (sts_slot_done[1]),
    .sts_abort       (sts_abort[1]),
    .sts_drop_count  (sts_drop_count[1]),
    .sts_slot_taken  (sts_slot_taken[1]),
    .sts_slot_number (sts_slot_number[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[NODE_OWN_CHAINS+1*PANEL_CHAINS +: PANEL_CHAINS]),
    .scan_out        (scan_out[NODE_OWN_CHAINS+1*PANEL_CHAINS +: PANEL_CHAINS])
  );

  epd_panel u_panel2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fh_clk          (fh_clk),
    .fh_rst_n        (fh_rst_n),
    .smp_tdata       (smp2_tdata),
    .smp_tvalid      (smp2_tvalid),
    .smp_tready      (smp2_tready),
    .smp_tlast       (smp2_tlast),
    .smp_tuser       (smp2_tuser),
    .chan_tdata      (chan2_tdata),
    .chan_tvalid     (chan2_tvalid),
    .chan_tready     (chan2_tready),
    .chan_tlast      (chan2_tlast),
    .chan_tuser      (chan2_tuser),
    .psum_data       (tx_data[2]),
    .psum_valid      (tx_valid[2]),
    .psum_ready      (tx_ready[2]),
    .psum_last       (tx_last[2]),
    .psum_gram       (tx_gram[2]),
    .psum_first      (tx_first[2]),
    .psum_slot       (tx_slot[2]),
    .ctl_slot_start  (ctl_slot_start),
    .ctl_slot_parity (ctl_slot_parity),
    .ctl_num_groups  (cfg_groups),
    .ctl_enable      (ctl_enable),
    .ctl_abort       (ctl_abort),
    .ctl_slot_floor  (ctl_slot_floor[2]),
    .ctl_floor_valid (ctl_floor_valid),
    .sts_slot_done   (sts_slot_done[2]),
    .sts_abort       (sts_abort[2]),
    .sts_drop_count  (sts_drop_count[2]),
    .sts_slot_taken  (sts_slot_taken[2]),
    .sts_slot_number (sts_slot_number[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[NODE_OWN_CHAINS+2*PANEL_CHAINS +: PANEL_CHAINS]),
    .scan_out        (scan_out[NODE_OWN_CHAINS+2*PANEL_CHAINS +: PANEL_CHAINS])
  );

  epd_panel u_panel3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fh_clk          (fh_clk),
    .fh_rst_n        (fh_rst_n),
    .smp_tdata       (smp3_tdata),
    .smp_tvalid      (smp3_tvalid),
    .smp_tready      (smp3_tready),
    .smp_tlast       (smp3_tlast),
    .smp_tuser       (smp3_tuser),
    .chan_tdata      (chan3_tdata),
    .chan_tvalid     (chan3_tvalid),
    .chan_tready     (chan3_tready),
    .chan_tlast      (chan3_tlast),
    .chan_tuser      (chan3_tuser),
    .psum_data       (tx_data[3]),
    .psum_valid      (tx_valid[3]),
    .psum_ready      (tx_ready[3]),
    .psum_last       (tx_last[3]),
    .psum_gram       (tx_gram[3]),
    .psum_first      (tx_first[3]),
    .psum_slot       (tx_slot[3]),
    .ctl_slot_start  (ctl_slot_start),
    .ctl_slot_parity (ctl_slot_parity),
    .ctl_num_groups  (cfg_groups),
    .ctl_enable      (ctl_enable),
    .ctl_abort       (ctl_abort),
    .ctl_slot_floor  (ctl_slot_floor[3]),
    .ctl_floor_valid (ctl_floor_valid),
    .sts_slot_done   (sts_slot_done[3]),
    .sts_abort       (sts_abort[3]),
    .sts_drop_count  (sts_drop_count[3]),
    .sts_slot_taken  (sts_slot_taken[3]),
    .sts_slot_number (sts_slot_number[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[NODE_OWN_CHAINS+3*PANEL_CHAINS +: PANEL_CHAINS]),
    .scan_out        (scan_out[NODE_OWN_CHAINS+3*PANEL_CHAINS +: PANEL_CHAINS])
  );

  node_link_rx #(.WIDTH(LINK_WIDTH)) u_link_rx0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (tx_valid[0]),
    .in_ready  (tx_ready[0]),
    .in_data   ({tx_slot[0], tx_first[0], tx_gram[0], tx_last[0], tx_data[0]}),
    .out_valid (link_valid[0]),
    .out_ready (link_ready[0]),
    .out_data  ({link_slot[0], link_first[0], link_gram[0], link_last[0], link_data[0]})
  );

  node_link_rx #(.WIDTH(LINK_WIDTH)) u_link_rx1 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (tx_valid[1]),
    .in_ready  (tx_ready[1]),
    .in_data   ({tx_slot[1], tx_first[1], tx_gram[1], tx_last[1], tx_data[1]}),
    .out_valid (link_valid[1]),
    .out_ready (link_ready[1]),
    .out_data  ({link_slot[1], link_first[1], link_gram[1], link_last[1], link_data[1]})
  );

  node_link_rx #(.WIDTH(LINK_WIDTH)) u_link_rx2 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (tx_valid[2]),
    .in_ready  (tx_ready[2]),
    .in_data   ({tx_slot[2], tx_first[2], tx_gram[2], tx_last[2], tx_data[2]}),
    .out_valid (link_valid[2]),
    .out_ready (link_ready[2]),
    .out_data  ({link_slot[2], link_first[2], link_gram[2], link_last[2], link_data[2]})
  );

  node_link_rx #(.WIDTH(LINK_WIDTH)) u_link_rx3 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (tx_valid[3]),
    .in_ready  (tx_ready[3]),
    .in_data   ({tx_slot[3], tx_first[3], tx_gram[3], tx_last[3], tx_data[3]}),
    .out_valid (link_valid[3]),
    .out_ready (link_ready[3]),
    .out_data  ({link_slot[3], link_first[3], link_gram[3], link_last[3], link_data[3]})
  );

  node_cfg u_cfg (
    .clk                (cfg_clk),
    .rst_n              (cfg_rst_sync_n),
    .core_rst_n         (core_rst_sync_n),
    .axil_awaddr        (axil_awaddr),
    .axil_awprot        (axil_awprot),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_bresp         (axil_bresp),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_araddr        (axil_araddr),
    .axil_arprot        (axil_arprot),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .cfg_enable         (cfg_enable),
    .cfg_groups         (cfg_groups),
    .cfg_noise_var      (cfg_noise_var),
    .cfg_damping        (cfg_damping),
    .cfg_gram_shift     (cfg_gram_shift),
    .cfg_mf_shift       (cfg_mf_shift),
    .slot_running       (slot_running),
    .chan_drop_total    (chan_drop_total),
    .smp_drop_total     (smp_drop_total),
    .psum_drop_total    (psum_drop_total),
    .abort_symbol_total (abort_symbol_total),
    .slot_done_total    (slot_done_total),
    .abort_total        (abort_total)
  );

  node_seq u_seq (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .cfg_rst_n          (cfg_rst_sync_n),
    .fh_reset           (fh_reset_core),
    .cfg_enable         (cfg_enable),
    .cfg_groups         (cfg_groups),
    .cfg_noise_var      (cfg_noise_var),
    .cfg_damping        (cfg_damping),
    .cfg_gram_shift     (cfg_gram_shift),
    .cfg_mf_shift       (cfg_mf_shift),
    .sts_slot_done      (sts_slot_done),
    .sts_abort          (sts_abort),
    .sts_drop_count     (sts_drop_count),
    .sts_slot_taken     (sts_slot_taken),
    .sts_slot_number    (sts_slot_number),
    .psum_drop          (psum_drop),
    .psum_tail_open     (psum_tail_open),
    .abort_symbol       (abort_symbol),
    .gram_release       (gram_release),
    .ep_busy            (ep_busy),
    .ctl_slot_start     (ctl_slot_start),
    .ctl_slot_parity    (ctl_slot_parity),
    .ctl_enable         (ctl_enable),
    .ctl_abort          (ctl_abort),
    .ctl_slot_floor     (ctl_slot_floor),
    .ctl_floor_valid    (ctl_floor_valid),
    .prm_gram_shift     (prm_gram_shift),
    .prm_mf_shift       (prm_mf_shift),
    .prm_noise_var      (prm_noise_var),
    .prm_damping        (prm_damping),
    .prm_last_group     (prm_last_group),
    .prm_slot_num       (prm_slot_num),
    .slot_running       (slot_running),
    .chan_drop_total    (chan_drop_total),
    .smp_drop_total     (smp_drop_total),
    .psum_drop_total    (psum_drop_total),
    .abort_symbol_total (abort_symbol_total),
    .slot_done_total    (slot_done_total),
    .abort_total        (abort_total)
  );

  node_combiner u_combiner (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .released       (core_released),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_data      (link_data),
    .link_last      (link_last),
    .link_gram      (link_gram),
    .link_first     (link_first),
    .link_slot      (link_slot),
    .abort          (ctl_abort),
    .cur_parity     (ctl_slot_parity),
    .prm_gram_shift (prm_gram_shift),
    .prm_mf_shift   (prm_mf_shift),
    .prm_last_group (prm_last_group),
    .prm_slot_num   (prm_slot_num),
    .gs_wr_valid    (gs_wr_valid),
    .gs_wr_ready    (gs_wr_ready),
    .gs_wr_parity   (gs_wr_parity),
    .gs_wr_group    (gs_wr_group),
    .gs_wr_word     (gs_wr_word),
    .gs_wr_first    (gs_wr_first),
    .gs_wr_data     (gs_wr_data),
    .mf_valid       (mf_valid),
    .mf_ready       (mf_ready),
    .mf_data        (mf_data),
    .mf_layer       (mf_layer),
    .mf_group       (mf_group),
    .mf_parity      (mf_parity),
    .mf_slot_num    (mf_slot_num),
    .mf_slot_first  (mf_slot_first),
    .mf_slot_last   (mf_slot_last),
    .psum_drop      (psum_drop),
    .psum_tail_open (psum_tail_open)
  );

  node_gram_store u_gram_store (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .released     (core_released),
    .wr_valid     (gs_wr_valid),
    .wr_ready     (gs_wr_ready),
    .wr_parity    (gs_wr_parity),
    .wr_group     (gs_wr_group),
    .wr_word      (gs_wr_word),
    .wr_first     (gs_wr_first),
    .wr_data      (gs_wr_data),
    .rd_en        (gram_rd_en),
    .rd_parity    (gram_rd_parity),
    .rd_addr      (gram_rd_addr),
    .rd_data      (gram_rd_data),
    .gram_release (gram_release),
    .gram_ready   (gram_ready)
  );

  node_ep_core u_ep_core (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .released       (core_released),
    .scan_en        (scan_en),
    .mf_valid       (mf_valid),
    .mf_ready       (mf_ready),
    .mf_data        (mf_data),
    .mf_layer       (mf_layer),
    .mf_group       (mf_group),
    .mf_parity      (mf_parity),
    .mf_slot_num    (mf_slot_num),
    .mf_slot_first  (mf_slot_first),
    .mf_slot_last   (mf_slot_last),
    .gram_ready     (gram_ready),
    .gram_rd_en     (gram_rd_en),
    .gram_rd_parity (gram_rd_parity),
    .gram_rd_addr   (gram_rd_addr),
    .gram_rd_data   (gram_rd_data),
    .gram_release   (gram_release),
    .prm_noise_var  (prm_noise_var),
    .prm_damping    (prm_damping),
    .abort          (ctl_abort),
    .abort_parity   (ctl_slot_parity),
    .so_valid       (so_valid),
    .so_ready       (so_ready),
    .so_mean        (so_mean),
    .so_var         (so_var),
    .so_layer       (so_layer),
    .so_last        (so_last),
    .so_abort       (so_abort),
    .so_slot_start  (so_slot_start),
    .so_slot_num    (so_slot_num),
    .ep_busy        (ep_busy)
  );

  node_soft_out u_soft_out (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .so_valid      (so_valid),
    .so_ready      (so_ready),
    .so_mean       (so_mean),
    .so_var        (so_var),
    .so_layer      (so_layer),
    .so_last       (so_last),
    .so_abort      (so_abort),
    .so_slot_start (so_slot_start),
    .so_slot_num   (so_slot_num),
    .soft_tdata    (soft_tdata),
    .soft_tvalid   (soft_tvalid),
    .soft_tready   (soft_tready),
    .soft_tlast    (soft_tlast),
    .abort_symbol  (abort_symbol)
  );

endmodule
