`timescale 1ns/1ps

package epd_tb_pkg;

  localparam int SLOT_SYMBOLS_PER_GROUP = 14 * 48;
  localparam int SAMPLE_PATTERNS = 96;
  localparam int CHAN_BEATS_PER_GROUP = 128;
  localparam int SAMPLE_BEATS_PER_SYMBOL = 16;
  localparam int MAX_CASE_SLOTS = 11;

  // master tasks drive this long after an edge, because a task resumed on an edge can race the design's sampling of it
  localparam real DRIVE_DELAY_NS = 0.1;

  // register map
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_GROUPS = 6'h04;
  localparam logic [5:0] ADDR_NOISE_VAR = 6'h08;
  localparam logic [5:0] ADDR_DAMPING = 6'h0C;
  localparam logic [5:0] ADDR_SCALE = 6'h10;
  localparam logic [5:0] ADDR_STATUS = 6'h14;
  localparam logic [5:0] ADDR_DROPS = 6'h18;
  localparam logic [5:0] ADDR_ID = 6'h1C;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic string test_name();
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    return name;
  endfunction

  function automatic int unsigned test_seed();
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  // a run may chain several tests of one case, as in +test=reset_fh+reset_slot_end
  function automatic string first_test(string name);
    for (int i = 0; i < name.len(); i++)
      if (name[i] == "+")
        return name.substr(0, i - 1);
    return name;
  endfunction

  function automatic string case_of_test(string name);
    case (first_test(name))
      "full8": return "g8";
      "cfg_change": return "cfg2";
      "backpressure": return "edge";
      "sample_lag", "slot_agree", "core_lag", "core_lag_long", "core_lag_start", "core_lag_start_enabled",
        "late_channel", "late_channel_core", "late_channel_far", "late_channel_waiting", "late_start",
        "late_start_core", "start_newer", "start_older": return "channel11";
      default: return "g1";
    endcase
  endfunction

  function automatic string case_file(string file_name);
    return {"tests/cases/", case_of_test(test_name()), "/", file_name};
  endfunction

  // With one group in every slot of the case, the subcarrier-symbols of a slot all see one channel, so
  // each slot can start at its own sample pattern. That makes a slot detected with the samples of another
  // slot differ from the reference, even where the two slots carry the same channel.
  function automatic int pattern_shift(int slot, bit one_group);
    int shift;
    if (!one_group)
      return 0;
    shift = (slot * 37) % SAMPLE_PATTERNS;
    return (shift < 0) ? shift + SAMPLE_PATTERNS : shift;
  endfunction

  function automatic int lcm(int a, int b);
    int x;
    int y;
    int t;
    x = a;
    y = b;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return a / x * b;
  endfunction

  function automatic int unsigned mix_seed(int unsigned seed, int unsigned salt);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + salt * 32'h85EB_CA6B + 32'h2545_F491;
    if (state == 0)
      state = 32'h1234_5678;
    return state;
  endfunction

  function automatic int unsigned xorshift(int unsigned state);
    int unsigned next;
    next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

endpackage
