module node_reset (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic fh_rst_n,
  input  logic test_mode,
  output logic core_rst_sync_n,
  output logic cfg_rst_sync_n,
  output logic core_released,
  output logic fh_reset_core
);

  epd_reset_sync u_core_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_sync_n),
    .released    (core_released)
  );

  epd_reset_sync u_cfg_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (cfg_rst_sync_n),
    .released    ()
  );

  // fh reset as seen on core_clk, for the stream history only
  logic fh_rst_n_core;

  epd_sync2 u_fh_sync (
    .clk      (core_clk),
    .async_in (fh_rst_n),
    .sync_out (fh_rst_n_core)
  );

  assign fh_reset_core = !fh_rst_n_core;

endmodule
