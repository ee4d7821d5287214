module panel_chan_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] chan_tdata,
  input  logic        chan_tvalid,
  output logic        chan_tready,
  input  logic        chan_tlast,
  input  logic [3:0]  chan_tuser,

  input  logic        room_many,
  input  logic        room_one,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic [3:0]  beat_user
);

  logic ready_q;
  logic accept;

  // the store takes a beat in every cycle of the load, so ready depends only
  // on the beats still needed and a single register stage is a full slice
  assign chan_tready = ready_q & rst_n;
  assign accept = chan_tvalid & chan_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready_q <= room_many || (room_one && !accept);
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= chan_tdata;
    beat_last <= chan_tlast;
    beat_user <= chan_tuser;
  end

  // no transfer while the core domain is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert (!(chan_tvalid && chan_tready));
    end
  end

endmodule
