module panel_ingest (
  input  logic        fh_clk,
  input  logic        fh_rst_n,
  input  logic        fh_released,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [47:0] smp_tdata,
  input  logic        smp_tvalid,
  output logic        smp_tready,
  input  logic        smp_tlast,
  input  logic [3:0]  smp_tuser,

  output logic        sample_valid,
  output logic [47:0] sample_data,
  output logic [3:0]  sample_user,
  input  logic        sample_pop,

  output logic        flush_start,
  output logic        fh_reset,
  output logic        sts_abort
);

  // buffer word: [47:0] tdata, [48] tlast, [52:49] tuser
  logic [52:0] slice_data;
  logic        slice_valid;
  logic        slice_ready;

  logic [6:0]  write_binary;
  logic [6:0]  write_gray;
  logic [6:0]  write_binary_next;
  logic [6:0]  read_gray_fh;
  logic        full;
  logic        write;
  logic        flush_ack_fh;
  logic        wait_ack;

  logic [6:0]  read_binary;
  logic [6:0]  read_gray;
  logic [6:0]  read_binary_next;
  logic [6:0]  write_gray_core;
  logic        empty;
  logic        fh_rst_n_core;
  logic        fh_reset_seen;
  logic        flush_ack;
  logic        flushing;
  logic        read_issue;
  logic        read_pending;
  logic        output_ready;
  logic        output_valid;
  logic        output_rst_n;
  logic [63:0] buffer_data;
  logic [51:0] output_data;
  logic        unused_bits;

  // fh side input slice
  epd_skid_buffer #(
    .WIDTH (53)
  ) u_sample_slice (
    .clk       (fh_clk),
    .rst_n     (fh_rst_n),
    .in_valid  (smp_tvalid),
    .in_ready  (smp_tready),
    .in_data   ({smp_tuser, smp_tlast, smp_tdata}),
    .out_valid (slice_valid),
    .out_ready (slice_ready),
    .out_data  (slice_data)
  );

  // write side
  epd_sync2 #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk      (fh_clk),
    .async_in (read_gray),
    .sync_out (read_gray_fh)
  );

  epd_sync2 u_flush_ack_sync (
    .clk      (fh_clk),
    .async_in (flush_ack),
    .sync_out (flush_ack_fh)
  );

  assign full = write_gray == {~read_gray_fh[6:5], read_gray_fh[4:0]};
  assign slice_ready = !full && !wait_ack && !flush_ack_fh;
  assign write = slice_valid && slice_ready;
  assign write_binary_next = write_binary + 7'(write);

  // a reset of fh_clk leaves the write pointer alone until the core side
  // has stopped reading, so that no stale word is read after the clear
  always_ff @(posedge fh_clk) begin
    if (!fh_rst_n) begin
      wait_ack <= 1'b1;
    end else if (flush_ack_fh) begin
      wait_ack <= 1'b0;
    end
  end

  always_ff @(posedge fh_clk) begin
    if (flush_ack_fh) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge fh_clk) begin
    if (fh_rst_n) begin
      assert (!fh_released || !(write && full));
    end else begin
      assert (!(smp_tvalid && smp_tready));
    end
  end

  epd_rf_64x64_2clk u_buffer (
    .wr_clk  (fh_clk),
    .wr_en   (write),
    .wr_addr (write_binary[5:0]),
    .wr_data ({11'd0, slice_data}),
    .rd_clk  (core_clk),
    .rd_en   (read_issue),
    .rd_addr (read_binary[5:0]),
    .rd_data (buffer_data)
  );

  // read side
  epd_sync2 #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  epd_sync2 u_fh_reset_sync (
    .clk      (core_clk),
    .async_in (fh_rst_n),
    .sync_out (fh_rst_n_core)
  );

  assign fh_reset_seen = !fh_rst_n_core;
  assign fh_reset = fh_reset_seen;
  assign flush_start = fh_reset_seen && !flush_ack;
  assign flushing = fh_reset_seen || flush_ack;
  assign empty = read_gray == write_gray_core;

  // the acknowledge is held until the cleared write pointer has arrived. It
  // is kept out of the core reset so that a flush can complete during one.
  always_ff @(posedge core_clk) begin
    flush_ack <= fh_reset_seen || (flush_ack && write_gray_core != '0);
  end

  // words in flight and in the slice never exceed its two places. The read
  // side runs through a core reset, so that the control discards the words
  // and follows the slot starts among them.
  assign read_issue = !empty && !flushing && output_ready && !(output_valid && read_pending);
  assign read_binary_next = read_binary + 7'(read_issue);

  always_ff @(posedge core_clk) begin
    if (flushing) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (flushing) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_abort <= 1'b0;
    end else begin
      sts_abort <= flush_start;
    end
  end

  assign output_rst_n = !flushing;

  epd_skid_buffer #(
    .WIDTH (52)
  ) u_output_slice (
    .clk       (core_clk),
    .rst_n     (output_rst_n),
    .in_valid  (read_pending),
    .in_ready  (output_ready),
    .in_data   ({buffer_data[52:49], buffer_data[47:0]}),
    .out_valid (output_valid),
    .out_ready (sample_pop),
    .out_data  (output_data)
  );

  // tlast is kept in the word but the core side counts beats instead
  assign unused_bits = ^{buffer_data[63:53], buffer_data[48]};

  assign sample_valid = output_valid;
  assign sample_user = output_data[51:48];
  assign sample_data = output_data[47:0];

endmodule
