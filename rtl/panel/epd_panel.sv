module epd_panel
  import epd_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    fh_clk,
  input  logic                    fh_rst_n,

  input  logic [47:0]             smp_tdata,
  input  logic                    smp_tvalid,
  output logic                    smp_tready,
  input  logic                    smp_tlast,
  input  logic [3:0]              smp_tuser,

  input  logic [63:0]             chan_tdata,
  input  logic                    chan_tvalid,
  output logic                    chan_tready,
  input  logic                    chan_tlast,
  input  logic [3:0]              chan_tuser,

  output logic [63:0]             psum_data,
  output logic                    psum_valid,
  input  logic                    psum_ready,
  output logic                    psum_last,
  output logic                    psum_gram,
  output logic                    psum_first,
  output logic                    psum_slot,

  input  logic                    ctl_slot_start,
  input  logic                    ctl_slot_parity,
  input  logic [3:0]              ctl_num_groups,
  input  logic                    ctl_enable,
  input  logic                    ctl_abort,
  input  logic [2:0]              ctl_slot_floor,
  input  logic                    ctl_floor_valid,
  output logic                    sts_slot_done,
  output logic                    sts_abort,
  output logic [7:0]              sts_drop_count,
  output logic                    sts_slot_taken,
  output logic [2:0]              sts_slot_number,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [PANEL_CHAINS-1:0] scan_in,
  output logic [PANEL_CHAINS-1:0] scan_out
);

  logic core_rst_n_sync;
  logic fh_rst_n_sync;
  logic core_released;
  logic fh_released;

  epd_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n_sync),
    .released    (core_released)
  );

  epd_reset_sync u_fh_reset (
    .clk         (fh_clk),
    .rst_n_async (fh_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (fh_rst_n_sync),
    .released    (fh_released)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // a group count of 8 arrives as 4'b1000 and is taken modulo 8
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, ctl_num_groups[3]};

  // samples
  logic        sample_valid;
  logic [47:0] sample_data;
  logic [3:0]  sample_user;
  logic        sample_pop;
  logic        sample_flush;
  logic        fh_reset;
  logic        flush_abort;
  logic        realign;

  panel_ingest u_ingest (
    .fh_clk       (fh_clk),
    .fh_rst_n     (fh_rst_n_sync),
    .fh_released  (fh_released),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .smp_tdata    (smp_tdata),
    .smp_tvalid   (smp_tvalid),
    .smp_tready   (smp_tready),
    .smp_tlast    (smp_tlast),
    .smp_tuser    (smp_tuser),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_user  (sample_user),
    .sample_pop   (sample_pop),
    .flush_start  (sample_flush),
    .fh_reset     (fh_reset),
    .sts_abort    (flush_abort)
  );

  // channel beats
  logic        chan_valid;
  logic [63:0] chan_data;
  logic        chan_last;
  logic [3:0]  chan_user;
  logic        chan_room_many;
  logic        chan_room_one;

  panel_chan_rx u_chan_rx (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .chan_tdata  (chan_tdata),
    .chan_tvalid (chan_tvalid),
    .chan_tready (chan_tready),
    .chan_tlast  (chan_tlast),
    .chan_tuser  (chan_tuser),
    .room_many   (chan_room_many),
    .room_one    (chan_room_one),
    .beat_valid  (chan_valid),
    .beat_data   (chan_data),
    .beat_last   (chan_last),
    .beat_user   (chan_user)
  );

  // control
  logic [3:0]  store_banks;
  logic        store_write;
  logic [7:0]  store_addr;
  logic [63:0] store_wdata;
  logic        store_upper;
  logic        store_all;
  logic        read_valid;
  logic        read_gram;
  logic        read_first;
  logic        read_last;
  logic        read_half;
  logic [3:0]  read_round;
  logic [31:0] read_sample;
  logic        room_gram;
  logic        room_data;
  logic        reserve;
  logic        reserve_data;
  logic        flush;
  logic        flush_parity;
  logic        set_gram;
  logic        set_first;
  logic        set_last;
  logic        set_parity;

  panel_ctrl u_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .released        (core_released),
    .ctl_slot_start  (ctl_slot_start),
    .ctl_slot_parity (ctl_slot_parity),
    .ctl_num_groups  (ctl_num_groups[2:0]),
    .ctl_enable      (ctl_enable),
    .ctl_abort       (ctl_abort),
    .ctl_slot_floor  (ctl_slot_floor),
    .ctl_floor_valid (ctl_floor_valid),
    .sts_slot_done   (sts_slot_done),
    .realign         (realign),
    .sts_drop_count  (sts_drop_count),
    .sts_slot_taken  (sts_slot_taken),
    .sts_slot_number (sts_slot_number),
    .chan_valid      (chan_valid),
    .chan_data       (chan_data),
    .chan_last       (chan_last),
    .chan_user       (chan_user),
    .chan_room_many  (chan_room_many),
    .chan_room_one   (chan_room_one),
    .sample_flush    (sample_flush),
    .fh_reset        (fh_reset),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_user     (sample_user),
    .sample_pop      (sample_pop),
    .store_banks     (store_banks),
    .store_write     (store_write),
    .store_addr      (store_addr),
    .store_wdata     (store_wdata),
    .store_upper     (store_upper),
    .store_all       (store_all),
    .read_valid      (read_valid),
    .read_gram       (read_gram),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_half       (read_half),
    .read_round      (read_round),
    .read_sample     (read_sample),
    .room_gram       (room_gram),
    .room_data       (room_data),
    .reserve         (reserve),
    .reserve_data    (reserve_data),
    .flush           (flush),
    .flush_parity    (flush_parity),
    .set_gram        (set_gram),
    .set_first       (set_first),
    .set_last        (set_last),
    .set_parity      (set_parity)
  );

  assign sts_abort = flush_abort || realign;

  // channel store
  logic [255:0] read_data;
  logic         read_issued;

  panel_chan_store u_chan_store (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .cmd_banks    (store_banks),
    .cmd_write    (store_write),
    .cmd_addr     (store_addr),
    .cmd_wdata    (store_wdata),
    .select_upper (store_upper),
    .select_all   (store_all),
    .read_data    (read_data),
    .read_issued  (read_issued)
  );

  // lanes
  logic [LANES-1:0]       operand_valid;
  logic [LANES-1:0]       result_done;
  logic [LANES*60-1:0]    lane_lower;
  logic [LANES*60-1:0]    lane_upper;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    panel_lane #(
      .INDEX (lane)
    ) u_lane (
      .clk           (core_clk),
      .rst_n         (core_rst_n_sync),
      .flush         (flush),
      .scan_en       (scan_en),
      .read_data     (read_data),
      .read_sample   (read_sample),
      .read_valid    (read_valid),
      .read_gram     (read_gram),
      .read_first    (read_first),
      .read_last     (read_last),
      .read_half     (read_half),
      .read_round    (read_round),
      .operand_valid (operand_valid[lane]),
      .result_lower  (lane_lower[60*lane +: 60]),
      .result_upper  (lane_upper[60*lane +: 60]),
      .result_done   (result_done[lane])
    );
  end

  // partial-sum queue and link
  logic [63:0] queue_data;
  logic        queue_valid;
  logic        link_ready;

  panel_gram_acc u_gram_acc (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .released     (core_released),
    .flush        (flush),
    .flush_parity (flush_parity),
    .reserve      (reserve),
    .reserve_data (reserve_data),
    .room_gram    (room_gram),
    .room_data    (room_data),
    .lane_lower   (lane_lower),
    .lane_upper   (lane_upper),
    .lane_done    (result_done[0]),
    .set_gram     (set_gram),
    .set_first    (set_first),
    .set_last     (set_last),
    .set_parity   (set_parity),
    .out_data     (queue_data),
    .out_valid    (queue_valid),
    .link_ready   (link_ready),
    .link_valid   (psum_valid)
  );

  panel_link_tx u_link_tx (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .scan_en    (scan_en),
    .in_data    (queue_data),
    .in_valid   (queue_valid),
    .in_ready   (link_ready),
    .psum_data  (psum_data),
    .psum_valid (psum_valid),
    .psum_ready (psum_ready),
    .psum_last  (psum_last),
    .psum_gram  (psum_gram),
    .psum_first (psum_first),
    .psum_slot  (psum_slot)
  );

  // the lane operand register is loaded exactly three cycles after the
  // address register of its read, and every lane moves in step
  logic [2:0] read_age;
  logic [2:0] flush_age;

  always_ff @(posedge core_clk) begin
    read_age <= {read_age[1:0], read_issued};
    flush_age <= {flush_age[1:0], flush || !core_rst_n_sync};
    if (core_rst_n_sync && core_released && flush_age == 3'b000) begin
      assert (operand_valid[0] == read_age[2]);
    end
    if (core_rst_n_sync && core_released) begin
      assert (operand_valid == {LANES{operand_valid[0]}});
      assert (result_done == {LANES{result_done[0]}});
    end
  end

endmodule
