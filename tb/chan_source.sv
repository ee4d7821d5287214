`timescale 1ns/1ps

module chan_source #(
  parameter int PANEL = 0
) (
  input  logic        clk,
  output logic [63:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic [3:0]  tuser,
  input  int          gap_percent,
  input  logic        pause,
  input  logic        hold,
  input  int          jump_count,
  input  int          jump_slot,
  input  logic        jump_keep,
  input  int          tail_beats,
  input  int          skip_slot,
  input  int          skip_count,
  input  logic        restart,
  input  int          slot_limit,
  output int          slot,
  output int          beat,
  output logic        started,
  output longint      first_beat_cycle
);

  import epd_tb_pkg::*;

  logic [63:0] beats [0:2047];
  logic [31:0] params [0:6*MAX_CASE_SLOTS-1];
  int case_slots;
  int groups [MAX_CASE_SLOTS];
  int offset [MAX_CASE_SLOTS];
  logic [2:0] first_number;
  int unsigned random_state;
  int seen_jump;
  bit offering;
  bit whole_slot;
  logic hold_last;
  longint cycle;

  function automatic int unsigned random_next();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int case_slot(int index);
    return ((index % case_slots) + case_slots) % case_slots;
  endfunction

  function automatic int beats_in_slot(int index);
    return CHAN_BEATS_PER_GROUP * groups[case_slot(index)];
  endfunction

  // a jump never goes back, nor restarts a slot that has begun
  function automatic bit may_jump(int target);
    return target > slot || (target == slot && beat == 0);
  endfunction

  function automatic bit may_offer();
    if (pause || slot >= slot_limit)
      return 0;
    if (hold && beat == 0)
      return 0;
    return (random_next() % 100) >= gap_percent;
  endfunction

  // load the case
  initial begin
    for (int i = 0; i < 6 * MAX_CASE_SLOTS; i++)
      params[i] = '0;
    for (int i = 0; i < 2048; i++)
      beats[i] = '0;
    $readmemh(case_file("params.hex"), params);
    $readmemh(case_file($sformatf("chan_p%0d.hex", PANEL)), beats);
    case_slots = int'(params[5]);
    offset[0] = 0;
    for (int s = 0; s < MAX_CASE_SLOTS; s++) begin
      groups[s] = (s < case_slots) ? int'(params[6*s]) : 0;
      if (s > 0)
        offset[s] = offset[s-1] + CHAN_BEATS_PER_GROUP * groups[s-1];
    end
    first_number = params[4][2:0];
  end

  // stream
  initial begin
    random_state = mix_seed(test_seed(), 32'h100 + PANEL);
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = '0;
    slot = 0;
    beat = 0;
    started = 1'b0;
    seen_jump = 0;
    offering = 0;
    whole_slot = 0;
    hold_last = 1'b0;
    cycle = 0;
    first_beat_cycle = -1;
  end

  always @(posedge clk) begin
    cycle++;

    if (restart) begin
      random_state = mix_seed(test_seed(), 32'h100 + PANEL);
      slot = 0;
      beat = 0;
      seen_jump = jump_count;
      offering = 0;
      whole_slot = 0;
      first_beat_cycle = -1;
    end

    if (tvalid && tready && !restart) begin
      if (beat == 0)
        first_beat_cycle = cycle;
      offering = 0;
      beat++;
      if (beat == beats_in_slot(slot)) begin
        beat = 0;
        slot++;
        whole_slot = 0;
      end
    end

    // A slot whose first beat is on offer when the hold begins is sent whole before a jump, because the
    // node may take that beat as the start of its next slot, and a slot start inside a load has no outcome
    // in the interface.
    if (hold && !hold_last && offering && beat == 0)
      whole_slot = 1;
    hold_last = hold;

    // a beat on offer is never withdrawn, so a jump waits until it is taken
    if (jump_count != seen_jump && jump_keep) begin
      seen_jump = jump_count;
    end else if (jump_count != seen_jump && !offering && !(whole_slot && beat != 0)) begin
      seen_jump = jump_count;
      whole_slot = 0;
      if (may_jump(jump_slot)) begin
        slot = jump_slot;
        beat = 0;

        // the end of an older slot ahead of the new one
        if (tail_beats > 0) begin
          slot--;
          beat = beats_in_slot(slot) - tail_beats;
        end
      end
    end

    // slots that the source skips
    if (slot == skip_slot && beat == 0 && !offering)
      slot += skip_count;

    if (!offering && !restart && may_offer()) begin
      tdata <= beats[offset[case_slot(slot)] + beat];
      tlast <= (beat % CHAN_BEATS_PER_GROUP) == CHAN_BEATS_PER_GROUP - 1;
      tuser <= {first_number + 3'(slot), beat == 0};
      offering = 1;
    end
    tvalid <= offering;
    started = offering || beat != 0;
  end

endmodule
