module panel_ctrl
  import epd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        released,

  input  logic        ctl_slot_start,
  input  logic        ctl_slot_parity,
  input  logic [2:0]  ctl_num_groups,
  input  logic        ctl_enable,
  input  logic        ctl_abort,
  input  logic [2:0]  ctl_slot_floor,
  input  logic        ctl_floor_valid,
  output logic        sts_slot_done,
  output logic        realign,
  output logic [7:0]  sts_drop_count,
  output logic        sts_slot_taken,
  output logic [2:0]  sts_slot_number,

  input  logic        chan_valid,
  input  logic [63:0] chan_data,
  input  logic        chan_last,
  input  logic [3:0]  chan_user,
  output logic        chan_room_many,
  output logic        chan_room_one,

  input  logic        sample_flush,
  input  logic        fh_reset,
  input  logic        sample_valid,
  input  logic [47:0] sample_data,
  input  logic [3:0]  sample_user,
  output logic        sample_pop,

  output logic [3:0]  store_banks,
  output logic        store_write,
  output logic [7:0]  store_addr,
  output logic [63:0] store_wdata,
  output logic        store_upper,
  output logic        store_all,

  output logic        read_valid,
  output logic        read_gram,
  output logic        read_first,
  output logic        read_last,
  output logic        read_half,
  output logic [3:0]  read_round,
  output logic [31:0] read_sample,

  input  logic        room_gram,
  input  logic        room_data,
  output logic        reserve,
  output logic        reserve_data,
  output logic        flush,
  output logic        flush_parity,
  output logic        set_gram,
  output logic        set_first,
  output logic        set_last,
  output logic        set_parity
);

  localparam int ROUNDS = (GRAM_ENTRIES + LANES - 1) / LANES;
  localparam int LAST_ANTENNA = ANTENNAS - 1;
  localparam int LAST_SUBCARRIER = SUBCARRIERS_PER_GROUP - 1;
  localparam int LAST_SYMBOL = SYMBOLS_PER_SLOT - 1;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    GRAM,
    DATA
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic       gram;
    logic       first;
    logic       last;
    logic       half;
    logic       odd;
    logic       fetch;
    logic [3:0] round;
  } read_tag_t;

  // control inputs
  logic       start_q;
  logic       parity_q;
  logic [2:0] groups_q;
  logic       enable_q;
  logic       abort_q;
  logic [2:0] floor_q;
  logic       floor_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      parity_q <= 1'b0;
      groups_q <= '0;
      enable_q <= 1'b0;
      abort_q <= 1'b0;
      floor_q <= '0;
      floor_valid_q <= 1'b0;
    end else begin
      start_q <= ctl_slot_start;
      parity_q <= ctl_slot_parity;
      groups_q <= ctl_num_groups;
      enable_q <= ctl_enable;
      abort_q <= ctl_abort;
      floor_q <= ctl_slot_floor;
      floor_valid_q <= ctl_floor_valid;
    end
  end

  // slot state
  phase_t     phase;
  logic [2:0] last_group;
  logic       slot_parity;
  logic       chan_synced;
  logic       sample_synced;
  logic [3:0] chan_drops;
  logic [3:0] sample_drops;
  logic       done_q;

  logic [9:0]  load_index;
  logic [10:0] load_left;
  logic [2:0]  group;
  logic [4:0]  antenna;
  logic [3:0]  round;
  logic        half;
  logic [5:0]  subcarrier;
  logic [3:0]  symbol;

  logic       slot_begin;
  logic       stop;
  logic [2:0] begin_last_group;
  logic [10:0] begin_load_left;
  logic       chan_keep;
  logic       chan_drop;
  logic       chan_open;
  logic       sample_search;
  logic       sample_skip;
  logic       realign_found;
  logic       fetch_needed;
  logic       set_open;
  logic       issue_gram;
  logic       issue_data;
  logic       set_end;
  logic       load_next;
  logic [10:0] left_next;

  read_tag_t  tag0;
  read_tag_t  tag1;
  read_tag_t  tag2;
  read_tag_t  issue_tag;
  logic [47:0] sample_hold;
  logic [23:0] sample_half;
  logic        unused_fetch;

  // a start in the same cycle as an abort wins. A flush of the sample buffer,
  // or a newer sample slot start from the cycle after it is found, ends the
  // slot ahead of the abort that the top will send.
  assign slot_begin = start_q && enable_q && phase == IDLE;
  assign stop = (abort_q || sample_flush || realign) && !slot_begin;

  // lanes and queue are cut only once the slot has issued reads, because
  // during the load they may still hold the previous slot's last results
  assign flush = stop && (phase == GRAM || phase == DATA);
  assign flush_parity = slot_parity;

  assign begin_last_group = groups_q - 3'd1;
  assign begin_load_left = 11'({1'b0, begin_last_group} + 4'd1) << 7;

  // Stream history, kept from slot to slot and through a reset of core_clk
  // alone, and cleared only while core_clk and fh_clk are in reset together.
  // distance is the channel slot's number minus the sample slot start's, each
  // stream counted forward from one slot start to the next by 1 to 8 slots.
  // Before the first channel slot it counts the sample slot starts since the
  // first one, sample_base. A distance that reaches either end stays there.
  localparam int DISTANCE_BITS = 16;
  localparam logic signed [DISTANCE_BITS-1:0] DISTANCE_MAX = {1'b0, {(DISTANCE_BITS-1){1'b1}}};
  localparam logic signed [DISTANCE_BITS-1:0] DISTANCE_MIN = {1'b1, {(DISTANCE_BITS-1){1'b0}}};

  logic                            chan_known;
  logic [2:0]                      chan_number;
  logic                            sample_known;
  logic [2:0]                      sample_base;
  logic                            distance_known;
  logic signed [DISTANCE_BITS-1:0] distance;
  logic [2:0]                      sample_number;
  logic                            head_counted;

  logic                            head_start;
  logic [3:0]                      chan_step;
  logic [3:0]                      sample_step;
  logic [2:0]                      floor_ahead;
  logic                            floor_skip;
  logic [2:0]                      window;
  logic [3:0]                      head_step;
  logic                            head_zero;
  logic                            head_older;
  logic                            head_newer;
  logic                            sample_prefind;
  logic                            judge;
  logic                            judge_match;
  logic                            judge_older;

  // 1 to 3 ahead is newer, 1 to 4 behind older
  function automatic logic signed [5:0] window_distance(input logic [2:0] apart);
    if (apart == 3'd0) begin
      return '0;
    end
    if (apart <= 3'd3) begin
      return -6'(apart);
    end
    return 6'(4'd8 - 4'(apart));
  endfunction

  // a step of 0 modulo 8 is a step of 8
  assign chan_step = {chan_user[3:1] == chan_number, chan_user[3:1] - chan_number};
  assign sample_step = {sample_user[3:1] == sample_number, sample_user[3:1] - sample_number};

  // Channel slots up to the floor are dropped, so that the four panels take
  // the same slot again. The top never sets a panel's floor behind its last
  // slot or more than 7 ahead of it. A panel with no slot of its own since
  // the history was cleared judges against the floor alone, up to 3 behind it.
  logic [2:0] floor_lead;

  assign floor_ahead = floor_q - chan_number;
  assign floor_lead = floor_q - chan_user[3:1];
  assign floor_skip = floor_valid_q && (chan_known ? (floor_ahead != 3'd0 && !chan_step[3] && chan_step[2:0] <= floor_ahead)
                                                   : floor_lead <= 3'd3);

  // the channel waits until a sample slot start is at the head of the buffer
  assign head_start = sample_valid && sample_user[0];
  assign chan_open = (chan_synced && !slot_begin) || head_start;

  // channel load
  assign chan_keep = chan_valid && phase == LOAD && !stop && (chan_synced || (chan_user[0] && !floor_skip));
  assign chan_drop = chan_valid && !chan_keep;

  assign load_next = slot_begin || (phase == LOAD && !stop && !(chan_keep && load_left == 11'd1));
  assign left_next = slot_begin ? begin_load_left : load_left - 11'(chan_keep);
  assign chan_room_many = load_next && chan_open && left_next >= 11'd2;
  assign chan_room_one = load_next && chan_open && left_next == 11'd1;

  // The head start's distance, known once both streams have been seen. The
  // judgement takes its sign from the distance's top bits and the step, so
  // that the whole subtraction stays off the path to sample_pop.
  assign window = sample_user[3:1] - chan_number;
  assign head_step = head_counted ? 4'd0 : sample_step;

  always_comb begin
    logic high;
    logic [4:0] low;
    high = distance[DISTANCE_BITS-1] || |distance[DISTANCE_BITS-2:4];
    low = {1'b0, distance[3:0]};
    if (!distance_known) begin
      head_zero = window == 3'd0;
      head_older = window >= 3'd4;
      head_newer = window != 3'd0 && window <= 3'd3;
    end else begin
      head_zero = !high && low == 5'(head_step);
      head_older = !distance[DISTANCE_BITS-1] && (high || low > 5'(head_step));
      head_newer = distance[DISTANCE_BITS-1] || (!high && low < 5'(head_step));
    end
  end

  // sample search, before the channel slot start and then against it
  assign sample_prefind = phase == LOAD && !chan_synced && !stop;
  assign sample_search = chan_synced && !sample_synced && phase != IDLE && !stop;
  assign judge = sample_search && head_start;
  assign judge_match = judge && head_zero;
  assign judge_older = judge && head_older;
  assign sample_skip = sample_valid && (sample_prefind || sample_search) && (!sample_user[0] || judge_older);

  // samples that arrive during a core reset are discarded here, so that
  // their slot starts are still counted
  assign sample_pop = rst_n ? (sample_skip || (tag1.valid && tag1.fetch)) : sample_valid;

  // a newer slot start stays in the buffer for the next slot
  assign realign_found = judge && head_newer;

  // Every sample slot start is counted once, as it first reaches the head of
  // the buffer, in any phase and through a reset of core_clk, so that starts
  // that a flush or a core reset takes away later are counted too. A start
  // counted in the cycle of a channel slot start is taken as the earlier.
  // Both steps go through one adder, which stays at either end once there.
  logic                            history_clear;
  logic                            take_start;
  logic                            count_start;
  logic                            first_count;
  logic                            counted_known;
  logic                            counted_sample;
  logic [2:0]                      counted_base;
  logic                            taken_known;
  logic signed [5:0]               count_step;
  logic signed [5:0]               take_step;
  logic signed [DISTANCE_BITS-1:0] distance_from;
  logic signed [DISTANCE_BITS:0]   distance_sum;
  logic signed [DISTANCE_BITS-1:0] distance_next;

  assign history_clear = !rst_n && fh_reset;
  assign take_start = rst_n && chan_keep && !chan_synced;
  assign count_start = head_start && !head_counted;
  assign first_count = count_start && !distance_known && !sample_known;

  always_comb begin
    counted_known = distance_known || (first_count && chan_known);
    counted_sample = sample_known || count_start;
    counted_base = first_count ? sample_user[3:1] : sample_base;
    count_step = '0;
    if (count_start) begin
      if (!first_count) begin
        count_step = -6'(sample_step);
      end else if (chan_known) begin
        count_step = window_distance(window);
      end
    end

    taken_known = counted_known;
    take_step = '0;
    if (take_start) begin
      if (counted_known) begin
        take_step = 6'(chan_step);
      end else if (counted_sample) begin
        taken_known = 1'b1;
        take_step = window_distance(counted_base - chan_user[3:1]);
      end
    end

    distance_from = first_count ? '0 : distance;
    distance_sum = (DISTANCE_BITS+1)'(distance_from) + (DISTANCE_BITS+1)'(count_step + take_step);
    if (!first_count && (distance == DISTANCE_MAX || distance == DISTANCE_MIN)) begin
      distance_next = distance;
    end else if (distance_sum > (DISTANCE_BITS+1)'(DISTANCE_MAX)) begin
      distance_next = DISTANCE_MAX;
    end else if (distance_sum < (DISTANCE_BITS+1)'(DISTANCE_MIN)) begin
      distance_next = DISTANCE_MIN;
    end else begin
      distance_next = distance_sum[DISTANCE_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (history_clear) begin
      chan_known <= 1'b0;
      chan_number <= '0;
      sample_known <= 1'b0;
      sample_base <= '0;
      distance_known <= 1'b0;
      distance <= '0;
      sample_number <= '0;
      head_counted <= 1'b0;
    end else begin
      if (take_start) begin
        chan_known <= 1'b1;
        chan_number <= chan_user[3:1];
      end
      if (count_start) begin
        sample_number <= sample_user[3:1];
      end
      sample_known <= counted_sample;
      sample_base <= counted_base;
      distance_known <= taken_known;
      distance <= distance_next;

      if (sample_pop || sample_flush) begin
        head_counted <= 1'b0;
      end else if (count_start) begin
        head_counted <= 1'b1;
      end
    end
  end

  assign sts_slot_taken = chan_synced;
  assign sts_slot_number = chan_number;

  // read issue
  assign fetch_needed = !antenna[0] && !half;
  assign set_open = antenna == '0 && !half;
  assign issue_gram = phase == GRAM && !stop && (!set_open || room_gram);
  assign issue_data = phase == DATA && !stop && (!set_open || room_data)
                   && (!fetch_needed || (sample_synced && sample_valid));
  assign set_end = antenna == 5'(LAST_ANTENNA) && (issue_gram || (issue_data && half));

  assign reserve = set_open && (issue_gram || issue_data);
  assign reserve_data = phase == DATA;

  always_comb begin
    issue_tag.valid = issue_gram || issue_data;
    issue_tag.gram = phase == GRAM;
    issue_tag.first = antenna == '0;
    issue_tag.last = antenna == 5'(LAST_ANTENNA);
    issue_tag.half = phase == DATA && half;
    issue_tag.odd = antenna[0];
    issue_tag.fetch = issue_data && fetch_needed;
    issue_tag.round = round;
  end

  always_comb begin
    store_banks = 4'b0000;
    store_write = 1'b0;
    store_addr = {group, antenna};
    if (chan_keep) begin
      store_banks = 4'b0001 << load_index[1:0];
      store_write = 1'b1;
      store_addr = {load_index[9:7], load_index[6:2]};
    end else if (issue_gram) begin
      store_banks = 4'b1111;
    end else if (issue_data) begin
      store_banks = half ? 4'b1100 : 4'b0011;
    end
  end

  assign store_wdata = chan_data;

  // phases and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done_q <= 1'b1;
      last_group <= '0;
      slot_parity <= 1'b0;
      chan_synced <= 1'b0;
      sample_synced <= 1'b0;
      load_index <= '0;
      load_left <= '0;
      group <= '0;
      antenna <= '0;
      round <= '0;
      half <= 1'b0;
      subcarrier <= '0;
      symbol <= '0;
    end else if (slot_begin) begin
      phase <= LOAD;
      done_q <= 1'b0;
      last_group <= begin_last_group;
      slot_parity <= parity_q;
      chan_synced <= 1'b0;
      sample_synced <= 1'b0;
      load_index <= '0;
      load_left <= begin_load_left;
      group <= '0;
      antenna <= '0;
      round <= '0;
      half <= 1'b0;
      subcarrier <= '0;
      symbol <= '0;
    end else if (stop) begin
      phase <= IDLE;
      done_q <= 1'b1;
    end else begin
      if (judge_match) begin
        sample_synced <= 1'b1;
      end

      if (chan_keep) begin
        load_index <= load_index + 10'd1;
        load_left <= load_left - 11'd1;
        chan_synced <= 1'b1;
        if (load_left == 11'd1) begin
          phase <= GRAM;
        end
      end

      if (issue_gram) begin
        antenna <= antenna + 5'd1;
        if (antenna == 5'(LAST_ANTENNA)) begin
          if (round == 4'(ROUNDS - 1)) begin
            round <= '0;
            if (group == last_group) begin
              group <= '0;
              phase <= DATA;
            end else begin
              group <= group + 3'd1;
            end
          end else begin
            round <= round + 4'd1;
          end
        end
      end

      if (issue_data) begin
        half <= !half;
        if (half) begin
          antenna <= antenna + 5'd1;
          if (antenna == 5'(LAST_ANTENNA)) begin
            if (subcarrier == 6'(LAST_SUBCARRIER)) begin
              subcarrier <= '0;
              if (group == last_group) begin
                group <= '0;
                if (symbol == 4'(LAST_SYMBOL)) begin
                  symbol <= '0;
                  phase <= IDLE;
                  done_q <= 1'b1;
                end else begin
                  symbol <= symbol + 4'd1;
                end
              end else begin
                group <= group + 3'd1;
              end
            end else begin
              subcarrier <= subcarrier + 6'd1;
            end
          end
        end
      end
    end
  end

  // drop counts modulo 16; the top adds their steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_drops <= '0;
      sample_drops <= '0;
    end else begin
      chan_drops <= chan_drops + 4'(chan_drop);
      sample_drops <= sample_drops + 4'(sample_skip);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign <= 1'b0;
    end else begin
      realign <= realign_found;
    end
  end

  assign sts_slot_done = done_q & rst_n;
  assign sts_drop_count = {sample_drops, chan_drops};

  // flags of the set whose last read was issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_gram <= 1'b0;
      set_first <= 1'b0;
      set_last <= 1'b0;
      set_parity <= 1'b0;
    end else if (set_end) begin
      set_gram <= phase == GRAM;
      set_first <= phase == GRAM && group == '0 && round == '0;
      set_last <= round == 4'(ROUNDS - 1);
      set_parity <= slot_parity;
    end
  end

  // read tags, alongside the address register, the banks and the read register
  always_ff @(posedge clk) begin
    tag0 <= issue_tag;
    tag1 <= tag0;
    tag2 <= tag1;
    if (!rst_n || flush) begin
      tag0.valid <= 1'b0;
      tag1.valid <= 1'b0;
      tag2.valid <= 1'b0;
    end
  end

  assign store_upper = tag1.half;
  assign store_all = tag1.valid && tag1.gram;

  // sample beat, taken from the buffer as its first read reaches the banks
  always_ff @(posedge clk) begin
    if (tag1.valid && tag1.fetch) begin
      sample_hold <= sample_data;
    end
  end

  assign sample_half = tag2.odd ? sample_hold[47:24] : sample_hold[23:0];

  assign read_valid = tag2.valid;
  assign read_gram = tag2.gram;
  assign read_first = tag2.first;
  assign read_last = tag2.last;
  assign read_half = tag2.half;
  assign read_round = tag2.round;
  assign unused_fetch = tag2.fetch;
  assign read_sample = {{4{sample_half[23]}}, sample_half[23:12], {4{sample_half[11]}}, sample_half[11:0]};

  always_ff @(posedge clk) begin
    if (rst_n && released) begin
      if (start_q && enable_q) begin
        assert (phase == IDLE);
      end
      if (tag1.valid && tag1.fetch && !flush) begin
        assert (sample_valid);
      end
      if (chan_keep) begin
        assert (chan_last == (load_index[6:0] == 7'h7f));
      end
    end
  end

endmodule
