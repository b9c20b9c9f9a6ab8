// Matapedia-SDC scalar data cache: two request ports, eight banks, the L2 link and the AXI4-Lite registers
//
// A request is accepted into its port's skid (S1), moves on to its bank's S2 register and comes back through the S7
// register of the same port, seven cycles after acceptance when it hits. Around the banks the top keeps the per-wave
// store counts, the sweep engine, the L2 link and the register block, which runs on clk_axi.
module scache (
  input  logic         clk,
  input  logic         clk_axi,
  input  logic         rst_n,
  input  logic         rst_axi_n,

  // The top's own chains (scan_in[71:64]) are stitched in layout
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [39:0]  req0_addr,
  input  logic [63:0]  req0_data,
  input  logic [7:0]   req0_be,
  input  logic [4:0]   req0_op,
  input  logic [4:0]   req0_wave,
  input  logic [6:0]   req0_dest,

  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [39:0]  req1_addr,
  input  logic [63:0]  req1_data,
  input  logic [7:0]   req1_be,
  input  logic [4:0]   req1_op,
  input  logic [4:0]   req1_wave,
  input  logic [6:0]   req1_dest,

  output logic [31:0]  req_store_pending,

  output logic         ret0_valid,
  output logic [4:0]   ret0_wave,
  output logic [6:0]   ret0_dest,
  output logic [255:0] ret0_data,

  output logic         ret1_valid,
  output logic [4:0]   ret1_wave,
  output logic [6:0]   ret1_dest,
  output logic [255:0] ret1_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [34:0]  l2_req_addr,
  output logic [255:0] l2_req_data,
  output logic [31:0]  l2_req_mask,
  output logic [4:0]   l2_req_id,

  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [4:0]   l2_rsp_id,
  input  logic         l2_rsp_half,
  input  logic [255:0] l2_rsp_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // Resets
  logic core_rst_n;
  logic axi_rst_n;

  scache_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n),
    .rst_early_n ()
  );

  scache_reset_sync u_axi_reset_sync (
    .clk         (clk_axi),
    .rst_async_n (rst_axi_n),
    .rst_sync_n  (axi_rst_n),
    .rst_early_n ()
  );

  // The AXI handshakes also stop for the core reset. A copy of rst_n synchronized to clk_axi does that, so the
  // AXI ready outputs depend on clk_axi flops alone and rise on a clk_axi edge. The copy's early stage closes the
  // port at the first clk_axi edge after rst_n falls, which is clk edge e1 or e2, so no handshake lands at e3
  // or later, when the core is in reset. The last stage keeps the port closed until four clk_axi edges after
  // rst_n rises, when the core has left its reset.
  logic core_rst_axi_n;
  logic core_rst_axi_late_n;
  logic core_rst_axi_early_n;

  scache_reset_sync u_core_reset_sync_axi (
    .clk         (clk_axi),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_axi_late_n),
    .rst_early_n (core_rst_axi_early_n)
  );

  assign core_rst_axi_n = core_rst_axi_late_n & core_rst_axi_early_n;

  assign scan_out[71:64] = 8'd0;

  // Bank interface
  logic [7:0]        bank_req_ready;
  logic [7:0]        bank_req_valid;
  logic [7:0][1:0]   bank_req_kind;
  logic [7:0]        bank_req_port;
  logic [7:0]        bank_req_share;
  logic [7:0][4:0]   bank_req_op;
  logic [7:0][36:0]  bank_req_addr;
  logic [7:0][63:0]  bank_req_data;
  logic [7:0][7:0]   bank_req_be;
  logic [7:0][4:0]   bank_req_wave;
  logic [7:0][6:0]   bank_req_dest;
  logic [7:0][5:0]   bank_req_line;
  logic [7:0]        bank_req_invalidate;
  logic [7:0]        bank_fill_valid;
  logic [1:0]        fill_entry;
  logic              fill_half;
  logic [255:0]      fill_data;
  logic [7:0]        bank_rsp_valid;
  logic [7:0]        bank_rsp_port;
  logic [7:0][4:0]   bank_rsp_wave;
  logic [7:0][6:0]   bank_rsp_dest;
  logic [7:0][255:0] bank_rsp_data;
  logic [7:0][1:0]   bank_late_valid;
  logic [7:0]        bank_done_valid;
  logic [7:0][4:0]   bank_done_wave;
  logic [7:0]        bank_stat_hit;
  logic [7:0]        bank_stat_miss;
  logic [7:0]        bank_wb_valid;
  logic [7:0]        bank_wb_ready;
  logic [7:0]        bank_wb_write;
  logic [7:0][30:0]  bank_wb_line;
  logic [7:0]        bank_wb_half;
  logic [7:0]        bank_wb_part;
  logic [7:0][127:0] bank_wb_data;
  logic [7:0][15:0]  bank_wb_mask;
  logic [7:0][1:0]   bank_wb_entry;
  logic [7:0]        bank_idle;

  // Request ports (S1)
  logic             issue_start;
  logic             close_next;
  logic [1:0]       withhold;
  logic [1:0]       store_accept;
  logic [1:0]       bad_taken;
  logic [1:0][39:0] bad_addr;
  logic [1:0][4:0]  bad_wave;
  logic [1:0][4:0]  bad_op;
  logic [1:0]       s1_valid;
  logic [1:0]       s1_bad;
  logic [1:0][39:0] s1_addr;
  logic [1:0][63:0] s1_data;
  logic [1:0][7:0]  s1_be;
  logic [1:0][4:0]  s1_op;
  logic [1:0][4:0]  s1_wave;
  logic [1:0][6:0]  s1_dest;
  logic [1:0][1:0]  s1_older;
  logic [1:0]       s1_second_bad;
  logic [1:0][2:0]  s1_second_bank;
  logic [1:0]       s1_launch;
  logic [1:0]       port_leave;
  logic [1:0][1:0]  port_count;

  scache_request_port u_port0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req0_valid),
    .req_ready     (req0_ready),
    .req_addr      (req0_addr),
    .req_data      (req0_data),
    .req_be        (req0_be),
    .req_op        (req0_op),
    .req_wave      (req0_wave),
    .req_dest      (req0_dest),
    .close_next    (close_next),
    .withhold      (withhold[0]),
    .store_accept  (store_accept[0]),
    .bad_taken     (bad_taken[0]),
    .bad_addr      (bad_addr[0]),
    .bad_wave      (bad_wave[0]),
    .bad_op        (bad_op[0]),
    .head_valid    (s1_valid[0]),
    .head_bad      (s1_bad[0]),
    .head_addr     (s1_addr[0]),
    .head_data     (s1_data[0]),
    .head_be       (s1_be[0]),
    .head_op       (s1_op[0]),
    .head_wave     (s1_wave[0]),
    .head_dest     (s1_dest[0]),
    .head_older    (s1_older[0]),
    .head_launch   (s1_launch[0]),
    .second_bad    (s1_second_bad[0]),
    .second_bank   (s1_second_bank[0]),
    .leave         (port_leave[0]),
    .count         (port_count[0]),
    .other_leave   (port_leave[1]),
    .other_count   (port_count[1])
  );

  scache_request_port u_port1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req1_valid),
    .req_ready     (req1_ready),
    .req_addr      (req1_addr),
    .req_data      (req1_data),
    .req_be        (req1_be),
    .req_op        (req1_op),
    .req_wave      (req1_wave),
    .req_dest      (req1_dest),
    .close_next    (close_next),
    .withhold      (withhold[1]),
    .store_accept  (store_accept[1]),
    .bad_taken     (bad_taken[1]),
    .bad_addr      (bad_addr[1]),
    .bad_wave      (bad_wave[1]),
    .bad_op        (bad_op[1]),
    .head_valid    (s1_valid[1]),
    .head_bad      (s1_bad[1]),
    .head_addr     (s1_addr[1]),
    .head_data     (s1_data[1]),
    .head_be       (s1_be[1]),
    .head_op       (s1_op[1]),
    .head_wave     (s1_wave[1]),
    .head_dest     (s1_dest[1]),
    .head_older    (s1_older[1]),
    .head_launch   (s1_launch[1]),
    .second_bad    (s1_second_bad[1]),
    .second_bank   (s1_second_bank[1]),
    .leave         (port_leave[1]),
    .count         (port_count[1]),
    .other_leave   (port_leave[0]),
    .other_count   (port_count[0])
  );

  // Request crossbar (S2) and late-beat throttle
  logic [7:0]      fill_book;
  logic [7:0]      grant_valid;
  logic [7:0]      grant_port;
  logic [1:0]      hold;
  logic [7:0]      grant_urgent;
  logic [7:0]      grant_landed;
  logic [7:0]      sweep_want;
  logic [7:0][5:0] sweep_line;
  logic            sweep_invalidate;
  logic [7:0]      sweep_launch;
  logic            s2_empty;

  scache_request_crossbar u_request_crossbar (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .s1_valid            (s1_valid),
    .s1_bad              (s1_bad),
    .s1_addr             (s1_addr),
    .s1_data             (s1_data),
    .s1_be               (s1_be),
    .s1_op               (s1_op),
    .s1_wave             (s1_wave),
    .s1_dest             (s1_dest),
    .s1_older            (s1_older),
    .s1_second_bad       (s1_second_bad),
    .s1_second_bank      (s1_second_bank),
    .s1_launch           (s1_launch),
    .fill_book           (fill_book),
    .grant_valid         (grant_valid),
    .grant_port          (grant_port),
    .grant_urgent        (grant_urgent),
    .grant_landed        (grant_landed),
    .hold                (hold),
    .sweep_want          (sweep_want),
    .sweep_line          (sweep_line),
    .sweep_invalidate    (sweep_invalidate),
    .sweep_launch        (sweep_launch),
    .bank_req_ready      (bank_req_ready),
    .bank_req_valid      (bank_req_valid),
    .bank_req_kind       (bank_req_kind),
    .bank_req_port       (bank_req_port),
    .bank_req_share      (bank_req_share),
    .bank_req_op         (bank_req_op),
    .bank_req_addr       (bank_req_addr),
    .bank_req_data       (bank_req_data),
    .bank_req_be         (bank_req_be),
    .bank_req_wave       (bank_req_wave),
    .bank_req_dest       (bank_req_dest),
    .bank_req_line       (bank_req_line),
    .bank_req_invalidate (bank_req_invalidate),
    .bank_fill_valid     (bank_fill_valid),
    .s2_empty            (s2_empty)
  );

  scache_late_throttle u_late_throttle (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bank_late_valid (bank_late_valid),
    .fill_book       (fill_book),
    .s1_valid        (s1_valid),
    .s1_bad          (s1_bad),
    .s1_leave        (port_leave),
    .s1_bank         ({s1_addr[1][8:6], s1_addr[0][8:6]}),
    .grant_landed    (grant_landed),
    .withhold        (withhold),
    .hold            (hold),
    .grant_valid     (grant_valid),
    .grant_port      (grant_port),
    .grant_urgent    (grant_urgent)
  );

  // Store counts
  logic [31:0][7:0] wave_count;

  scache_store_counters u_store_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .store_accept    (store_accept),
    .store_wave      ({req1_wave, req0_wave}),
    .bank_done_valid (bank_done_valid),
    .bank_done_wave  (bank_done_wave),
    .store_pending   (req_store_pending),
    .wave_count      (wave_count)
  );

  // Return crossbar (S7)
  scache_return_crossbar u_return_crossbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_port  (bank_rsp_port),
    .bank_rsp_wave  (bank_rsp_wave),
    .bank_rsp_dest  (bank_rsp_dest),
    .bank_rsp_data  (bank_rsp_data),
    .ret_valid      ({ret1_valid, ret0_valid}),
    .ret_wave       ({ret1_wave, ret0_wave}),
    .ret_dest       ({ret1_dest, ret0_dest}),
    .ret_data       ({ret1_data, ret0_data})
  );

  // L2 link
  logic       line_written;
  logic       link_empty;

  scache_l2_link u_l2_link (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bank_wb_valid (bank_wb_valid),
    .bank_wb_ready (bank_wb_ready),
    .bank_wb_write (bank_wb_write),
    .bank_wb_line  (bank_wb_line),
    .bank_wb_half  (bank_wb_half),
    .bank_wb_part  (bank_wb_part),
    .bank_wb_data  (bank_wb_data),
    .bank_wb_mask  (bank_wb_mask),
    .bank_wb_entry (bank_wb_entry),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_write  (l2_req_write),
    .l2_req_addr   (l2_req_addr),
    .l2_req_data   (l2_req_data),
    .l2_req_mask   (l2_req_mask),
    .l2_req_id     (l2_req_id),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_ready  (l2_rsp_ready),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_half   (l2_rsp_half),
    .l2_rsp_data   (l2_rsp_data),
    .fill_book     (fill_book),
    .fill_entry    (fill_entry),
    .fill_half     (fill_half),
    .fill_data     (fill_data),
    .issue_start   (issue_start),
    .line_written  (line_written),
    .link_empty    (link_empty)
  );

  // Sweep engine
  logic       sweep_toggle;
  logic       sweep_command_invalidate;
  logic       sweep_seen;
  logic       busy;
  logic [9:0] sweep_lines;

  scache_sweep_engine u_sweep_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .command_toggle     (sweep_toggle),
    .command_invalidate (sweep_command_invalidate),
    .command_seen       (sweep_seen),
    .issue_start        (issue_start),
    .close_next         (close_next),
    .busy               (busy),
    .store_pending_any  (|req_store_pending),
    .ports_empty        (s1_valid == 2'b00),
    .s2_empty           (s2_empty),
    .link_empty         (link_empty),
    .bank_idle          (bank_idle),
    .sweep_want         (sweep_want),
    .sweep_line         (sweep_line),
    .sweep_invalidate   (sweep_invalidate),
    .sweep_launch       (sweep_launch),
    .line_written       (line_written),
    .sweep_lines        (sweep_lines)
  );

  // Error capture and statistics
  logic        error_clear_toggle;
  logic        error_clear_seen;
  logic        error;
  logic [39:0] error_addr;
  logic [4:0]  error_wave;
  logic [4:0]  error_op;
  logic        clear_toggle;
  logic        clear_seen;
  logic [7:0][31:0] bank_hits;
  logic [7:0][31:0] bank_misses;

  scache_error_capture u_error_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bad_valid    (bad_taken),
    .bad_addr     (bad_addr),
    .bad_wave     (bad_wave),
    .bad_op       (bad_op),
    .clear_toggle (error_clear_toggle),
    .clear_seen   (error_clear_seen),
    .error        (error),
    .error_addr   (error_addr),
    .error_wave   (error_wave),
    .error_op     (error_op)
  );

  scache_statistics u_statistics (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bank_stat_hit  (bank_stat_hit),
    .bank_stat_miss (bank_stat_miss),
    .clear_toggle   (clear_toggle),
    .clear_seen     (clear_seen),
    .bank_hits      (bank_hits),
    .bank_misses    (bank_misses)
  );

  // Registers (clk_axi)
  scache_axi_regs u_axi_regs (
    .clk_axi            (clk_axi),
    .rst_n              (axi_rst_n),
    .core_rst_n         (core_rst_n),
    .core_rst_axi_n     (core_rst_axi_n),
    .scan_en            (scan_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .sweep_toggle       (sweep_toggle),
    .sweep_invalidate   (sweep_command_invalidate),
    .sweep_seen         (sweep_seen),
    .clear_toggle       (clear_toggle),
    .clear_seen         (clear_seen),
    .error_clear_toggle (error_clear_toggle),
    .error_clear_seen   (error_clear_seen),
    .busy               (busy),
    .error              (error),
    .error_addr         (error_addr),
    .error_wave         (error_wave),
    .error_op           (error_op),
    .sweep_lines        (sweep_lines),
    .wave_count         (wave_count),
    .bank_hits          (bank_hits),
    .bank_misses        (bank_misses)
  );

  // Banks
  scache_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .req_ready      (bank_req_ready[0]),
    .req_valid      (bank_req_valid[0]),
    .req_kind       (bank_req_kind[0]),
    .req_port       (bank_req_port[0]),
    .req_share      (bank_req_share[0]),
    .req_op         (bank_req_op[0]),
    .req_addr       (bank_req_addr[0]),
    .req_data       (bank_req_data[0]),
    .req_be         (bank_req_be[0]),
    .req_wave       (bank_req_wave[0]),
    .req_dest       (bank_req_dest[0]),
    .req_line       (bank_req_line[0]),
    .req_invalidate (bank_req_invalidate[0]),
    .fill_valid     (bank_fill_valid[0]),
    .fill_entry     (fill_entry),
    .fill_half      (fill_half),
    .fill_data      (fill_data),
    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_port       (bank_rsp_port[0]),
    .rsp_wave       (bank_rsp_wave[0]),
    .rsp_dest       (bank_rsp_dest[0]),
    .rsp_data       (bank_rsp_data[0]),
    .late_valid     (bank_late_valid[0]),
    .done_valid     (bank_done_valid[0]),
    .done_wave      (bank_done_wave[0]),
    .stat_hit       (bank_stat_hit[0]),
    .stat_miss      (bank_stat_miss[0]),
    .wb_valid       (bank_wb_valid[0]),
    .wb_ready       (bank_wb_ready[0]),
    .wb_write       (bank_wb_write[0]),
    .wb_line        (bank_wb_line[0]),
    .wb_half        (bank_wb_half[0]),
    .wb_part        (bank_wb_part[0]),
    .wb_data        (bank_wb_data[0]),
    .wb_mask        (bank_wb_mask[0]),
    .wb_entry       (bank_wb_entry[0]),
    .idle           (bank_idle[0])
  );

  scache_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .req_ready      (bank_req_ready[1]),
    .req_valid      (bank_req_valid[1]),
    .req_kind       (bank_req_kind[1]),
    .req_port       (bank_req_port[1]),
    .req_share      (bank_req_share[1]),
    .req_op         (bank_req_op[1]),
    .req_addr       (bank_req_addr[1]),
    .req_data       (bank_req_data[1]),
    .req_be         (bank_req_be[1]),
    .req_wave       (bank_req_wave[1]),
    .req_dest       (bank_req_dest[1]),
    .req_line       (bank_req_line[1]),
    .req_invalidate (bank_req_invalidate[1]),
    .fill_valid     (bank_fill_valid[1]),
    .fill_entry     (fill_entry),
    .fill_half      (fill_half),
    .fill_data      (fill_data),
    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_port       (bank_rsp_port[1]),
    .rsp_wave       (bank_rsp_wave[1]),
    .rsp_dest       (bank_rsp_dest[1]),
    .rsp_data       (bank_rsp_data[1]),
    .late_valid     (bank_late_valid[1]),
    .done_valid     (bank_done_valid[1]),
    .done_wave      (bank_done_wave[1]),
    .stat_hit       (bank_stat_hit[1]),
    .stat_miss      (bank_stat_miss[1]),
    .wb_valid       (bank_wb_valid[1]),
    .wb_ready       (bank_wb_ready[1]),
    .wb_write       (bank_wb_write[1]),
    .wb_line        (bank_wb_line[1]),
    .wb_half        (bank_wb_half[1]),
    .wb_part        (bank_wb_part[1]),
    .wb_data        (bank_wb_data[1]),
    .wb_mask        (bank_wb_mask[1]),
    .wb_entry       (bank_wb_entry[1]),
    .idle           (bank_idle[1])
  );

  scache_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .req_ready      (bank_req_ready[2]),
    .req_valid      (bank_req_valid[2]),
    .req_kind       (bank_req_kind[2]),
    .req_port       (bank_req_port[2]),
    .req_share      (bank_req_share[2]),
    .req_op         (bank_req_op[2]),
    .req_addr       (bank_req_addr[2]),
    .req_data       (bank_req_data[2]),
    .req_be         (bank_req_be[2]),
    .req_wave       (bank_req_wave[2]),
    .req_dest       (bank_req_dest[2]),
    .req_line       (bank_req_line[2]),
    .req_invalidate (bank_req_invalidate[2]),
    .fill_valid     (bank_fill_valid[2]),
    .fill_entry     (fill_entry),
    .fill_half      (fill_half),
    .fill_data      (fill_data),
    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_port       (bank_rsp_port[2]),
    .rsp_wave       (bank_rsp_wave[2]),
    .rsp_dest       (bank_rsp_dest[2]),
    .rsp_data       (bank_rsp_data[2]),
    .late_valid     (bank_late_valid[2]),
    .done_valid     (bank_done_valid[2]),
    .done_wave      (bank_done_wave[2]),
    .stat_hit       (bank_stat_hit[2]),
    .stat_miss      (bank_stat_miss[2]),
    .wb_valid       (bank_wb_valid[2]),
    .wb_ready       (bank_wb_ready[2]),
    .wb_write       (bank_wb_write[2]),
    .wb_line        (bank_wb_line[2]),
    .wb_half        (bank_wb_half[2]),
    .wb_part        (bank_wb_part[2]),
    .wb_data        (bank_wb_data[2]),
    .wb_mask        (bank_wb_mask[2]),
    .wb_entry       (bank_wb_entry[2]),
    .idle           (bank_idle[2])
  );

  scache_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .req_ready      (bank_req_ready[3]),
    .req_valid      (bank_req_valid[3]),
    .req_kind       (bank_req_kind[3]),
    .req_port       (bank_req_port[3]),
    .req_share      (bank_req_share[3]),
    .req_op         (bank_req_op[3]),
    .req_addr       (bank_req_addr[3]),
    .req_data       (bank_req_data[3]),
    .req_be         (bank_req_be[3]),
    .req_wave       (bank_req_wave[3]),
    .req_dest       (bank_req_dest[3]),
    .req_line       (bank_req_line[3]),
    .req_invalidate (bank_req_invalidate[3]),
    .fill_valid     (bank_fill_valid[3]),
    .fill_entry     (fill_entry),
    .fill_half      (fill_half),
    .fill_data      (fill_data),
    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_port       (bank_rsp_port[3]),
    .rsp_wave       (bank_rsp_wave[3]),
    .rsp_dest       (bank_rsp_dest[3]),
    .rsp_data       (bank_rsp_data[3]),
    .late_valid     (bank_late_valid[3]),
    .done_valid     (bank_done_valid[3]),
    .done_wave      (bank_done_wave[3]),
    .stat_hit       (bank_stat_hit[3]),
    .stat_miss      (bank_stat_miss[3]),
    .wb_valid       (bank_wb_valid[3]),
    .wb_ready       (bank_wb_ready[3]),
    .wb_write       (bank_wb_write[3]),
    .wb_line        (bank_wb_line[3]),
    .wb_half        (bank_wb_half[3]),
    .wb_part        (bank_wb_part[3]),
    .wb_data        (bank_wb_data[3]),
    .wb_mask        (bank_wb_mask[3]),
    .wb_entry       (bank_wb_entry[3]),
    .idle           (bank_idle[3])
  );

  scache_bank u_bank4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32]),
    .req_ready      (bank_req_ready[4]),
    .req_valid      (bank_req_valid[4]),
    .req_kind       (bank_req_kind[4]),
    .req_port       (bank_req_port[4]),
    .req_share      (bank_req_share[4]),
    .req_op         (bank_req_op[4]),
    .req_addr       (bank_req_addr[4]),
    .req_data       (bank_req_data[4]),
    .req_be         (bank_req_be[4]),
    .req_wave       (bank_req_wave[4]),
    .req_dest       (bank_req_dest[4]),
    .req_line       (bank_req_line[4]),
    .req_invalidate (bank_req_invalidate[4]),
    .fill_valid     (bank_fill_valid[4]),
    .fill_entry     (fill_entry),
    .fill_half      (fill_half),
    .fill_data      (fill_data),
    .rsp_valid      (bank_rsp_valid[4]),
    .rsp_port       (bank_rsp_port[4]),
    .rsp_wave       (bank_rsp_wave[4]),
    .rsp_dest       (bank_rsp_dest[4]),
    .rsp_data       (bank_rsp_data[4]),
    .late_valid     (bank_late_valid[4]),
    .done_valid     (bank_done_valid[4]),
    .done_wave      (bank_done_wave[4]),
    .stat_hit       (bank_stat_hit[4]),
    .stat_miss      (bank_stat_miss[4]),
    .wb_valid       (bank_wb_valid[4]),
    .wb_ready       (bank_wb_ready[4]),
    .wb_write       (bank_wb_write[4]),
    .wb_line        (bank_wb_line[4]),
    .wb_half        (bank_wb_half[4]),
    .wb_part        (bank_wb_part[4]),
    .wb_data        (bank_wb_data[4]),
    .wb_mask        (bank_wb_mask[4]),
    .wb_entry       (bank_wb_entry[4]),
    .idle           (bank_idle[4])
  );

  scache_bank u_bank5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:40]),
    .scan_out       (scan_out[47:40]),
    .req_ready      (bank_req_ready[5]),
    .req_valid      (bank_req_valid[5]),
    .req_kind       (bank_req_kind[5]),
    .req_port       (bank_req_port[5]),
    .req_share      (bank_req_share[5]),
    .req_op         (bank_req_op[5]),
    .req_addr       (bank_req_addr[5]),
    .req_data       (bank_req_data[5]),
    .req_be         (bank_req_be[5]),
    .req_wave       (bank_req_wave[5]),
    .req_dest       (bank_req_dest[5]),
    .req_line       (bank_req_line[5]),
    .req_invalidate (bank_req_invalidate[5]),
    .fill_valid     (bank_fill_valid[5]),
    .fill_entry     (fill_entry),
    .fill_half      (fill_half),
    .fill_data      (fill_data),
    .rsp_valid      (bank_rsp_valid[5]),
    .rsp_port       (bank_rsp_port[5]),
    .rsp_wave       (bank_rsp_wave[5]),
    .rsp_dest       (bank_rsp_dest[5]),
    .rsp_data       (bank_rsp_data[5]),
    .late_valid     (bank_late_valid[5]),
    .done_valid     (bank_done_valid[5]),
    .done_wave      (bank_done_wave[5]),
    .stat_hit       (bank_stat_hit[5]),
    .stat_miss      (bank_stat_miss[5]),
    .wb_valid       (bank_wb_valid[5]),
    .wb_ready       (bank_wb_ready[5]),
    .wb_write       (bank_wb_write[5]),
    .wb_line        (bank_wb_line[5]),
    .wb_half        (bank_wb_half[5]),
    .wb_part        (bank_wb_part[5]),
    .wb_data        (bank_wb_data[5]),
    .wb_mask        (bank_wb_mask[5]),
    .wb_entry       (bank_wb_entry[5]),
    .idle           (bank_idle[5])
  );

  scache_bank u_bank6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:48]),
    .scan_out       (scan_out[55:48]),
    .req_ready      (bank_req_ready[6]),
    .req_valid      (bank_req_valid[6]),
    .req_kind       (bank_req_kind[6]),
    .req_port       (bank_req_port[6]),
    .req_share      (bank_req_share[6]),
    .req_op         (bank_req_op[6]),
    .req_addr       (bank_req_addr[6]),
    .req_data       (bank_req_data[6]),
    .req_be         (bank_req_be[6]),
    .req_wave       (bank_req_wave[6]),
    .req_dest       (bank_req_dest[6]),
    .req_line       (bank_req_line[6]),
    .req_invalidate (bank_req_invalidate[6]),
    .fill_valid     (bank_fill_valid[6]),
    .fill_entry     (fill_entry),
    .fill_half      (fill_half),
    .fill_data      (fill_data),
    .rsp_valid      (bank_rsp_valid[6]),
    .rsp_port       (bank_rsp_port[6]),
    .rsp_wave       (bank_rsp_wave[6]),
    .rsp_dest       (bank_rsp_dest[6]),
    .rsp_data       (bank_rsp_data[6]),
    .late_valid     (bank_late_valid[6]),
    .done_valid     (bank_done_valid[6]),
    .done_wave      (bank_done_wave[6]),
    .stat_hit       (bank_stat_hit[6]),
    .stat_miss      (bank_stat_miss[6]),
    .wb_valid       (bank_wb_valid[6]),
    .wb_ready       (bank_wb_ready[6]),
    .wb_write       (bank_wb_write[6]),
    .wb_line        (bank_wb_line[6]),
    .wb_half        (bank_wb_half[6]),
    .wb_part        (bank_wb_part[6]),
    .wb_data        (bank_wb_data[6]),
    .wb_mask        (bank_wb_mask[6]),
    .wb_entry       (bank_wb_entry[6]),
    .idle           (bank_idle[6])
  );

  scache_bank u_bank7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:56]),
    .scan_out       (scan_out[63:56]),
    .req_ready      (bank_req_ready[7]),
    .req_valid      (bank_req_valid[7]),
    .req_kind       (bank_req_kind[7]),
    .req_port       (bank_req_port[7]),
    .req_share      (bank_req_share[7]),
    .req_op         (bank_req_op[7]),
    .req_addr       (bank_req_addr[7]),
    .req_data       (bank_req_data[7]),
    .req_be         (bank_req_be[7]),
    .req_wave       (bank_req_wave[7]),
    .req_dest       (bank_req_dest[7]),
    .req_line       (bank_req_line[7]),
    .req_invalidate (bank_req_invalidate[7]),
    .fill_valid     (bank_fill_valid[7]),
    .fill_entry     (fill_entry),
    .fill_half      (fill_half),
    .fill_data      (fill_data),
    .rsp_valid      (bank_rsp_valid[7]),
    .rsp_port       (bank_rsp_port[7]),
    .rsp_wave       (bank_rsp_wave[7]),
    .rsp_dest       (bank_rsp_dest[7]),
    .rsp_data       (bank_rsp_data[7]),
    .late_valid     (bank_late_valid[7]),
    .done_valid     (bank_done_valid[7]),
    .done_wave      (bank_done_wave[7]),
    .stat_hit       (bank_stat_hit[7]),
    .stat_miss      (bank_stat_miss[7]),
    .wb_valid       (bank_wb_valid[7]),
    .wb_ready       (bank_wb_ready[7]),
    .wb_write       (bank_wb_write[7]),
    .wb_line        (bank_wb_line[7]),
    .wb_half        (bank_wb_half[7]),
    .wb_part        (bank_wb_part[7]),
    .wb_data        (bank_wb_data[7]),
    .wb_mask        (bank_wb_mask[7]),
    .wb_entry       (bank_wb_entry[7]),
    .idle           (bank_idle[7])
  );

endmodule
