`timescale 1ns/1ps

module reset_monitor #(
  parameter int PORTS = 1,
  parameter string DOMAIN = "core"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] handshake,
  output int               errors,
  output int               resets
);

  int low_edges;
  int high_edges;
  bit reset_seen;

  task automatic report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t %s reset: %s", $realtime, DOMAIN, message);
  endtask

  // a handshake may still complete on the first two edges after the reset input falls,
  // and the internal reset is released on the fourth edge after it rises at the earliest
  initial begin
    errors = 0;
    resets = 0;
    low_edges = 0;
    high_edges = 0;
    reset_seen = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (low_edges == 0)
        resets++;
      low_edges++;
      high_edges = 0;
      reset_seen = 1;
      if (low_edges >= 3 && |handshake)
        report($sformatf("handshake %b on edge %0d after the reset input fell", handshake, low_edges));
    end else begin
      low_edges = 0;
      if (reset_seen) begin
        high_edges++;
        if (high_edges <= 4 && |handshake)
          report($sformatf("handshake %b on edge %0d after the reset input rose", handshake, high_edges));
      end
    end
  end

endmodule
