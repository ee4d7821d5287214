`timescale 1ns/1ps

module sample_source #(
  parameter int PANEL = 0
) (
  input  logic        clk,
  output logic [47:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic [3:0]  tuser,
  input  int          gap_percent,
  input  logic        pause,
  input  logic        hold,
  input  logic        hold_end,
  input  int          jump_count,
  input  int          jump_slot,
  input  int          jump_lead,
  input  logic        jump_keep,
  input  int          tail_beats,
  input  int          skip_slot,
  input  logic        restart,
  input  int          slot_limit,
  output int          slot,
  output int          symbol,
  output int          beat,
  output logic        started
);

  import epd_tb_pkg::*;

  logic [47:0] patterns [0:SAMPLE_PATTERNS*SAMPLE_BEATS_PER_SYMBOL-1];
  logic [31:0] params [0:6*MAX_CASE_SLOTS-1];
  int case_slots;
  int groups [MAX_CASE_SLOTS];
  logic [2:0] first_number;
  bit one_group;
  int unsigned random_state;
  int seen_jump;
  bit offering;
  int shift;

  function automatic int unsigned random_next();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int case_slot(int index);
    return ((index % case_slots) + case_slots) % case_slots;
  endfunction

  function automatic int symbols_in_slot(int index);
    return SLOT_SYMBOLS_PER_GROUP * groups[case_slot(index)];
  endfunction

  // a jump never goes back, nor restarts a slot that has begun
  function automatic bit may_jump(int target);
    return target > slot || (target == slot && symbol == 0 && beat == 0);
  endfunction

  function automatic bit may_offer();
    if (pause || slot >= slot_limit)
      return 0;
    if (hold && symbol == 0 && beat == 0)
      return 0;
    if (hold_end && symbol == symbols_in_slot(slot) - 1 && beat == SAMPLE_BEATS_PER_SYMBOL - 1)
      return 0;
    return (random_next() % 100) >= gap_percent;
  endfunction

  // load the case
  initial begin
    for (int i = 0; i < 6 * MAX_CASE_SLOTS; i++)
      params[i] = '0;
    $readmemh(case_file("params.hex"), params);
    $readmemh(case_file($sformatf("smp_p%0d.hex", PANEL)), patterns);
    case_slots = int'(params[5]);
    one_group = 1;
    for (int s = 0; s < MAX_CASE_SLOTS; s++) begin
      groups[s] = (s < case_slots) ? int'(params[6*s]) : 0;
      if (s < case_slots && groups[s] != 1)
        one_group = 0;
    end
    first_number = params[4][2:0];
  end

  // stream
  initial begin
    random_state = mix_seed(test_seed(), 32'h200 + PANEL);
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = '0;
    slot = 0;
    symbol = 0;
    beat = 0;
    started = 1'b0;
    seen_jump = 0;
    offering = 0;
  end

  always @(posedge clk) begin
    if (restart) begin
      random_state = mix_seed(test_seed(), 32'h200 + PANEL);
      slot = 0;
      symbol = 0;
      beat = 0;
      seen_jump = jump_count;
      offering = 0;
    end

    if (tvalid && tready && !restart) begin
      offering = 0;
      beat++;
      if (beat == SAMPLE_BEATS_PER_SYMBOL) begin
        beat = 0;
        symbol++;
        if (symbol == symbols_in_slot(slot)) begin
          symbol = 0;
          slot++;
        end
      end
    end

    // a beat on offer is never withdrawn, so a jump waits until it is taken. A source that keeps
    // its place goes on with the slot whose start it has already sent.
    if (jump_count != seen_jump && jump_keep) begin
      seen_jump = jump_count;
    end else if (jump_count != seen_jump && !offering) begin
      seen_jump = jump_count;
      if (may_jump(jump_slot + jump_lead)) begin
        slot = jump_slot + jump_lead;
        symbol = 0;
        beat = 0;

        // the end of an older slot ahead of the new one
        if (tail_beats > 0) begin
          slot--;
          symbol = symbols_in_slot(slot) - (tail_beats + SAMPLE_BEATS_PER_SYMBOL - 1) / SAMPLE_BEATS_PER_SYMBOL;
          beat = (SAMPLE_BEATS_PER_SYMBOL - tail_beats % SAMPLE_BEATS_PER_SYMBOL) % SAMPLE_BEATS_PER_SYMBOL;
        end
      end
    end

    // a slot lost upstream
    if (slot == skip_slot && symbol == 0 && beat == 0 && !offering)
      slot++;

    // the slot number field is only read on a slot-start beat, so other beats carry noise there
    shift = pattern_shift(slot, one_group);
    if (!offering && !restart && may_offer()) begin
      tdata <= patterns[((symbol + shift) % SAMPLE_PATTERNS) * SAMPLE_BEATS_PER_SYMBOL + beat];
      tlast <= beat == SAMPLE_BEATS_PER_SYMBOL - 1;
      if (symbol == 0 && beat == 0)
        tuser <= {first_number + 3'(slot), 1'b1};
      else
        tuser <= {3'(random_next()), 1'b0};
      offering = 1;
    end
    tvalid <= offering;
    started = offering || symbol != 0 || beat != 0;
  end

endmodule
