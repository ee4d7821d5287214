module node_cfg
  import epd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [5:0]  axil_awaddr,
  input  logic [2:0]  axil_awprot,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [5:0]  axil_araddr,
  input  logic [2:0]  axil_arprot,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  output logic        cfg_enable,
  output logic [3:0]  cfg_groups,
  output logic [15:0] cfg_noise_var,
  output logic [8:0]  cfg_damping,
  output logic [4:0]  cfg_gram_shift,
  output logic [4:0]  cfg_mf_shift,

  input  logic        slot_running,
  input  logic [7:0]  chan_drop_total,
  input  logic [7:0]  smp_drop_total,
  input  logic [7:0]  psum_drop_total,
  input  logic [7:0]  abort_symbol_total,
  input  logic [7:0]  slot_done_total,
  input  logic [7:0]  abort_total
);

  localparam logic [3:0] ADDR_CTRL      = 4'd0;
  localparam logic [3:0] ADDR_GROUPS    = 4'd1;
  localparam logic [3:0] ADDR_NOISE_VAR = 4'd2;
  localparam logic [3:0] ADDR_DAMPING   = 4'd3;
  localparam logic [3:0] ADDR_SCALE     = 4'd4;
  localparam logic [3:0] ADDR_STATUS    = 4'd5;
  localparam logic [3:0] ADDR_DROPS     = 4'd6;
  localparam logic [3:0] ADDR_ID        = 4'd7;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = {16'h4550, 8'h01, 8'(LANES)};

  // write address and data, in either order
  logic        aw_held;
  logic [5:0]  aw_addr_q;
  logic        w_held;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  logic        aw_fire;
  logic        w_fire;
  logic        aw_have;
  logic        w_have;
  logic        do_write;
  logic [5:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        bvalid_next;
  logic        aw_held_next;
  logic        w_held_next;

  assign axil_awready = awready_q & rst_n;
  assign axil_wready  = wready_q & rst_n;
  assign axil_bvalid  = bvalid_q & rst_n;
  assign axil_bresp   = bresp_q;

  assign aw_fire    = axil_awvalid && axil_awready;
  assign w_fire     = axil_wvalid && axil_wready;
  assign aw_have    = aw_held || aw_fire;
  assign w_have     = w_held || w_fire;
  assign do_write   = aw_have && w_have;
  assign write_addr = aw_held ? aw_addr_q : axil_awaddr;
  assign write_data = w_held ? w_data_q : axil_wdata;
  assign write_strb = w_held ? w_strb_q : axil_wstrb;

  assign bvalid_next  = do_write || (bvalid_q && !axil_bready);
  assign aw_held_next = aw_have && !do_write;
  assign w_held_next  = w_have && !do_write;

  // write decode
  logic [3:0] write_index;
  logic       write_aligned;
  logic       write_ok;

  assign write_index   = write_addr[5:2];
  assign write_aligned = (write_addr[1:0] == 2'b00);

  always_comb begin
    write_ok = 1'b0;
    if (write_aligned && (write_strb == 4'hf)) begin
      case (write_index)
        ADDR_CTRL:      write_ok = 1'b1;
        ADDR_GROUPS:    write_ok = (write_data[3:0] >= 4'd1) && (write_data[3:0] <= 4'd8);
        ADDR_NOISE_VAR: write_ok = 1'b1;
        ADDR_DAMPING:   write_ok = (write_data[8:0] <= 9'd256);
        ADDR_SCALE:     write_ok = 1'b1;
        default:        write_ok = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      bvalid_q  <= 1'b0;
      bresp_q   <= RESP_OKAY;
      aw_addr_q <= '0;
      w_data_q  <= '0;
      w_strb_q  <= '0;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      awready_q <= !aw_held_next && !bvalid_next;
      wready_q  <= !w_held_next && !bvalid_next;
      bvalid_q  <= bvalid_next;
      if (aw_fire) begin
        aw_addr_q <= axil_awaddr;
      end
      if (w_fire) begin
        w_data_q <= axil_wdata;
        w_strb_q <= axil_wstrb;
      end
      if (do_write) begin
        bresp_q <= write_ok ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // pending copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable     <= 1'b0;
      cfg_groups     <= 4'd8;
      cfg_noise_var  <= 16'h0100;
      cfg_damping    <= 9'd64;
      cfg_gram_shift <= 5'd12;
      cfg_mf_shift   <= 5'd11;
    end else if (do_write && write_ok) begin
      case (write_index)
        ADDR_CTRL: begin
          cfg_enable <= write_data[0];
        end
        ADDR_GROUPS: begin
          cfg_groups <= write_data[3:0];
        end
        ADDR_NOISE_VAR: begin
          cfg_noise_var <= write_data[15:0];
        end
        ADDR_DAMPING: begin
          cfg_damping <= write_data[8:0];
        end
        ADDR_SCALE: begin
          cfg_gram_shift <= write_data[4:0];
          cfg_mf_shift   <= write_data[12:8];
        end
        default: begin
        end
      endcase
    end
  end

  // core event totals arrive as running counts; the difference since the
  // last cfg_clk edge is the number of new events. While the core domain
  // is in reset its totals restart, so no difference is taken then.
  logic [7:0] chan_drop_prev;
  logic [7:0] smp_drop_prev;
  logic [7:0] psum_drop_prev;
  logic [7:0] abort_symbol_prev;
  logic [7:0] slot_done_prev;
  logic [7:0] abort_prev;

  always_ff @(posedge clk) begin
    chan_drop_prev    <= chan_drop_total;
    smp_drop_prev     <= smp_drop_total;
    psum_drop_prev    <= psum_drop_total;
    abort_symbol_prev <= abort_symbol_total;
    slot_done_prev    <= slot_done_total;
    abort_prev        <= abort_total;
  end

  logic [7:0] chan_drop_new;
  logic [7:0] smp_drop_new;
  logic [7:0] psum_drop_new;
  logic [7:0] abort_symbol_new;
  logic [7:0] slot_done_new;
  logic       abort_new;

  assign chan_drop_new    = core_rst_n ? chan_drop_total - chan_drop_prev : 8'd0;
  assign smp_drop_new     = core_rst_n ? smp_drop_total - smp_drop_prev : 8'd0;
  assign psum_drop_new    = core_rst_n ? psum_drop_total - psum_drop_prev : 8'd0;
  assign abort_symbol_new = core_rst_n ? abort_symbol_total - abort_symbol_prev : 8'd0;
  assign slot_done_new    = core_rst_n ? slot_done_total - slot_done_prev : 8'd0;
  assign abort_new        = core_rst_n && (abort_total != abort_prev);

  // read channel
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        ar_fire;
  logic        rvalid_next;
  logic [3:0]  read_index;
  logic        read_aligned;
  logic        read_status;
  logic        read_drops;

  assign axil_arready = arready_q & rst_n;
  assign axil_rvalid  = rvalid_q & rst_n;
  assign axil_rdata   = rdata_q;
  assign axil_rresp   = rresp_q;

  assign ar_fire      = axil_arvalid && axil_arready;
  assign rvalid_next  = ar_fire || (rvalid_q && !axil_rready);
  assign read_index   = axil_araddr[5:2];
  assign read_aligned = (axil_araddr[1:0] == 2'b00);
  assign read_status  = ar_fire && read_aligned && (read_index == ADDR_STATUS);
  assign read_drops   = ar_fire && read_aligned && (read_index == ADDR_DROPS);

  // status and drop counters
  logic       abort_seen;
  logic [7:0] slots_done;
  logic [7:0] chan_drops;
  logic [7:0] smp_drops;
  logic [7:0] psum_drops;
  logic [7:0] abort_symbols;

  function automatic logic [7:0] add_sat(input logic [7:0] count, input logic [7:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + {1'b0, increment};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_seen    <= 1'b0;
      slots_done    <= '0;
      chan_drops    <= '0;
      smp_drops     <= '0;
      psum_drops    <= '0;
      abort_symbols <= '0;
    end else begin
      slots_done <= slots_done + slot_done_new;
      if (read_status) begin
        abort_seen <= abort_new;
      end else if (abort_new) begin
        abort_seen <= 1'b1;
      end
      if (read_drops) begin
        chan_drops    <= chan_drop_new;
        smp_drops     <= smp_drop_new;
        psum_drops    <= psum_drop_new;
        abort_symbols <= abort_symbol_new;
      end else begin
        chan_drops    <= add_sat(chan_drops, chan_drop_new);
        smp_drops     <= add_sat(smp_drops, smp_drop_new);
        psum_drops    <= add_sat(psum_drops, psum_drop_new);
        abort_symbols <= add_sat(abort_symbols, abort_symbol_new);
      end
    end
  end

  // read data, sampled before any write of the same edge
  logic [31:0] read_value;
  logic        read_ok;

  always_comb begin
    read_value = '0;
    read_ok    = read_aligned;
    case (read_index)
      ADDR_CTRL:      read_value = {31'd0, cfg_enable};
      ADDR_GROUPS:    read_value = {28'd0, cfg_groups};
      ADDR_NOISE_VAR: read_value = {16'd0, cfg_noise_var};
      ADDR_DAMPING:   read_value = {23'd0, cfg_damping};
      ADDR_SCALE:     read_value = {19'd0, cfg_mf_shift, 3'd0, cfg_gram_shift};
      ADDR_STATUS:    read_value = {16'd0, slots_done, 6'd0, abort_seen, slot_running};
      ADDR_DROPS:     read_value = {abort_symbols, psum_drops, smp_drops, chan_drops};
      ADDR_ID:        read_value = ID_VALUE;
      default:        read_ok = 1'b0;
    endcase
    if (!read_ok) begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b1;
      rvalid_q  <= 1'b0;
      rdata_q   <= '0;
      rresp_q   <= RESP_OKAY;
    end else begin
      arready_q <= !rvalid_next;
      rvalid_q  <= rvalid_next;
      if (ar_fire) begin
        rdata_q <= read_value;
        rresp_q <= read_ok ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

endmodule
