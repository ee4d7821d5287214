module node_combiner
  import epd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   released,

  input  logic [PANELS-1:0]      link_valid,
  output logic [PANELS-1:0]      link_ready,
  input  logic [PANELS-1:0][63:0] link_data,
  input  logic [PANELS-1:0]      link_last,
  input  logic [PANELS-1:0]      link_gram,
  input  logic [PANELS-1:0]      link_first,
  input  logic [PANELS-1:0]      link_slot,

  input  logic                   abort,
  input  logic                   cur_parity,
  input  logic [1:0][4:0]        prm_gram_shift,
  input  logic [1:0][4:0]        prm_mf_shift,
  input  logic [1:0][2:0]        prm_last_group,
  input  logic [1:0][2:0]        prm_slot_num,

  output logic                   gs_wr_valid,
  input  logic                   gs_wr_ready,
  output logic                   gs_wr_parity,
  output logic [2:0]             gs_wr_group,
  output logic [4:0]             gs_wr_word,
  output logic                   gs_wr_first,
  output logic [63:0]            gs_wr_data,

  output logic                   mf_valid,
  input  logic                   mf_ready,
  output logic [31:0]            mf_data,
  output logic [2:0]             mf_layer,
  output logic [2:0]             mf_group,
  output logic                   mf_parity,
  output logic [2:0]             mf_slot_num,
  output logic                   mf_slot_first,
  output logic                   mf_slot_last,

  output logic                   psum_drop,
  output logic                   psum_tail_open
);

  localparam int PAIRS      = 6;
  localparam int MF_DEPTH   = 16;
  localparam int GRAM_DEPTH = 4;

  // link pairs (a, b) with a < b
  localparam logic [2*PAIRS-1:0] PAIR_A = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [2*PAIRS-1:0] PAIR_B = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  function automatic int pair_of(input int a, input int b);
    if (a == 0) begin
      return b - 1;
    end
    if (a == 1) begin
      return b + 1;
    end
    return 5;
  endfunction

  // link state: word position, pairwise distance and resynchronisation
  logic [PANELS-1:0][6:0] position;
  logic [PAIRS-1:0][8:0]  distance;
  logic [PANELS-1:0]      discard;
  logic [1:0]             rr_next;

  // a beat adds to a word that the links ahead of it have opened; the
  // front link may not open a word while the slowest link is 128 words behind
  logic [PANELS-1:0] fresh;
  logic [PANELS-1:0] complete;
  logic [PANELS-1:0] full;

  always_comb begin
    for (int l = 0; l < PANELS; l++) begin
      fresh[l]    = 1'b1;
      complete[l] = 1'b1;
      full[l]     = 1'b0;
      for (int m = 0; m < PANELS; m++) begin
        if (m != l) begin
          logic       ahead;
          logic       at_limit;
          logic [8:0] pair_distance;
          if (l < m) begin
            pair_distance = distance[pair_of(l, m)];
            ahead         = pair_distance[8];
            at_limit      = (pair_distance == 9'h080);
          end else begin
            pair_distance = distance[pair_of(m, l)];
            ahead         = !pair_distance[8] && (pair_distance != 9'h000);
            at_limit      = (pair_distance == 9'h180);
          end
          if (ahead) begin
            fresh[l] = 1'b0;
          end else begin
            complete[l] = 1'b0;
          end
          if (at_limit) begin
            full[l] = 1'b1;
          end
        end
      end
    end
  end

  // output credit, reserved when a beat that completes a word is granted
  logic [4:0] mf_used;
  logic [2:0] gram_used;
  logic       mf_credit;
  logic       gram_credit;

  assign mf_credit   = (mf_used < 5'(MF_DEPTH));
  assign gram_credit = (gram_used < 3'(GRAM_DEPTH));

  // An abort ends the slot of cur_parity only. While words of the previous
  // slot are still open, the links' beats of that slot are combined as
  // usual and only the aborted slot's beats are dropped. Once it has left,
  // every word is cleared and the links resynchronise on the next slot.
  logic [1:0] slot_open;
  logic       tail;
  logic       clear_all;

  assign tail           = slot_open[!cur_parity];
  assign clear_all      = abort && !tail;
  assign psum_tail_open = abort && tail;

  // requests
  logic [PANELS-1:0] drop;
  logic [PANELS-1:0] request;

  always_comb begin
    for (int l = 0; l < PANELS; l++) begin
      logic resync;
      logic blocked;
      resync     = link_first[l] && (link_slot[l] == cur_parity);
      drop[l]    = clear_all || (abort && link_slot[l] == cur_parity) || (discard[l] && !resync);
      blocked    = (fresh[l] && full[l]) || (complete[l] && !(link_gram[l] ? gram_credit : mf_credit));
      request[l] = link_valid[l] && (drop[l] || !blocked);
    end
  end

  // round robin, one beat a cycle
  logic [PANELS-1:0] grant;
  logic [1:0]        granted;
  logic              any_grant;

  always_comb begin
    grant     = '0;
    granted   = rr_next;
    any_grant = 1'b0;
    for (int step = 0; step < PANELS; step++) begin
      logic [1:0] candidate;
      candidate = rr_next + 2'(step);
      if (request[candidate] && !any_grant) begin
        grant[candidate] = 1'b1;
        granted          = candidate;
        any_grant        = 1'b1;
      end
    end
  end

  assign link_ready = grant;

  logic accept;
  logic accept_drop;
  logic accept_gram_done;
  logic accept_mf_done;

  assign accept           = any_grant && !drop[granted];
  assign accept_drop      = any_grant && drop[granted];
  assign accept_gram_done = accept && complete[granted] && link_gram[granted];
  assign accept_mf_done   = accept && complete[granted] && !link_gram[granted];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position  <= '0;
      distance      <= '0;
      discard   <= '1;
      rr_next   <= '0;
      psum_drop <= 1'b0;
    end else begin
      psum_drop <= accept_drop;
      if (any_grant) begin
        rr_next <= granted + 2'd1;
      end
      if (clear_all) begin
        position <= '0;
        distance <= '0;
        discard  <= '1;
      end else if (accept) begin
        position[granted] <= position[granted] + 7'd1;
        discard[granted]  <= 1'b0;
        for (int k = 0; k < PAIRS; k++) begin
          if (granted == PAIR_A[2*k +: 2]) begin
            distance[k] <= distance[k] + 9'd1;
          end else if (granted == PAIR_B[2*k +: 2]) begin
            distance[k] <= distance[k] - 9'd1;
          end
        end
      end
    end
  end

  // partial-sum store, read-modify-write
  logic        rd_en;
  logic [6:0]  rd_addr;
  logic [63:0] rd_data;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;

  assign rd_en   = accept && !fresh[granted];
  assign rd_addr = position[granted];

  epd_rf_128x64 u_psum_store (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // stage 1: beat registered, store read in flight
  logic        s1_valid;
  logic [6:0]  s1_word;
  logic [63:0] s1_data;
  logic        s1_complete;
  logic        s1_gram;
  logic        s1_first;
  logic        s1_last;
  logic        s1_slot;
  logic        s2_valid;
  logic [6:0]  s2_word;
  logic [63:0] s2_sum;
  logic        s2_complete;
  logic        s2_gram;
  logic        s2_first;
  logic        s2_last;
  logic        s2_slot;
  logic [63:0] s3_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept && !clear_all;
    end
  end

  // operand select decided a cycle early, against the beats now in stages 1 and 2
  logic [PANELS-1:0] match_s1;
  logic [PANELS-1:0] match_s2;
  logic              s1_from_s2;
  logic              s1_from_s3;
  logic              s1_from_store;

  always_comb begin
    for (int l = 0; l < PANELS; l++) begin
      match_s1[l] = s1_valid && (s1_word == position[l]);
      match_s2[l] = s2_valid && (s2_word == position[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s1_word       <= position[granted];
      s1_data       <= link_data[granted];
      s1_from_s2    <= !fresh[granted] && match_s1[granted];
      s1_from_s3    <= !fresh[granted] && !match_s1[granted] && match_s2[granted];
      s1_from_store <= !fresh[granted] && !match_s1[granted] && !match_s2[granted];
      s1_complete <= complete[granted];
      s1_gram     <= link_gram[granted];
      s1_first    <= link_first[granted];
      s1_last     <= link_last[granted];
      s1_slot     <= link_slot[granted];
    end
  end

  // stage 2: add, with the two newer updates of the same word forwarded
  // because the store returns the old word until their writes land
  logic [63:0] operand;
  logic [63:0] sum;

  always_comb begin
    operand    = ({64{s1_from_s2}} & s2_sum) | ({64{s1_from_s3}} & s3_sum) | ({64{s1_from_store}} & rd_data);
    sum[31:0]  = s1_data[31:0] + operand[31:0];
    sum[63:32] = s1_data[63:32] + operand[63:32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !clear_all;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_word     <= s1_word;
      s2_sum      <= sum;
      s2_complete <= s1_complete;
      s2_gram     <= s1_gram;
      s2_first    <= s1_first;
      s2_last     <= s1_last;
      s2_slot     <= s1_slot;
    end
    if (s2_valid) begin
      s3_sum <= s2_sum;
    end
  end

  // an open word goes back to the store; a complete one leaves it
  assign wr_en   = s2_valid && !s2_complete;
  assign wr_addr = s2_word;
  assign wr_data = s2_sum;

  // position of each complete word in its slot; words complete in stream order
  logic       seq_parity;
  logic [2:0] seq_gram_group;
  logic [5:0] seq_gram_entry;
  logic [2:0] seq_layer;
  logic [5:0] seq_subcarrier;
  logic [2:0] seq_group;
  logic [3:0] seq_symbol;

  logic       done_valid;
  logic       word_parity;
  logic [2:0] word_gram_group;
  logic [5:0] word_gram_entry;
  logic [2:0] word_layer;
  logic [5:0] word_subcarrier;
  logic [2:0] word_group;
  logic [3:0] word_symbol;
  logic [2:0] last_group;
  logic       word_slot_first;
  logic       word_slot_last;
  logic [4:0] word_shift;

  assign done_valid = s2_valid && s2_complete && !clear_all;

  always_comb begin
    word_parity     = s2_first ? s2_slot : seq_parity;
    word_gram_group = s2_first ? 3'd0 : seq_gram_group;
    word_gram_entry = s2_first ? 6'd0 : seq_gram_entry;
    word_layer      = s2_first ? 3'd0 : seq_layer;
    word_subcarrier = s2_first ? 6'd0 : seq_subcarrier;
    word_group      = s2_first ? 3'd0 : seq_group;
    word_symbol     = s2_first ? 4'd0 : seq_symbol;
    last_group      = prm_last_group[word_parity];
    word_slot_first = (word_subcarrier == 6'd0) && (word_group == 3'd0) && (word_symbol == 4'd0);
    word_slot_last  = (word_subcarrier == 6'(SUBCARRIERS_PER_GROUP - 1)) && (word_group == last_group)
                      && (word_symbol == 4'(SYMBOLS_PER_SLOT - 1));
    word_shift      = s2_gram ? prm_gram_shift[word_parity] : prm_mf_shift[word_parity];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_parity     <= 1'b0;
      seq_gram_group <= '0;
      seq_gram_entry <= '0;
      seq_layer      <= '0;
      seq_subcarrier <= '0;
      seq_group      <= '0;
      seq_symbol     <= '0;
    end else if (done_valid) begin
      seq_parity     <= word_parity;
      seq_gram_group <= word_gram_group;
      seq_gram_entry <= word_gram_entry;
      seq_layer      <= word_layer;
      seq_subcarrier <= word_subcarrier;
      seq_group      <= word_group;
      seq_symbol     <= word_symbol;
      if (s2_gram) begin
        if (word_gram_entry == 6'(GRAM_ENTRIES - 1)) begin
          seq_gram_entry <= 6'd0;
          seq_gram_group <= word_gram_group + 3'd1;
        end else begin
          seq_gram_entry <= word_gram_entry + 6'd1;
        end
      end else if (word_layer == 3'(LAYERS - 1)) begin
        seq_layer <= 3'd0;
        if (word_subcarrier != 6'(SUBCARRIERS_PER_GROUP - 1)) begin
          seq_subcarrier <= word_subcarrier + 6'd1;
        end else begin
          seq_subcarrier <= 6'd0;
          if (word_group != last_group) begin
            seq_group <= word_group + 3'd1;
          end else begin
            seq_group  <= 3'd0;
            seq_symbol <= word_symbol + 4'd1;
          end
        end
      end else begin
        seq_layer <= word_layer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && released && done_valid) begin
      if (s2_gram) begin
        assert (s2_last == (word_gram_entry == 6'(GRAM_ENTRIES - 1)));
      end else begin
        assert (s2_last == (word_layer == 3'(LAYERS - 1)));
      end
    end
  end

  // stage 3: rounding, then shift and saturation into the output queues
  logic        d1_valid;
  logic        d1_gram;
  logic        d1_parity;
  logic [2:0]  d1_group;
  logic [5:0]  d1_index;
  logic        d1_slot_first;
  logic        d1_slot_last;
  logic [31:0] d1_result;

  node_combiner_scale u_scale (
    .clk    (clk),
    .load   (done_valid),
    .value  (s2_sum),
    .shift  (word_shift),
    .result (d1_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      d1_gram       <= s2_gram;
      d1_parity     <= word_parity;
      d1_group      <= s2_gram ? word_gram_group : word_group;
      d1_index      <= s2_gram ? word_gram_entry : {3'd0, word_layer};
      d1_slot_first <= word_slot_first;
      d1_slot_last  <= word_slot_last;
    end
  end

  // matched-filter queue; a subcarrier-symbol is offered only when all
  // eight layers are queued, so that it can go out without a gap
  logic [MF_DEPTH-1:0][31:0] mf_q_data;
  logic [MF_DEPTH-1:0][2:0]  mf_q_layer;
  logic [MF_DEPTH-1:0][2:0]  mf_q_group;
  logic [MF_DEPTH-1:0]       mf_q_parity;
  logic [MF_DEPTH-1:0]       mf_q_first;
  logic [MF_DEPTH-1:0]       mf_q_last;
  logic [3:0]                mf_wp;
  logic [3:0]                mf_rp;
  logic [4:0]                mf_count;
  logic [2:0]                mf_out_layer;
  logic                      mf_push;
  logic                      mf_pop;
  logic [2:0]                mf_out_layer_next;
  logic [3:0]                mf_rp_next;
  logic [4:0]                mf_keep;
  logic [4:0]                mf_count_next;

  assign mf_push = d1_valid && !d1_gram && !clear_all;
  assign mf_pop  = mf_valid && mf_ready;

  assign mf_out_layer_next = mf_out_layer + 3'(mf_pop);
  assign mf_rp_next        = mf_rp + 4'(mf_pop);

  // an abort keeps only the rest of a subcarrier-symbol already admitted
  assign mf_keep       = (mf_out_layer_next == 3'd0) ? 5'd0 : 5'(LAYERS) - 5'(mf_out_layer_next);
  assign mf_count_next = clear_all ? mf_keep : mf_count + 5'(mf_push) - 5'(mf_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_wp        <= '0;
      mf_rp        <= '0;
      mf_count     <= '0;
      mf_out_layer <= '0;
      mf_used      <= '0;
      mf_valid     <= 1'b0;
    end else begin
      mf_rp        <= mf_rp_next;
      mf_out_layer <= mf_out_layer_next;
      mf_count     <= mf_count_next;
      mf_valid     <= (mf_out_layer_next != 3'd0) ? (mf_count_next != 5'd0) : (mf_count_next >= 5'(LAYERS));
      if (clear_all) begin
        mf_wp   <= mf_rp_next + 4'(mf_keep);
        mf_used <= mf_keep;
      end else begin
        mf_wp   <= mf_wp + 4'(mf_push);
        mf_used <= mf_used + 5'(accept_mf_done) - 5'(mf_pop);
      end
    end
  end

  // head word in flops, so that the EP core admits from registers and not
  // through the read multiplexer; a word pushed into a queue that is empty
  // after this pop goes straight to the head, as its entry is written at the
  // same edge
  logic       head_bypass;
  logic [3:0] mf_rp_ahead;

  assign head_bypass = mf_push && ((mf_count == 5'd0) || (mf_count == 5'd1 && mf_pop));
  assign mf_rp_ahead = mf_rp + 4'd1;

  always_ff @(posedge clk) begin
    if (head_bypass) begin
      mf_data       <= d1_result;
      mf_layer      <= d1_index[2:0];
      mf_group      <= d1_group;
      mf_parity     <= d1_parity;
      mf_slot_first <= d1_slot_first;
      mf_slot_last  <= d1_slot_last;
    end else if (mf_pop) begin
      mf_data       <= mf_q_data[mf_rp_ahead];
      mf_layer      <= mf_q_layer[mf_rp_ahead];
      mf_group      <= mf_q_group[mf_rp_ahead];
      mf_parity     <= mf_q_parity[mf_rp_ahead];
      mf_slot_first <= mf_q_first[mf_rp_ahead];
      mf_slot_last  <= mf_q_last[mf_rp_ahead];
    end
  end

  assign mf_slot_num = prm_slot_num[mf_parity];

  always_ff @(posedge clk) begin
    if (mf_push) begin
      mf_q_data[mf_wp]   <= d1_result;
      mf_q_layer[mf_wp]  <= d1_index[2:0];
      mf_q_group[mf_wp]  <= d1_group;
      mf_q_parity[mf_wp] <= d1_parity;
      mf_q_first[mf_wp]  <= d1_slot_first;
      mf_q_last[mf_wp]   <= d1_slot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && released && mf_pop) begin
      assert (mf_layer == mf_out_layer);
    end
    if (rst_n && released) begin
      assert (mf_valid == ((mf_out_layer != 3'd0) ? (mf_count != 5'd0) : (mf_count >= 5'(LAYERS))));
    end
    if (rst_n && released && mf_count != 5'd0) begin
      assert (mf_data == mf_q_data[mf_rp] && mf_layer == mf_q_layer[mf_rp] && mf_group == mf_q_group[mf_rp]);
      assert (mf_parity == mf_q_parity[mf_rp] && mf_slot_first == mf_q_first[mf_rp] && mf_slot_last == mf_q_last[mf_rp]);
    end
  end

  // gram queue and entry pairing, entry 2w in the low half of word w
  logic [GRAM_DEPTH-1:0][31:0] gram_q_data;
  logic [GRAM_DEPTH-1:0][2:0]  gram_q_group;
  logic [GRAM_DEPTH-1:0][5:0]  gram_q_entry;
  logic [GRAM_DEPTH-1:0]       gram_q_parity;
  logic [1:0]                  gram_wp;
  logic [1:0]                  gram_rp;
  logic [2:0]                  gram_count;
  logic [31:0]                 pair_low;
  logic                        gram_push;
  logic                        gram_head_valid;
  logic [5:0]                  gram_head_entry;
  logic                        gram_pop;

  assign gram_push       = d1_valid && d1_gram && !clear_all;
  assign gram_head_valid = (gram_count != 3'd0) && !clear_all && !(abort && gram_q_parity[gram_rp] == cur_parity);
  assign gram_head_entry = gram_q_entry[gram_rp];

  assign gs_wr_valid  = gram_head_valid && gram_head_entry[0];
  assign gs_wr_parity = gram_q_parity[gram_rp];
  assign gs_wr_group  = gram_q_group[gram_rp];
  assign gs_wr_word   = gram_head_entry[5:1];
  assign gs_wr_first  = (gram_q_group[gram_rp] == 3'd0) && (gram_head_entry[5:1] == 5'd0);
  assign gs_wr_data   = {gram_q_data[gram_rp], pair_low};

  assign gram_pop = gram_head_valid && (!gram_head_entry[0] || gs_wr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_wp    <= '0;
      gram_rp    <= '0;
      gram_count <= '0;
      gram_used  <= '0;
    end else if (clear_all) begin
      gram_wp    <= gram_rp;
      gram_count <= '0;
      gram_used  <= '0;
    end else begin
      gram_wp    <= gram_wp + 2'(gram_push);
      gram_rp    <= gram_rp + 2'(gram_pop);
      gram_count <= gram_count + 3'(gram_push) - 3'(gram_pop);
      gram_used  <= gram_used + 3'(accept_gram_done) - 3'(gram_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (gram_push) begin
      gram_q_data[gram_wp]   <= d1_result;
      gram_q_group[gram_wp]  <= d1_group;
      gram_q_entry[gram_wp]  <= d1_index;
      gram_q_parity[gram_wp] <= d1_parity;
    end
    if (gram_pop && !gram_head_entry[0]) begin
      pair_low <= gram_q_data[gram_rp];
    end
  end

  // a slot is open from its first word until its last word leaves for the
  // ep core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (abort && cur_parity == p[0]) begin
          slot_open[p] <= 1'b0;
        end else if (done_valid && s2_first && s2_slot == p[0]) begin
          slot_open[p] <= 1'b1;
        end else if (mf_pop && mf_slot_last && mf_layer == 3'(LAYERS - 1) && mf_parity == p[0]) begin
          slot_open[p] <= 1'b0;
        end
      end
    end
  end

endmodule
