module panel_link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [63:0] psum_data,
  output logic        psum_valid,
  input  logic        psum_ready,
  output logic        psum_last,
  output logic        psum_gram,
  output logic        psum_first,
  output logic        psum_slot
);

  // queue word: [29:0] I, [59:30] Q, [60] gram, [61] first, [62] last, [63] slot
  logic        main_full;
  logic        spare_full;
  logic        ready_q;
  logic [3:0]  main_flags;
  logic [3:0]  spare_flags;
  logic [59:0] main_value;
  logic [59:0] spare_value;
  logic        accept;
  logic        main_free;
  logic        main_load;
  logic        spare_load;
  logic        main_clk;
  logic        spare_clk;

  assign in_ready = ready_q & rst_n;
  assign psum_valid = main_full & rst_n;

  assign accept = in_valid && in_ready;
  assign main_free = !main_full || psum_ready;
  assign main_load = main_free && (spare_full || accept);
  assign spare_load = !main_free && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_full <= 1'b0;
      spare_full <= 1'b0;
      ready_q <= 1'b1;
      main_flags <= '0;
      spare_flags <= '0;
    end else begin
      if (main_free) begin
        main_full <= spare_full || accept;
        spare_full <= 1'b0;
        ready_q <= 1'b1;
      end else if (accept) begin
        spare_full <= 1'b1;
        ready_q <= 1'b0;
      end
      if (main_load) begin
        main_flags <= spare_full ? spare_flags : in_data[63:60];
      end
      if (spare_load) begin
        spare_flags <= in_data[63:60];
      end
    end
  end

  // the payload changes about once in eight cycles, so it is clock gated
  epd_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  epd_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_value <= spare_full ? spare_value : in_data[59:0];
  end

  always_ff @(posedge spare_clk) begin
    spare_value <= in_data[59:0];
  end

  assign psum_data = {{2{main_value[59]}}, main_value[59:30], {2{main_value[29]}}, main_value[29:0]};
  assign psum_gram = main_flags[0];
  assign psum_first = main_flags[1];
  assign psum_last = main_flags[2];
  assign psum_slot = main_flags[3];

endmodule
