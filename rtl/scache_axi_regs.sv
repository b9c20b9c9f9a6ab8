// AXI4-Lite register block on clk_axi
//
// A write acts at the edge where both its address and its data are in, and a read returns one clk_axi cycle after
// its address. Commands leave for the core domain as toggles, since one clk_axi cycle spans two clk cycles, and the
// core side takes each change once. The registers read here live in the core domain and are read directly, because
// clk_axi is clk divided by two with aligned edges.
module scache_axi_regs (
  input  logic             clk_axi,
  input  logic             rst_n,
  input  logic             core_rst_n,
  input  logic             core_rst_axi_n,
  input  logic             scan_en,

  // Address bits [1:0] and wstrb are ignored: registers are whole words, and CTRL and STATUS take whole-word
  // writes while the other registers are read-only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  output logic             sweep_toggle,
  output logic             sweep_invalidate,
  input  logic             sweep_seen,
  output logic             clear_toggle,
  input  logic             clear_seen,
  output logic             error_clear_toggle,
  input  logic             error_clear_seen,

  input  logic             busy,
  input  logic             error,
  input  logic [39:0]      error_addr,
  input  logic [4:0]       error_wave,
  input  logic [4:0]       error_op,
  input  logic [9:0]       sweep_lines,
  input  logic [31:0][7:0] wave_count,
  input  logic [7:0][31:0] bank_hits,
  input  logic [7:0][31:0] bank_misses
);

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlaveError = 2'b10;
  localparam logic [31:0] IdValue = 32'h5344_4301;

  // Word offsets
  localparam logic [9:0] OffsetCtrl = 10'h000;
  localparam logic [9:0] OffsetStatus = 10'h001;
  localparam logic [9:0] OffsetErrorLow = 10'h002;
  localparam logic [9:0] OffsetErrorHigh = 10'h003;
  localparam logic [9:0] OffsetSweepLines = 10'h004;
  localparam logic [9:0] OffsetId = 10'h03f;

  // Both resets hold the ready outputs low. The core reset comes as a copy of rst_n synchronized to clk_axi, so the
  // outputs depend on clk_axi flops alone.
  logic port_open;

  assign port_open = rst_n & core_rst_axi_n;

  // Write channels
  logic        awready_q;
  logic        wready_q;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word_q;
  logic [3:0]  w_bits_q;
  logic        aw_fire;
  logic        w_fire;
  logic        write_now;
  logic [9:0]  write_word;
  logic [3:0]  write_bits;
  logic        aw_held_next;
  logic        w_held_next;
  logic        write_mapped;
  logic        write_clk;

  function automatic logic mapped(input logic [9:0] word);
    case (word)
      OffsetCtrl, OffsetStatus, OffsetErrorLow, OffsetErrorHigh, OffsetSweepLines, OffsetId: mapped = 1'b1;
      default: mapped = (word[9:5] == 5'b00010) | (word[9:4] == 6'b001000);
    endcase
  endfunction

  assign axi_awready = awready_q & port_open;
  assign axi_wready = wready_q & port_open;
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;

  always_comb begin
    write_word = aw_held ? aw_word_q : axi_awaddr[11:2];
    write_bits = w_held ? w_bits_q : {axi_wdata[8], axi_wdata[2:0]};
    write_now = (aw_held | aw_fire) & (w_held | w_fire) & (~axi_bvalid | axi_bready);
    aw_held_next = (aw_held | aw_fire) & ~write_now;
    w_held_next = (w_held | w_fire) & ~write_now;
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RespOkay;
    end else begin
      awready_q <= ~aw_held_next;
      wready_q <= ~w_held_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      if (write_now) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= write_mapped ? RespOkay : RespSlaveError;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // Only the command bits of a write are kept, CTRL[2:0] and STATUS[8]
  scache_clock_gate u_write_gate (
    .clk       (clk_axi),
    .enable    (aw_fire | w_fire),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (aw_fire) begin
      aw_word_q <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      w_bits_q <= {axi_wdata[8], axi_wdata[2:0]};
    end
  end

  // Commands
  // A sweep command written during a sweep is dropped. CLEAR_COUNTS acts at any time.
  logic ctrl_write;
  logic status_write;

  always_comb begin
    ctrl_write = write_now & (write_word == OffsetCtrl);
    status_write = write_now & (write_word == OffsetStatus);
  end

  // In reset of this domain alone the toggles take the core's seen copies, so no command appears. With both
  // domains in reset they clear, and the core side follows them.
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      sweep_toggle <= core_rst_n & sweep_seen;
      clear_toggle <= core_rst_n & clear_seen;
      error_clear_toggle <= core_rst_n & error_clear_seen;
      sweep_invalidate <= 1'b0;
    end else begin
      if (ctrl_write && !busy && (write_bits[1] || write_bits[0])) begin
        sweep_toggle <= ~sweep_toggle;
        sweep_invalidate <= write_bits[1];
      end
      if (ctrl_write && write_bits[2]) begin
        clear_toggle <= ~clear_toggle;
      end
      if (status_write && write_bits[3]) begin
        error_clear_toggle <= ~error_clear_toggle;
      end
    end
  end

  // Read channel
  logic        read_mapped;
  logic [31:0] read_value;
  logic        arready_q;
  logic        read_pending;
  logic [9:0]  ar_word_q;
  logic        ar_fire;
  logic        read_clk;

  assign axi_arready = arready_q & port_open;
  assign ar_fire = axi_arvalid & axi_arready;

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      arready_q <= 1'b1;
      read_pending <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RespOkay;
    end else begin
      if (ar_fire) begin
        arready_q <= 1'b0;
        read_pending <= 1'b1;
      end else if (read_pending) begin
        read_pending <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= read_mapped ? RespOkay : RespSlaveError;
      end else if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        arready_q <= 1'b1;
      end
    end
  end

  scache_clock_gate u_read_gate (
    .clk       (clk_axi),
    .enable    (ar_fire | read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (ar_fire) begin
      ar_word_q <= axi_araddr[11:2];
    end
    if (read_pending) begin
      axi_rdata <= read_value;
    end
  end

  // Register map
  always_comb begin
    read_mapped = mapped(ar_word_q);
    read_value = 32'd0;
    if (ar_word_q[9:5] == 5'b00010) begin
      read_value = {24'd0, wave_count[ar_word_q[4:0]]};
    end else if (ar_word_q[9:4] == 6'b001000) begin
      read_value = ar_word_q[0] ? bank_misses[ar_word_q[3:1]] : bank_hits[ar_word_q[3:1]];
    end else begin
      case (ar_word_q)
        OffsetStatus: read_value = {23'd0, error, 6'd0, busy, busy};
        OffsetErrorLow: read_value = error_addr[31:0];
        OffsetErrorHigh: read_value = {11'd0, error_op, 3'd0, error_wave, error_addr[39:32]};
        OffsetSweepLines: read_value = {22'd0, sweep_lines};
        OffsetId: read_value = IdValue;
        default: read_value = 32'd0;
      endcase
    end
  end

  assign write_mapped = mapped(write_word);

endmodule
