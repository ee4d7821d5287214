`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 6;
  parameter int CYCLES = 700;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int unsigned length [CHAINS];
  logic inverted [CHAINS];
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // all clocks run together at 100 MHz in shift
`ifdef NODE
  epd_node dut (
    .core_clk   (clk),
    .cfg_clk    (clk),
    .fh_clk     (clk),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .fh_rst_n   (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  epd_panel dut (
    .core_clk   (clk),
    .fh_clk     (clk),
    .core_rst_n (1'b1),
    .fh_rst_n   (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // traced length and polarity of each chain
  initial begin
    string path;
    int file;
    int index;
    int flops;
    int odd;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", index, flops, odd) == 3) begin
      length[index] = flops;
      inverted[index] = odd[0];
    end
    $fclose(file);
  end

  // shift a random pattern, recording what goes in and what comes out
  initial begin
    integer seed;
    seed = 7;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = $random(seed) & 1;
        scan_in[chain] = sent[chain][cycle];
      end
    end
    check();
    $finish;
  end

  // a bit sent in cycle t must appear at scan_out in cycle t + length
  function automatic bit comes_out(input int chain, input int delay, input logic polarity);
    if (delay > CYCLES - 64) begin
      return 0;
    end
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic check();
    int failed;
    int found;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("FAIL chain %0d has no traced length", chain);
        failed++;
      end else if (comes_out(chain, length[chain], inverted[chain])) begin
        if (inverted[chain]) begin
          $display("pass chain %0d: %0d cycles, inverted", chain, length[chain]);
        end else begin
          $display("pass chain %0d: %0d cycles, upright", chain, length[chain]);
        end
      end else begin
        found = -1;
        for (int delay = 0; delay <= CYCLES - 64 && found < 0; delay++) begin
          if (comes_out(chain, delay, 1'b0) || comes_out(chain, delay, 1'b1)) begin
            found = delay;
          end
        end
        if (found < 0) begin
          $display("FAIL chain %0d: the pattern never comes out (traced %0d flops)", chain, length[chain]);
        end else begin
          $display("FAIL chain %0d: the pattern comes out after %0d cycles, traced %0d flops", chain, found, length[chain]);
        end
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan_shift: all %0d chains passed", CHAINS);
    end else begin
      $display("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end
  endtask

endmodule
