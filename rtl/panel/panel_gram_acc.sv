module panel_gram_acc
  import epd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  released,
  input  logic                  flush,
  input  logic                  flush_parity,

  // room for the next set of results
  input  logic                  reserve,
  input  logic                  reserve_data,
  output logic                  room_gram,
  output logic                  room_data,

  // finished partials from the lanes
  input  logic [LANES*60-1:0]   lane_lower,
  input  logic [LANES*60-1:0]   lane_upper,
  input  logic                  lane_done,
  input  logic                  set_gram,
  input  logic                  set_first,
  input  logic                  set_last,
  input  logic                  set_parity,

  // queue output into the link slice
  output logic [63:0]           out_data,
  output logic                  out_valid,
  input  logic                  link_ready,
  input  logic                  link_valid
);

  localparam int DEPTH = 128;

  // words reserved for results, so that a set starts only when it fits.
  // A flush cuts the sets still in the lanes, so it returns their words and
  // keeps those queued or draining, which may belong to the previous slot.
  logic [7:0] level;
  logic [3:0] reserve_size;
  logic       read_issue;
  logic [7:0] level_kept;

  assign reserve_size = reserve_data ? 4'(2 * LANES) : 4'(LANES);
  assign room_gram = level <= 8'(DEPTH - LANES);
  assign room_data = level <= 8'(DEPTH - 2 * LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
    end else if (flush) begin
      level <= level_kept;
    end else begin
      level <= level + (reserve ? 8'(reserve_size) : 8'd0) - 8'(read_issue);
    end
  end

  // drain of a finished set, one word a cycle in stream order
  logic       drain_busy;
  logic [3:0] drain_index;
  logic [3:0] drain_size;
  logic [2:0] drain_lane;
  logic       drain_upper;
  logic [59:0] drain_value;
  logic       entry_first;
  logic       entry_last;

  assign drain_size = set_gram ? 4'(LANES) : 4'(2 * LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_index <= '0;
    end else if (lane_done) begin
      drain_busy <= 1'b1;
      drain_index <= '0;
    end else if (drain_busy) begin
      drain_busy <= drain_index != drain_size - 4'd1;
      drain_index <= drain_index + 4'd1;
    end
  end

  assign drain_upper = drain_index >= 4'(LANES);
  assign drain_lane = drain_upper ? 3'(drain_index - 4'(LANES)) : 3'(drain_index);
  assign drain_value = drain_upper ? lane_upper[60*drain_lane +: 60] : lane_lower[60*drain_lane +: 60];

  // the set flags stay put from the last read of a set until the last read
  // of the next, at least 32 cycles, which covers this drain
  assign entry_first = set_first && drain_index == 4'd0;
  assign entry_last = set_gram ? (set_last && drain_index == 4'(LANES - 1)) : (drain_index == 4'(2 * LANES - 1));

  // queue
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_pending;
  logic        empty;

  assign empty = write_pointer == read_pointer;

  // issue a read only when the slice can take its word a cycle later
  assign read_issue = !empty && link_ready && !(link_valid && read_pending) && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      if (drain_busy) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      read_pending <= read_issue;
    end
  end

  epd_rf_128x64 u_queue (
    .clk     (clk),
    .rd_en   (read_issue),
    .rd_addr (read_pointer[6:0]),
    .rd_data (out_data),
    .wr_en   (drain_busy),
    .wr_addr (write_pointer[6:0]),
    .wr_data ({set_parity, entry_last, entry_first, set_gram, drain_value})
  );

  // the flushed slot's words still queued are dropped at the output, so
  // that none reaches the top after its abort has ended
  logic drop_active;
  logic drop_parity;
  logic drop_word;

  assign drop_word = drop_active && out_data[63] == drop_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_active <= 1'b0;
      drop_parity <= 1'b0;
    end else if (flush) begin
      drop_active <= 1'b1;
      drop_parity <= flush_parity;
    end else if ((empty && !drain_busy && !read_pending) || (read_pending && !drop_word)) begin
      drop_active <= 1'b0;
    end
  end

  assign out_valid = read_pending && !drop_word;

  assign level_kept = 8'(write_pointer - read_pointer) - 8'(read_issue)
                    + (lane_done ? 8'(drain_size) + 8'(drain_busy) : (drain_busy ? 8'(drain_size - drain_index) : 8'd0));

  always_ff @(posedge clk) begin
    if (rst_n && released && !flush) begin
      assert (level <= 8'(DEPTH));
      assert (8'(write_pointer - read_pointer) <= level);
    end
  end

endmodule
