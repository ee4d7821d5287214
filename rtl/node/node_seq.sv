module node_seq
  import epd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   fh_reset,

  input  logic                   cfg_enable,
  input  logic [3:0]             cfg_groups,
  input  logic [15:0]            cfg_noise_var,
  input  logic [8:0]             cfg_damping,
  input  logic [4:0]             cfg_gram_shift,
  input  logic [4:0]             cfg_mf_shift,

  input  logic [PANELS-1:0]      sts_slot_done,
  input  logic [PANELS-1:0]      sts_abort,
  input  logic [PANELS-1:0][7:0] sts_drop_count,
  input  logic [PANELS-1:0]      sts_slot_taken,
  input  logic [PANELS-1:0][2:0] sts_slot_number,

  input  logic                   psum_drop,
  input  logic                   psum_tail_open,
  input  logic                   abort_symbol,
  input  logic [1:0]             gram_release,
  input  logic [1:0]             ep_busy,

  output logic                   ctl_slot_start,
  output logic                   ctl_slot_parity,
  output logic                   ctl_enable,
  output logic                   ctl_abort,
  output logic [PANELS-1:0][2:0] ctl_slot_floor,
  output logic                   ctl_floor_valid,

  output logic [1:0][4:0]        prm_gram_shift,
  output logic [1:0][4:0]        prm_mf_shift,
  output logic [1:0][15:0]       prm_noise_var,
  output logic [1:0][8:0]        prm_damping,
  output logic [1:0][2:0]        prm_last_group,
  output logic [1:0][2:0]        prm_slot_num,

  output logic                   slot_running,
  output logic [7:0]             chan_drop_total,
  output logic [7:0]             smp_drop_total,
  output logic [7:0]             psum_drop_total,
  output logic [7:0]             abort_symbol_total,
  output logic [7:0]             slot_done_total,
  output logic [7:0]             abort_total
);

  localparam int HOLDOFF_CYCLES = 15;

  // panel status, registered at the top side of the boundary
  logic [PANELS-1:0]      done_q;
  logic [PANELS-1:0]      done_before;
  logic [PANELS-1:0]      panel_abort_q;
  logic [PANELS-1:0][7:0] drop_q;
  logic [PANELS-1:0][7:0] drop_prev;
  logic [PANELS-1:0]      taken_q;
  logic [PANELS-1:0]      taken_prev;
  logic [PANELS-1:0][2:0] number_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q        <= '0;
      done_before   <= '0;
      panel_abort_q <= '0;
    end else begin
      done_q        <= sts_slot_done;
      done_before   <= done_q;
      panel_abort_q <= sts_abort;
    end
  end

  // Stream history, kept through a reset of core_clk alone and cleared only
  // while core_clk and fh_clk are in reset together, like the panels' own.
  // The panels' taken flags are followed through a core reset too, so that a
  // slot taken in the cycles before it is not missed.
  logic history_clear;

  assign history_clear = !rst_n && fh_reset;

  always_ff @(posedge clk) begin
    if (history_clear) begin
      taken_q    <= '0;
      taken_prev <= '0;
    end else begin
      taken_q    <= sts_slot_taken;
      taken_prev <= taken_q;
    end
  end

  always_ff @(posedge clk) begin
    number_q <= sts_slot_number;
  end

  // the drop counts are followed through a reset too, so that a panel that
  // leaves reset later than the top adds nothing
  always_ff @(posedge clk) begin
    drop_q    <= sts_drop_count;
    drop_prev <= drop_q;
  end

  // slot start and abort
  logic       start_q;
  logic       parity_q;
  logic       abort_q;
  logic [3:0] holdoff;
  logic       abort_event;
  logic       abort_drain;
  logic       start_next;
  logic       history_busy;
  logic       disagree;
  logic       slot_live;

  // Once every panel has finished the slot's reads, nothing is left to
  // abort, so an abort then would only flag a finished slot. A panel that
  // ends the slot itself shows done with its sts_abort or a cycle later, so
  // done is taken from the cycle before.
  assign slot_live = (holdoff != 4'd0) || !(&done_before);

  // an abort is held until the previous slot has left the combiner and the
  // ep core has nothing left in flight, because the ep core frees the gram
  // buffer of an aborted slot only while the abort is raised
  assign abort_event = slot_live && ((|panel_abort_q) || !cfg_rst_n || (disagree && !abort_q));
  assign abort_drain = abort_q && ((|ep_busy) || psum_tail_open);
  assign start_next  = cfg_enable && cfg_rst_n && (&done_q) && (holdoff == 4'd0) && !abort_event && !abort_drain
                    && !history_busy;

  // ctl_enable is registered beside the start, so that every start reaches
  // the panels with enable set even if CTRL.enable is cleared in the next cycle
  logic enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q  <= 1'b0;
      parity_q <= 1'b1;
      enable_q <= 1'b0;
      abort_q  <= 1'b0;
      holdoff  <= 4'd0;
    end else begin
      start_q <= start_next;
      enable_q <= cfg_enable;
      abort_q <= abort_event || (abort_q && !start_next);
      if (start_next) begin
        parity_q <= !parity_q;
        holdoff  <= 4'(HOLDOFF_CYCLES);
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  assign ctl_slot_start  = start_q;
  assign ctl_slot_parity = parity_q;
  assign ctl_enable      = enable_q;
  assign ctl_abort       = abort_q;

  // active parameter sets, copied in the cycle of ctl_slot_start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prm_gram_shift <= '0;
      prm_mf_shift   <= '0;
      prm_noise_var  <= {2{16'h0100}};
      prm_damping    <= {2{9'd256}};
      prm_last_group <= {2{3'd7}};
    end else if (start_q) begin
      prm_gram_shift[parity_q] <= cfg_gram_shift;
      prm_mf_shift[parity_q]   <= cfg_mf_shift;
      prm_noise_var[parity_q]  <= cfg_noise_var;
      prm_damping[parity_q]    <= cfg_damping;
      prm_last_group[parity_q] <= 3'(cfg_groups - 4'd1);
    end
  end

  // Every panel's channel slot is followed as its lag behind the floor, the
  // newest slot that any panel took. A panel takes a slot 1 to 8 after the
  // floor that it was given at the start, so its lag is exact however far
  // behind it falls, up to 254; a lag that reaches 255 stays there. A panel
  // more than 7 behind is given a floor 7 ahead of its own slot, so that it
  // catches up by 7 slots a start. Without a floor at the start, as after
  // the history is cleared, numbers from 4 behind to 3 ahead are placed
  // against the first one taken. A panel that has taken none since then lags
  // from that first number, and is given the slot before it as its floor.
  logic [PANELS-1:0]            rise;
  logic [PANELS-1:0]            rise_q;
  logic                         floor_valid;
  logic                         based;
  logic [2:0]                   floor_number;
  logic [PANELS-1:0]            known;
  logic [PANELS-1:0][7:0]       lag;
  logic                         start_valid;
  logic [2:0]                   start_floor;
  logic [PANELS-1:0][8:0]       start_offset;
  logic [3:0]                   advance;

  logic [2:0]                   first_number;
  logic [2:0]                   base;
  logic signed [9:0]            position [PANELS];
  logic signed [9:0]            position_q [PANELS];
  logic signed [9:0]            advance_next;
  logic [3:0]                   advance_step;
  logic [PANELS-1:0][8:0]       offset;
  logic [PANELS-1:0][2:0]       floor_sent;

  function automatic logic [7:0] saturate(input logic [7:0] last, input logic signed [9:0] value);
    if (last == 8'd255 || value > 10'sd255) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  assign rise = taken_q & ~taken_prev;

  // The update takes two cycles after a take, and no slot starts meanwhile,
  // so that a start always sees the floor and lags of every slot taken.
  assign history_busy = (|rise) || (|rise_q);

  // position of each new slot against the floor at the start
  always_comb begin
    first_number = number_q[0];
    for (int panel = PANELS - 1; panel >= 0; panel--) begin
      if (rise[panel]) begin
        first_number = number_q[panel];
      end
    end
    base = (start_valid || based) ? start_floor : first_number;

    for (int panel = 0; panel < PANELS; panel++) begin
      logic [8:0] start_lead;
      logic [2:0] sent;
      logic [2:0] beyond;
      logic [2:0] apart;
      start_lead = start_offset[panel];
      sent = start_floor - start_lead[2:0];
      beyond = number_q[panel] - sent - 3'd1;
      apart = number_q[panel] - base;
      if (start_valid) begin
        position[panel] = 10'sd1 + 10'(beyond) - 10'(start_lead);
      end else begin
        position[panel] = apart <= 3'd3 ? 10'(apart) : 10'(apart) - 10'sd8;
      end
    end
  end

  // floor and lags a cycle later
  always_comb begin
    advance_next = 10'(advance);
    for (int panel = 0; panel < PANELS; panel++) begin
      if (rise_q[panel] && position_q[panel] > advance_next) begin
        advance_next = position_q[panel];
      end
    end
    advance_step = advance_next[3:0] - advance;
  end

  // floors given at the start
  always_comb begin
    for (int panel = 0; panel < PANELS; panel++) begin
      if (!known[panel]) begin
        offset[panel] = 9'(lag[panel]) + 9'd1;
      end else if (lag[panel] > 8'd7) begin
        offset[panel] = 9'(lag[panel] - 8'd7);
      end else begin
        offset[panel] = '0;
      end
      floor_sent[panel] = floor_number - 3'(offset[panel]);
    end
  end

  always_ff @(posedge clk) begin
    if (history_clear) begin
      rise_q          <= '0;
      floor_valid     <= 1'b0;
      based           <= 1'b0;
      floor_number    <= '0;
      known           <= '0;
      lag             <= '0;
      start_valid     <= 1'b0;
      start_floor     <= '0;
      start_offset    <= '0;
      advance         <= '0;
      ctl_slot_floor  <= '0;
      ctl_floor_valid <= 1'b0;
    end else begin
      rise_q <= rise;
      for (int panel = 0; panel < PANELS; panel++) begin
        position_q[panel] <= position[panel];
      end
      if (|rise) begin
        floor_valid <= 1'b1;
        based <= 1'b1;
        start_floor <= base;
      end

      if (|rise_q) begin
        advance <= advance_next[3:0];
        floor_number <= start_floor + advance_next[2:0];
        for (int panel = 0; panel < PANELS; panel++) begin
          if (rise_q[panel]) begin
            known[panel] <= 1'b1;
            lag[panel] <= saturate(lag[panel], advance_next - position_q[panel]);
          end else begin
            lag[panel] <= saturate(lag[panel], 10'(lag[panel]) + 10'(advance_step));
          end
        end
      end

      if (start_next) begin
        start_valid     <= floor_valid;
        start_floor     <= floor_number;
        start_offset    <= offset;
        advance         <= '0;
        based           <= 1'b0;
        ctl_floor_valid <= floor_valid;
        ctl_slot_floor  <= floor_sent;
      end
    end
  end

  // panels that took a channel slot in this slot, set with their lags
  logic [PANELS-1:0] took;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took         <= '0;
      prm_slot_num <= '0;
    end else begin
      for (int panel = 0; panel < PANELS; panel++) begin
        if (start_next) begin
          took[panel] <= 1'b0;
        end else if (rise_q[panel]) begin
          took[panel] <= 1'b1;
        end
      end
      if (rise[0] && !took[0]) begin
        prm_slot_num[parity_q] <= number_q[0];
      end
    end
  end

  // the four must agree on the slot
  always_comb begin
    disagree = 1'b0;
    if (&took) begin
      for (int panel = 0; panel < PANELS; panel++) begin
        if (lag[panel] != 8'd0) begin
          disagree = 1'b1;
        end
      end
    end
  end

  // slot status by parity
  logic [1:0] started;
  logic [1:0] aborted;
  logic [1:0] completed;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      completed[p] = gram_release[p] && started[p] && !aborted[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      aborted <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (start_q && (parity_q == p[0])) begin
          started[p] <= 1'b1;
          aborted[p] <= 1'b0;
        end else begin
          if (gram_release[p]) begin
            started[p] <= 1'b0;
          end
          if (abort_q && started[p] && parity_q == p[0]) begin
            aborted[p] <= 1'b1;
          end
        end
      end
    end
  end

  assign slot_running = (|started) || (|ep_busy);

  // panel drop counts wrap modulo 16 and step by at most one a cycle
  logic [PANELS-1:0][3:0] chan_drop_new;
  logic [PANELS-1:0][3:0] smp_drop_new;
  logic [5:0]             chan_drop_sum;
  logic [5:0]             smp_drop_sum;

  for (genvar panel = 0; panel < PANELS; panel++) begin : g_drop
    assign chan_drop_new[panel] = drop_q[panel][3:0] - drop_prev[panel][3:0];
    assign smp_drop_new[panel]  = drop_q[panel][7:4] - drop_prev[panel][7:4];
  end

  always_comb begin
    chan_drop_sum = '0;
    smp_drop_sum  = '0;
    for (int panel = 0; panel < PANELS; panel++) begin
      chan_drop_sum = chan_drop_sum + 6'(chan_drop_new[panel]);
      smp_drop_sum  = smp_drop_sum + 6'(smp_drop_new[panel]);
    end
  end

  // running event totals, wrapping; node_cfg counts their differences
  logic abort_q_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_drop_total    <= '0;
      smp_drop_total     <= '0;
      psum_drop_total    <= '0;
      abort_symbol_total <= '0;
      slot_done_total    <= '0;
      abort_total        <= '0;
      abort_q_prev       <= 1'b0;
    end else begin
      chan_drop_total    <= chan_drop_total + 8'(chan_drop_sum);
      smp_drop_total     <= smp_drop_total + 8'(smp_drop_sum);
      psum_drop_total    <= psum_drop_total + 8'(psum_drop);
      abort_symbol_total <= abort_symbol_total + 8'(abort_symbol);
      slot_done_total    <= slot_done_total + 8'(completed[0]) + 8'(completed[1]);
      abort_total        <= abort_total + 8'(abort_q && !abort_q_prev);
      abort_q_prev       <= abort_q;
    end
  end

endmodule
