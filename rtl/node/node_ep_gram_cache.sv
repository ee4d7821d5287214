module node_ep_gram_cache (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            load,
  input  logic            load_entry,
  input  logic [4:0]      load_word,
  input  logic [63:0]     load_data,
  input  logic [1:0][71:0] lane_select,
  output logic [1:0][31:0] lane_value,
  input  logic [1:0]      diag_entry,
  input  logic [1:0][2:0] diag_layer,
  output logic [1:0][15:0] diag_value
);

  localparam int WORDS = 18;

  logic [63:0] word [2][WORDS];

  // storage, one clock gate a word
  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic word_clk;

      epd_clock_gate u_gate (
        .clk     (clk),
        .enable  (load && load_entry == 1'(e) && load_word == 5'(w)),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      logic [63:0] value;

      always_ff @(posedge word_clk) begin
        value <= load_data;
      end

      assign word[e][w] = value;
    end
  end

  // upper-triangle position of the diagonal element of a row
  function automatic logic [5:0] diagonal_index(logic [2:0] layer);
    case (layer)
      3'd0: return 6'd0;
      3'd1: return 6'd8;
      3'd2: return 6'd15;
      3'd3: return 6'd21;
      3'd4: return 6'd26;
      3'd5: return 6'd30;
      3'd6: return 6'd33;
      default: return 6'd35;
    endcase
  endfunction

  function automatic logic [31:0] element(logic [63:0] value, logic half);
    return half ? value[63:32] : value[31:0];
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [5:0]  diagonal;
    logic [31:0] diagonal_element;

    always_comb begin
      lane_value[p] = '0;
      for (int e = 0; e < 2; e++) begin
        for (int k = 0; k < 2 * WORDS; k++) begin
          if (lane_select[p][36*e + k]) begin
            lane_value[p] = lane_value[p] | element(word[e][k / 2], 1'(k % 2));
          end
        end
      end
    end

    assign diagonal = diagonal_index(diag_layer[p]);
    assign diagonal_element = element(word[diag_entry[p]][diagonal[5:1]], diagonal[0]);
    assign diag_value[p] = diagonal_element[15:0];
  end

endmodule
