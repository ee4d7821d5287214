`timescale 1ns/1ps

module soft_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast,
  input  int          ready_percent,
  input  logic        stall,
  input  int          slot_limit,
  input  int          symbol_limit,
  input  logic        restart,
  output int          slot,
  output int          symbol,
  output logic        done,
  output int          errors
);

  import epd_tb_pkg::*;

  localparam int MAX_SLOTS = 64;
  localparam int MEASURE_SKIP = 32;

  localparam int CASE_ENTRIES = 4096;

  logic [47:0] expected [0:MAX_CASE_SLOTS*CASE_ENTRIES-1];
  logic [31:0] params [0:6*MAX_CASE_SLOTS-1];
  int case_slots;
  int groups [MAX_CASE_SLOTS];
  int period [MAX_CASE_SLOTS];
  logic [2:0] first_number;
  bit one_group;

  int eligible_below;
  bit may_abort [MAX_SLOTS];
  bit absent [MAX_SLOTS];
  bit lost [MAX_SLOTS];
  int recovery_from;
  int recovery_below;
  int layer_position;
  bit symbol_abort;
  bit slot_aborted;
  bit pending;
  logic [63:0] pending_data;
  logic pending_last;
  logic rst_n_last;
  int unsigned random_state;
  longint cycle;

  // per-slot record, read by the testbench top
  longint slot_last_cycle [MAX_SLOTS];
  longint measure_start_cycle [MAX_SLOTS];
  longint measure_end_cycle [MAX_SLOTS];
  int slot_symbols [MAX_SLOTS];
  int slot_flagged [MAX_SLOTS];
  int flagged_total;
  int recovered;
  longint beats_total;

  function automatic int unsigned random_next();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int symbols_in_slot(int index);
    return SLOT_SYMBOLS_PER_GROUP * groups[index % case_slots];
  endfunction

  // the last slot may be cut to its first symbol_limit subcarrier-symbols
  function automatic int symbols_checked(int index);
    if (index == slot_limit - 1 && symbol_limit > 0 && symbol_limit < symbols_in_slot(index))
      return symbol_limit;
    return symbols_in_slot(index);
  endfunction

  function automatic logic [2:0] slot_number(int index);
    return first_number + 3'(index);
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t soft slot %0d symbol %0d layer %0d: %s", $realtime, slot, symbol, layer_position, message);
  endtask

  // slots below the bound may end early or carry the abort flag
  task automatic mark_abort(int bound);
    if (bound > eligible_below)
      eligible_below = bound;
  endtask

  // this slot alone may end early or carry the abort flag
  task automatic mark_abort_slot(int index);
    may_abort[index] = 1;
  endtask

  // no subcarrier-symbol of this slot can come out, so a slot number that matches it belongs to a later slot
  task automatic mark_absent(int index);
    absent[index] = 1;
  endtask

  // This slot cannot be detected, because its samples or a panel's channel are gone. Its subcarrier-symbols
  // may only come out with the abort flag, so a valid one with its slot number belongs to a later slot.
  task automatic mark_lost(int index);
    lost[index] = 1;
  endtask

  // Slots from the first to below the bound may be lost until one of them sends a valid subcarrier-symbol,
  // which is kept in recovered. From that slot on none may be lost unless a later mark allows it.
  task automatic expect_recovery(int first, int bound);
    recovery_from = first;
    recovery_below = bound;
    recovered = -1;
  endtask

  function automatic bit abort_allowed(int index);
    if (index < eligible_below || may_abort[index] || lost[index])
      return 1;
    return index >= recovery_from && index < recovery_below && (recovered < 0 || index < recovered);
  endfunction

  // slots that a subcarrier-symbol with this abort flag cannot belong to
  function automatic bit passed_over(int index, bit flag_abort);
    return absent[index] || (lost[index] && !flag_abort);
  endfunction

  task automatic clear_slots();
    slot = 0;
    symbol = 0;
    done = 1'b0;
    eligible_below = 0;
    recovery_from = MAX_SLOTS;
    recovery_below = 0;
    recovered = -1;
    layer_position = 0;
    symbol_abort = 0;
    slot_aborted = 0;
    pending = 0;
    for (int j = 0; j < MAX_SLOTS; j++) begin
      may_abort[j] = 0;
      absent[j] = 0;
      lost[j] = 0;
      slot_last_cycle[j] = -1;
      measure_start_cycle[j] = -1;
      measure_end_cycle[j] = -1;
      slot_symbols[j] = 0;
      slot_flagged[j] = 0;
    end
  endtask

  task automatic start_symbol(logic [2:0] number, bit flag_abort);
    int original;
    int skipped;
    original = slot;
    skipped = 0;
    while (number != slot_number(slot) || passed_over(slot, flag_abort) || symbol >= symbols_in_slot(slot)) begin
      if (symbol < symbols_in_slot(slot) && !absent[slot] && !abort_allowed(slot))
        report($sformatf("slot %0d ended after %0d of %0d subcarrier-symbols with no abort",
                         slot, symbol, symbols_in_slot(slot)));
      if (!passed_over(slot, flag_abort))
        skipped++;
      slot++;
      symbol = 0;
      slot_aborted = 0;
      if (slot >= slot_limit || skipped > 8) begin
        slot = original;
        report($sformatf("slot number %0d matches no expected slot", number));
        break;
      end
    end
    symbol_abort = flag_abort;
    if (flag_abort) begin
      if (!abort_allowed(slot))
        report("abort flag set in a slot that was not aborted");
      slot_aborted = 1;
      slot_flagged[slot]++;
      flagged_total++;
    end else if (slot_aborted) begin
      report("subcarrier-symbol without the abort flag after aborted ones in the same slot");
    end

    if (!flag_abort && recovered < 0 && slot >= recovery_from)
      recovered = slot;
  endtask

  task automatic take_beat();
    logic [2:0] layer;
    logic [2:0] number;
    bit flag_abort;
    bit flag_start;
    int entry;
    int shift;
    logic [47:0] want;
    layer = tdata[50:48];
    flag_abort = tdata[51];
    flag_start = tdata[52];
    number = tdata[55:53];
    beats_total++;

    if (done) begin
      report("soft beat after the last expected slot");
      return;
    end
    if (layer_position == 0)
      start_symbol(number, flag_abort);

    if (layer != 3'(layer_position))
      report($sformatf("layer field %0d", layer));
    if (flag_abort != symbol_abort)
      report("abort flag changes within a subcarrier-symbol");
    if (flag_start != (symbol == 0))
      report($sformatf("slot-start flag %0d", flag_start));
    if (number != slot_number(slot))
      report($sformatf("slot number %0d, expected %0d", number, slot_number(slot)));
    if (tdata[63:56] != 8'h00)
      report($sformatf("bits 63:56 are %02h", tdata[63:56]));
    if (tlast != (layer_position == 7))
      report($sformatf("soft_tlast %0d", tlast));
    if (!symbol_abort) begin
      shift = pattern_shift(slot, one_group);
      entry = ((symbol + shift) % period[slot % case_slots]) * 8 + layer_position;
      want = expected[(slot % case_slots) * CASE_ENTRIES + entry];
      if (tdata[47:0] != want)
        report($sformatf("soft_tdata[47:0] %012h, expected %012h (mean %04h %04h, variance %04h)",
                         tdata[47:0], want, want[15:0], want[31:16], want[47:32]));
    end

    layer_position++;
    if (layer_position == 8) begin
      layer_position = 0;
      if (symbol == MEASURE_SKIP)
        measure_start_cycle[slot] = cycle;
      if (symbol == symbols_checked(slot) - MEASURE_SKIP)
        measure_end_cycle[slot] = cycle;
      slot_last_cycle[slot] = cycle;
      symbol++;
      slot_symbols[slot] = symbol;
      if (slot == slot_limit - 1 && symbol == symbols_checked(slot))
        done = 1'b1;
    end
  endtask

  // load the case
  initial begin
    for (int i = 0; i < 6 * MAX_CASE_SLOTS; i++)
      params[i] = '0;
    for (int i = 0; i < MAX_CASE_SLOTS * CASE_ENTRIES; i++)
      expected[i] = '0;
    $readmemh(case_file("params.hex"), params);
    case_slots = int'(params[5]);
    one_group = 1;
    for (int s = 0; s < MAX_CASE_SLOTS; s++) begin
      groups[s] = (s < case_slots) ? int'(params[6*s]) : 1;
      period[s] = lcm(48 * groups[s], SAMPLE_PATTERNS);
      if (groups[s] != 1)
        one_group = 0;
    end
    for (int s = 0; s < case_slots; s++)
      $readmemh(case_file($sformatf("soft_s%0d.hex", s)), expected, s * CASE_ENTRIES);
    first_number = params[4][2:0];
  end

  // sink and check
  initial begin
    random_state = mix_seed(test_seed(), 32'h300);
    tready = 1'b0;
    errors = 0;
    clear_slots();
    pending_data = '0;
    pending_last = 1'b0;
    rst_n_last = 1'b0;
    cycle = 0;
    flagged_total = 0;
    beats_total = 0;
  end

  always @(posedge clk) begin
    cycle++;

    if (restart) begin
      random_state = mix_seed(test_seed(), 32'h300);
      clear_slots();
    end

    // a core reset may cut a subcarrier-symbol short
    if (rst_n && !rst_n_last && layer_position != 0) begin
      if (!abort_allowed(slot))
        report("subcarrier-symbol cut short by a core reset in a slot that was not aborted");
      layer_position = 0;
      symbol++;
    end

    if (enable) begin
      if (pending && rst_n && !(tvalid && tdata == pending_data && tlast == pending_last))
        report("soft_tvalid, soft_tdata or soft_tlast changed before the beat was taken");
      if (tvalid && tready)
        take_beat();
    end
    pending = enable && rst_n && tvalid && !tready;
    pending_data = tdata;
    pending_last = tlast;
    rst_n_last = rst_n;

    // a cut slot ends with the stream held, so that no beat after it is taken
    tready <= !stall && !(done && symbols_checked(slot) < symbols_in_slot(slot)) &&
              (ready_percent >= 100 || (random_next() % 100) < ready_percent);
  end

endmodule
