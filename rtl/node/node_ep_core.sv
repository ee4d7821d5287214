module node_ep_core (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            released,
  input  logic            scan_en,
  input  logic            mf_valid,
  output logic            mf_ready,
  input  logic [31:0]     mf_data,
  input  logic [2:0]      mf_layer,
  input  logic [2:0]      mf_group,
  input  logic            mf_parity,
  input  logic [2:0]      mf_slot_num,
  input  logic            mf_slot_first,
  input  logic            mf_slot_last,
  input  logic [1:0][7:0] gram_ready,
  output logic            gram_rd_en,
  output logic            gram_rd_parity,
  output logic [7:0]      gram_rd_addr,
  input  logic [63:0]     gram_rd_data,
  output logic [1:0]      gram_release,
  input  logic [1:0][15:0] prm_noise_var,
  input  logic [1:0][8:0] prm_damping,
  input  logic            abort,
  input  logic            abort_parity,
  output logic            so_valid,
  input  logic            so_ready,
  output logic [31:0]     so_mean,
  output logic [15:0]     so_var,
  output logic [2:0]      so_layer,
  output logic            so_last,
  output logic            so_abort,
  output logic            so_slot_start,
  output logic [2:0]      so_slot_num,
  output logic [1:0]      ep_busy
);

  // rows start every fourth cycle, alternating between the lanes, and slot g
  // starts its row when the rotation count equals 4g; every step below sits
  // at a fixed offset from its row start, which gives its slot
  localparam int T_ISSUE = -10;
  localparam int T_ROW_DATA = -9;
  localparam int T_LOAD = -3;
  localparam int T_SPREAD = 2;
  localparam int T_RHS = 3;
  localparam int T_ACC = 10;
  localparam int T_SOLUTION = 15;
  localparam int T_SOFT = 25;
  localparam int T_REREAD = 37;
  localparam int T_WEIGHT = 37;
  localparam int T_REREAD_DATA = 38;
  localparam int T_DAMPING = 41;
  localparam int T_CAVITY_WRITE = 51;
  localparam int DEPTH = T_CAVITY_WRITE - T_ISSUE;

  // an admission is written out within this many cycles of its decision
  localparam int ADMIT_LEAD = 16;

  logic [5:0] rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 6'd1;
    end
  end

  function automatic logic [5:0] row_start(logic [5:0] count, int offset);
    return count - 6'(offset);
  endfunction

  function automatic logic [3:0] slot_at(logic [5:0] count, int offset);
    logic [5:0] start;
    start = row_start(count, offset);
    return start[5:2];
  endfunction

  function automatic logic aligned(logic [5:0] count, int offset);
    logic [5:0] start;
    start = row_start(count, offset);
    return start[1:0] == 2'd0;
  endfunction

  // slot state
  logic [15:0]      slot_occupied;
  logic [15:0]      slot_active;
  logic [3:0]       slot_next_row [16];
  logic [3:0]       slot_soft_count [16];
  logic [15:0]      slot_entry;
  logic [15:0]      slot_parity;
  logic [15:0]      slot_first;
  logic [15:0]      slot_last;
  logic [15:0]      slot_abort;
  logic [2:0]       slot_number [16];
  logic [3:0]       admit_slot;
  logic             activate;

  // row issue; each row carries its index, gram entry and parity down the
  // pipeline, so that no step looks up slot state by a counted slot number
  logic [3:0]       issue_slot;
  logic             issue;
  logic [DEPTH:0]   row_valid;
  logic [DEPTH:0][3:0] row_index;
  logic [DEPTH:0]   row_entry;
  logic [DEPTH:0]   row_parity;

  // the issue is decided a cycle ahead, counting a slot that turns active now
  logic [3:0] issue_slot_next;
  logic       issue_next;

  assign issue_slot = slot_at(rotation, T_ISSUE);
  assign issue_slot_next = slot_at(rotation, T_ISSUE - 1);
  assign issue_next = aligned(rotation, T_ISSUE - 1)
                    && (slot_active[issue_slot_next] || (activate && admit_slot == issue_slot_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
    end else begin
      issue <= issue_next;
    end
  end
  logic [DEPTH:1]      valid_pipe;
  logic [DEPTH:1][3:0] index_pipe;
  logic [DEPTH:1]      entry_pipe;
  logic [DEPTH:1]      parity_pipe;

  assign row_valid = {valid_pipe, issue};
  assign row_index = {index_pipe, slot_next_row[issue_slot]};
  assign row_entry = {entry_pipe, slot_entry[issue_slot]};
  assign row_parity = {parity_pipe, slot_parity[issue_slot]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= row_valid[DEPTH-1:0];
    end
    index_pipe <= row_index[DEPTH-1:0];
    entry_pipe <= row_entry[DEPTH-1:0];
    parity_pipe <= row_parity[DEPTH-1:0];
  end

  function automatic int stage(int offset);
    return offset - T_ISSUE;
  endfunction

  // slot of each step and the row it is working on
  logic [3:0] load_slot;
  logic [3:0] acc_slot;
  logic [3:0] solution_slot;
  logic [3:0] soft_slot;
  logic [3:0] reread_slot;
  logic [3:0] cavity_write_slot;
  logic [3:0] data_row;
  logic [3:0] load_row;
  logic [3:0] solution_row;
  logic [3:0] soft_row;
  logic [3:0] reread_row;
  logic [3:0] cavity_data_row;
  logic [3:0] cavity_write_row;

  assign load_slot = slot_at(rotation, T_LOAD);
  assign acc_slot = slot_at(rotation, T_ACC);
  assign solution_slot = slot_at(rotation, T_SOLUTION);
  assign soft_slot = slot_at(rotation, T_SOFT);
  assign reread_slot = slot_at(rotation, T_REREAD);
  assign cavity_write_slot = slot_at(rotation, T_CAVITY_WRITE);
  assign data_row = row_index[stage(T_ROW_DATA)];
  assign load_row = row_index[stage(T_LOAD)];
  assign solution_row = row_index[stage(T_SOLUTION)];
  assign soft_row = row_index[stage(T_SOFT)];
  assign reread_row = row_index[stage(T_REREAD)];
  assign cavity_data_row = row_index[stage(T_REREAD_DATA)];
  assign cavity_write_row = row_index[stage(T_CAVITY_WRITE)];

  logic row_load;
  logic cavity_keep;
  logic solution_write;
  logic soft_write;
  logic reread;
  logic cavity_write;

  assign row_load = row_valid[stage(T_LOAD)];
  assign solution_write = row_valid[stage(T_SOLUTION)];
  assign soft_write = row_valid[stage(T_SOFT)] && soft_row[3];
  assign reread = row_valid[stage(T_REREAD)] && !reread_row[3];
  assign cavity_write = row_valid[stage(T_CAVITY_WRITE)] && !cavity_write_row[3] && !cavity_keep;

  // cavity store
  logic        store_rd_en;
  logic [6:0]  store_rd_addr;
  logic [63:0] store_rd_data;
  logic        store_wr_en;
  logic [6:0]  store_wr_addr;
  logic [63:0] store_wr_data;

  epd_rf_128x64 u_cavity_store (
    .clk     (clk),
    .rd_en   (store_rd_en),
    .rd_addr (store_rd_addr),
    .rd_data (store_rd_data),
    .wr_en   (store_wr_en),
    .wr_addr (store_wr_addr),
    .wr_data (store_wr_data)
  );

  // gram cache
  logic            cache_load;
  logic            cache_load_entry;
  logic [4:0]      cache_load_word;
  logic [1:0][71:0] lane_gram_select;
  logic [1:0][31:0] lane_gram_value;
  logic [1:0]      diag_entry;
  logic [1:0][2:0] diag_layer;
  logic [1:0][15:0] diag_value;

  node_ep_gram_cache u_gram_cache (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (cache_load),
    .load_entry (cache_load_entry),
    .load_word  (cache_load_word),
    .load_data  (gram_rd_data),
    .lane_select (lane_gram_select),
    .lane_value (lane_gram_value),
    .diag_entry (diag_entry),
    .diag_layer (diag_layer),
    .diag_value (diag_value)
  );

  assign diag_entry[0] = row_entry[stage(T_ROW_DATA)];
  assign diag_layer[0] = data_row[2:0];
  assign diag_entry[1] = row_entry[stage(T_REREAD_DATA)];
  assign diag_layer[1] = cavity_data_row[2:0];

  // regularized diagonal of the row; both parts are registered here and
  // added in the first stage of the reciprocal, and as the sum stays below
  // 2^17 the limit of 2^18 - 1 never acts
  logic [15:0] row_diagonal;
  logic [15:0] row_regularizer;

  always_ff @(posedge clk) begin
    row_diagonal <= diag_value[0][15] ? 16'd0 : diag_value[0];
    row_regularizer <= store_rd_data[47:32];
  end

  // shared reciprocal: q requests in cycles 0 mod 4, 4h in 2, 16 ec in 3
  logic [19:0] recip_addend;
  logic [15:0] recip_regularizer;
  logic [17:0] recip_quotient;
  logic [17:0] variance_divisor;
  logic [19:0] cavity_divisor;

  always_comb begin
    recip_regularizer = '0;
    case (rotation[1:0])
      2'd2: recip_addend = {2'b00, variance_divisor};
      2'd3: recip_addend = cavity_divisor;
      default: begin
        recip_addend = {4'd0, row_diagonal};
        recip_regularizer = row_regularizer;
      end
    endcase
  end

  node_ep_recip u_recip (
    .clk         (clk),
    .addend      (recip_addend),
    .regularizer (recip_regularizer),
    .quotient    (recip_quotient)
  );

  // right-hand side held for the first accumulate of the lanes
  logic [5:0]  start_row_data;
  logic [5:0]  start_rhs;
  logic [31:0] rhs_read;
  logic [31:0] rhs_held;

  assign start_row_data = row_start(rotation, T_ROW_DATA);
  assign start_rhs = row_start(rotation, T_RHS - 1);

  node_ep_hold #(.WIDTH(32), .DEPTH(4)) u_rhs_hold (
    .clk         (clk),
    .write       (aligned(rotation, T_ROW_DATA)),
    .write_index (start_row_data[3:2]),
    .write_data  (store_rd_data[31:0]),
    .read_index  (start_rhs[3:2]),
    .read_data   (rhs_read)
  );

  always_ff @(posedge clk) begin
    rhs_held <= rhs_read;
  end

  // solve lanes
  logic signed [39:0] lane_acc_re [2];
  logic signed [39:0] lane_acc_im [2];
  logic [31:0]        solution;
  logic               clear;
  logic [3:0]         clear_slot;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    node_ep_solve_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .released    (released),
      .scan_en     (scan_en),
      .row_load    (row_load && load_slot[0] == 1'(l)),
      .row_slot    (load_slot[3:1]),
      .row_layer   (load_row[2:0]),
      .row_second  (load_row[3]),
      .row_entry   (row_entry[stage(T_LOAD)]),
      .gram_select (lane_gram_select[l]),
      .gram_value  (lane_gram_value[l]),
      .rhs         (rhs_held),
      .acc_re      (lane_acc_re[l]),
      .acc_im      (lane_acc_im[l]),
      .write       (solution_write && solution_slot[0] == 1'(l)),
      .write_slot  (solution_slot[3:1]),
      .write_layer (solution_row[2:0]),
      .write_data  (solution),
      .clear       (clear && clear_slot[0] == 1'(l)),
      .clear_slot  (clear_slot[3:1])
    );
  end

  // finish of the row, moment and cavity update
  logic [31:0] mean;
  logic [15:0] variance;
  logic [31:0] cavity_rhs;
  logic [15:0] cavity_regularizer;

  node_ep_update u_update (
    .clk              (clk),
    .rotation         (rotation),
    .recip            (recip_quotient),
    .noise_var_spread (prm_noise_var[row_parity[stage(T_SPREAD)]]),
    .noise_var_weight (prm_noise_var[row_parity[stage(T_WEIGHT)]]),
    .damping          (prm_damping[row_parity[stage(T_DAMPING)]]),
    .acc_re           (lane_acc_re[acc_slot[0]]),
    .acc_im           (lane_acc_im[acc_slot[0]]),
    .rhs              (store_rd_data[31:0]),
    .regularizer      (store_rd_data[47:32]),
    .diagonal         (diag_value[1]),
    .variance_divisor (variance_divisor),
    .solution         (solution),
    .mean             (mean),
    .variance         (variance),
    .cavity_divisor   (cavity_divisor),
    .rhs_next         (cavity_rhs),
    .regularizer_next (cavity_regularizer),
    .keep             (cavity_keep)
  );

  // admission
  typedef enum logic {ADMIT_IDLE, ADMIT_TAKE} admit_state_t;

  admit_state_t admit_state;
  logic        admit_ready;
  logic [2:0]  admit_received;
  logic [3:0]  admit_written;
  logic        admit_draining;
  logic [15:0] admit_regularizer;
  logic [31:0] admit_buffer [8];
  logic        admit_beat;
  logic        admit_start;
  logic        admit_write;
  logic        admit_done;
  logic [6:0]  admit_wait;
  logic        admit_pending;
  logic        admit_complete;

  // free slot whose row issue comes first once the admission is written;
  // first rows are kept at least 15 turns (60 cycles) apart, so that no two
  // subcarrier-symbols finish within one readout and admission of each other
  // and the rotation settles at one subcarrier-symbol every 64 cycles
  localparam int SPACING = 15;

  logic [5:0]  start_search;
  logic        search_advance;
  logic [4:0]  spacing;
  logic        free_found;
  logic [3:0]  free_offset;
  logic [3:0]  free_slot;

  assign start_search = row_start(rotation, T_ISSUE - ADMIT_LEAD - 3);
  assign search_advance = start_search[1:0] == 2'b11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (admit_start) begin
      spacing <= 5'(free_offset) + 5'(SPACING) - 5'(search_advance);
    end else if (search_advance && spacing != 5'd0) begin
      spacing <= spacing - 5'd1;
    end
  end

  // the search runs a cycle ahead and is registered; two admissions are
  // never decided in consecutive cycles, so its result is never stale
  logic [5:0]  start_search_next;
  logic [3:0]  base_next;
  logic [4:0]  spacing_next;
  logic [31:0] free_twice;
  logic [15:0] free_allowed;
  logic        found_next;
  logic [3:0]  offset_next;

  assign start_search_next = row_start(rotation, T_ISSUE - ADMIT_LEAD - 4);
  assign base_next = start_search_next[5:2];
  assign spacing_next = (search_advance && spacing != 5'd0) ? spacing - 5'd1 : spacing;
  assign free_twice = {~slot_occupied, ~slot_occupied} >> base_next;
  assign free_allowed = spacing_next[4] ? 16'd0 : free_twice[15:0] & (16'hffff << spacing_next[3:0]);

  always_comb begin
    found_next = 1'b0;
    offset_next = '0;
    for (int i = 15; i >= 0; i--) begin
      if (free_allowed[i]) begin
        found_next = 1'b1;
        offset_next = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_found <= 1'b0;
    end else begin
      free_found <= found_next;
    end
    free_offset <= offset_next;
    free_slot <= base_next + offset_next;
  end

  // cache lookup for the subcarrier-symbol at the head of the stream
  logic [1:0]  entry_valid;
  logic [1:0]  entry_parity;
  logic [2:0]  entry_group [2];
  logic [1:0]  entry_used;
  logic [1:0]  entry_hit;
  logic        hit;
  logic        hit_entry;
  logic        group_ready;
  logic        head_waiting;
  logic [15:0] ready_flat;

  always_comb begin
    entry_used = '0;
    for (int g = 0; g < 16; g++) begin
      if (slot_occupied[g]) begin
        entry_used[slot_entry[g]] = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_hit
    assign entry_hit[e] = entry_valid[e] && entry_parity[e] == mf_parity && entry_group[e] == mf_group;
  end

  assign hit = |entry_hit;
  assign hit_entry = entry_hit[1];

  // read through a flat copy, since Icarus takes no variable index into a
  // two-dimensional packed port
  assign ready_flat = gram_ready;
  assign group_ready = ready_flat[{mf_parity, mf_group}];
  assign head_waiting = admit_state == ADMIT_IDLE && !admit_ready && mf_valid && mf_layer == 3'd0 && !(abort && mf_parity == abort_parity) && group_ready;
  assign admit_start = head_waiting && hit && free_found && !admit_draining && !admit_pending;
  assign admit_beat = mf_valid && mf_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_state <= ADMIT_IDLE;
      admit_ready <= 1'b0;
      admit_received <= '0;
    end else if (admit_start) begin
      admit_state <= ADMIT_TAKE;
      admit_ready <= 1'b1;
      admit_received <= '0;
    end else if (admit_beat) begin
      admit_received <= admit_received + 3'd1;
      if (admit_received == 3'd7) begin
        admit_state <= ADMIT_IDLE;
        admit_ready <= 1'b0;
      end
    end
  end

  assign mf_ready = admit_ready && rst_n;

  // d = (s2 410) / 2^12 is first written two cycles after the decision
  logic [15:0] admit_noise_var;

  always_ff @(posedge clk) begin
    if (admit_start) begin
      admit_slot <= free_slot;
      admit_noise_var <= prm_noise_var[mf_parity];
    end
    admit_regularizer <= 16'((admit_noise_var * 26'd410) >> 12);
  end

  for (genvar w = 0; w < 8; w++) begin : g_admit_word
    logic word_clk;

    epd_clock_gate u_gate (
      .clk     (clk),
      .enable  (admit_beat && mf_layer == 3'(w)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    logic [31:0] value;

    always_ff @(posedge word_clk) begin
      value <= mf_data;
    end

    assign admit_buffer[w] = value;
  end

  always_ff @(posedge clk) begin
    if (rst_n && released && admit_beat) begin
      assert (mf_layer == admit_received);
    end
  end

  // admission words go to the store in cycles that the rows leave free
  logic [3:0] admit_arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_draining <= 1'b0;
      admit_written <= '0;
      admit_arrived <= '0;
    end else if (admit_start) begin
      admit_draining <= 1'b1;
      admit_written <= '0;
      admit_arrived <= '0;
    end else begin
      if (admit_beat) begin
        admit_arrived <= admit_arrived + 4'd1;
      end
      if (admit_write) begin
        admit_written <= admit_written + 4'd1;
      end
      if (admit_done) begin
        admit_draining <= 1'b0;
      end
    end
  end

  assign admit_write = admit_draining && admit_written < admit_arrived && !soft_write && !cavity_write;
  assign admit_done = admit_write && admit_written == 4'd7;

  // a slot turns active no earlier than 60 cycles before its planned first
  // row, or it would start at its turn before, ahead of older rows
  localparam int ACTIVATE_WINDOW = 60;

  assign activate = admit_pending && admit_complete && admit_wait <= 7'(ACTIVATE_WINDOW);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_pending <= 1'b0;
      admit_complete <= 1'b0;
      admit_wait <= '0;
    end else if (admit_start) begin
      admit_pending <= 1'b1;
      admit_complete <= 1'b0;
      admit_wait <= 7'(ADMIT_LEAD + 3) - 7'(start_search[1:0]) + {1'b0, free_offset, 2'b00} - 7'd1;
    end else begin
      if (admit_done) begin
        admit_complete <= 1'b1;
      end
      if (activate) begin
        admit_pending <= 1'b0;
      end
      if (admit_wait != 7'd0) begin
        admit_wait <= admit_wait - 7'd1;
      end
    end
  end

  // cache loading from the gram store
  logic        load_active;
  logic        load_entry;
  logic        load_parity;
  logic [4:0]  load_count;
  logic        load_cancel;
  logic [1:0]  load_pipe_valid;
  logic [4:0]  load_pipe_word [2];
  logic        load_start;
  logic        load_victim;
  logic        load_last;

  assign load_start = head_waiting && !hit && !load_active && !(&entry_used);
  assign load_victim = entry_used[0] || (entry_valid[0] && !entry_used[1] && !entry_valid[1]);
  assign load_last = load_pipe_valid[1] && load_pipe_word[1] == 5'd17;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      gram_rd_en <= 1'b0;
      load_count <= '0;
    end else if (load_start) begin
      load_active <= 1'b1;
      gram_rd_en <= 1'b1;
      load_count <= '0;
    end else begin
      if (gram_rd_en) begin
        load_count <= load_count + 5'd1;
      end
      if (gram_rd_en && load_count == 5'd17) begin
        gram_rd_en <= 1'b0;
      end
      if (load_last) begin
        load_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_entry <= load_victim;
      load_parity <= mf_parity;
      gram_rd_parity <= mf_parity;
      gram_rd_addr <= {mf_group, 4'd0} + {4'd0, mf_group, 1'b0};
    end else if (gram_rd_en) begin
      gram_rd_addr <= gram_rd_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pipe_valid <= '0;
    end else begin
      load_pipe_valid <= {load_pipe_valid[0], gram_rd_en};
    end
    load_pipe_word[0] <= load_count;
    load_pipe_word[1] <= load_pipe_word[0];
  end

  assign cache_load = load_pipe_valid[1];
  assign cache_load_entry = load_entry;
  assign cache_load_word = load_pipe_word[1];

  // release of gram buffers, and invalidation of their cached copies
  logic        retire;
  logic [3:0]  retire_slot;
  logic [1:0]  busy;
  logic [1:0]  release_now;
  logic [1:0]  abort_released;

  always_comb begin
    busy = '0;
    for (int g = 0; g < 16; g++) begin
      if (slot_occupied[g]) begin
        busy[slot_parity[g]] = 1'b1;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_release
    assign release_now[p] = (retire && slot_last[retire_slot] && slot_parity[retire_slot] == 1'(p))
                          || (abort && abort_parity == 1'(p) && !busy[p] && !abort_released[p]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_release <= '0;
      abort_released <= '0;
      ep_busy <= '0;
    end else begin
      gram_release <= release_now;
      ep_busy <= busy;
      for (int p = 0; p < 2; p++) begin
        if (!abort) begin
          abort_released[p] <= 1'b0;
        end else if (!busy[p]) begin
          abort_released[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      load_cancel <= 1'b0;
    end else begin
      if (load_start) begin
        entry_valid[load_victim] <= 1'b0;
        entry_parity[load_victim] <= mf_parity;
        entry_group[load_victim] <= mf_group;
        load_cancel <= 1'b0;
      end else if (load_active && release_now[load_parity]) begin
        load_cancel <= 1'b1;
      end
      if (load_last && !load_cancel && !release_now[load_parity]) begin
        entry_valid[load_entry] <= 1'b1;
      end
      for (int e = 0; e < 2; e++) begin
        if (release_now[entry_parity[e]] && !(load_start && load_victim == 1'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // slot bookkeeping
  assign clear = admit_start;
  assign clear_slot = free_slot;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (!rst_n) begin
        slot_occupied[g] <= 1'b0;
        slot_active[g] <= 1'b0;
        slot_abort[g] <= 1'b0;
      end else if (admit_start && free_slot == 4'(g)) begin
        slot_occupied[g] <= 1'b1;
        slot_active[g] <= 1'b0;
        slot_abort[g] <= 1'b0;
        slot_next_row[g] <= '0;
        slot_soft_count[g] <= '0;
        slot_entry[g] <= hit_entry;
        slot_parity[g] <= mf_parity;
        slot_first[g] <= mf_slot_first;
        slot_last[g] <= mf_slot_last;
        slot_number[g] <= mf_slot_num;
      end else begin
        if (activate && admit_slot == 4'(g)) begin
          slot_active[g] <= 1'b1;
        end
        if (issue && issue_slot == 4'(g)) begin
          slot_next_row[g] <= slot_next_row[g] + 4'd1;
          if (slot_next_row[g] == 4'd15) begin
            slot_active[g] <= 1'b0;
          end
        end
        if (soft_write && soft_slot == 4'(g)) begin
          slot_soft_count[g] <= slot_soft_count[g] + 4'd1;
        end
        if (retire && retire_slot == 4'(g)) begin
          slot_occupied[g] <= 1'b0;
        end
        if (abort && slot_occupied[g] && slot_parity[g] == abort_parity) begin
          slot_abort[g] <= 1'b1;
        end
      end
    end
  end

  // readout
  logic [3:0]  head_slot;
  logic        output_read;
  logic [6:0]  output_read_address;
  logic        fixed_read;

  assign fixed_read = issue || reread;

  // completion of the oldest slot, a cycle late; the readout waits a cycle
  // after each retire for it to follow the new head
  logic head_valid;
  logic head_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_complete <= 1'b0;
    end else begin
      head_complete <= head_valid && slot_soft_count[head_slot] == 4'd8 && !retire;
    end
  end

  node_ep_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .released      (released),
    .push          (admit_start),
    .push_slot     (free_slot),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_complete (head_complete),
    .head_abort    (slot_abort[head_slot] || (abort && slot_occupied[head_slot] && slot_parity[head_slot] == abort_parity)),
    .head_first    (slot_first[head_slot]),
    .head_number   (slot_number[head_slot]),
    .port_free     (!fixed_read),
    .read          (output_read),
    .read_address  (output_read_address),
    .read_data     (store_rd_data),
    .retire        (retire),
    .retire_slot   (retire_slot),
    .so_valid      (so_valid),
    .so_ready      (so_ready),
    .so_mean       (so_mean),
    .so_var        (so_var),
    .so_layer      (so_layer),
    .so_last       (so_last),
    .so_abort      (so_abort),
    .so_slot_start (so_slot_start),
    .so_slot_num   (so_slot_num)
  );

  // store ports
  always_comb begin
    store_rd_en = 1'b1;
    if (issue) begin
      store_rd_addr = {issue_slot, row_index[0][2:0]};
    end else if (reread) begin
      store_rd_addr = {reread_slot, reread_row[2:0]};
    end else begin
      store_rd_en = output_read;
      store_rd_addr = output_read_address;
    end
  end

  always_comb begin
    store_wr_en = 1'b1;
    if (soft_write) begin
      store_wr_addr = {soft_slot, soft_row[2:0]};
      store_wr_data = {16'd0, variance, mean};
    end else if (cavity_write) begin
      store_wr_addr = {cavity_write_slot, cavity_write_row[2:0]};
      store_wr_data = {16'd0, cavity_regularizer, cavity_rhs};
    end else begin
      store_wr_en = admit_write;
      store_wr_addr = {admit_slot, admit_written[2:0]};
      store_wr_data = {16'd0, admit_regularizer, admit_buffer[admit_written[2:0]]};
    end
  end

  // port schedule
  always_ff @(posedge clk) begin
    if (rst_n && released) begin
      assert (!(issue && reread));
      assert (!(soft_write && cavity_write));
      assert (!issue || rotation[1:0] == 2'd2);
      assert (!reread || rotation[1:0] == 2'd1);
      assert (!soft_write || rotation[1:0] == 2'd1);
      assert (!cavity_write || rotation[1:0] == 2'd3);
      assert (!(output_read && fixed_read));
      assert (!(admit_write && (soft_write || cavity_write)));
      assert (!(store_rd_en && store_wr_en && store_rd_addr == store_wr_addr));
      assert (!issue || slot_occupied[issue_slot]);
      assert (!soft_write || slot_occupied[soft_slot]);
      assert (!cavity_write || slot_occupied[cavity_write_slot]);
      assert (!soft_write || slot_soft_count[soft_slot] != 4'd8);
      assert (!admit_start || !admit_draining);
    end
  end

endmodule
