// Self-checking top-level testbench of scache
`timescale 1ns / 1ps

module scache_tb;

  // opcodes
  localparam logic [4:0] OP_LOAD4 = 5'h00;
  localparam logic [4:0] OP_LOAD8 = 5'h01;
  localparam logic [4:0] OP_LOAD16 = 5'h02;
  localparam logic [4:0] OP_LOAD32 = 5'h03;
  localparam logic [4:0] OP_STORE = 5'h04;
  localparam logic [4:0] OP_SWAP32 = 5'h05;
  localparam logic [4:0] OP_SWAP64 = 5'h06;
  localparam logic [4:0] OP_CAS32 = 5'h07;
  localparam logic [4:0] OP_ADD32 = 5'h10;
  localparam logic [4:0] OP_AND32 = 5'h11;
  localparam logic [4:0] OP_XOR32 = 5'h13;
  localparam logic [4:0] OP_ADD64 = 5'h18;
  localparam logic [4:0] OP_UMAX64 = 5'h1F;

  // registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR_ADDR_LO = 12'h008;
  localparam logic [11:0] REG_ERROR_ADDR_HI = 12'h00C;
  localparam logic [11:0] REG_SWEEP_LINES = 12'h010;
  localparam logic [11:0] REG_ID = 12'h0FC;
  localparam logic [11:0] REG_WAVE_PENDING = 12'h100;
  localparam logic [11:0] REG_BANK_HITS = 12'h200;
  localparam logic [11:0] REG_BANK_MISSES = 12'h204;
  localparam logic [31:0] ID_VALUE = 32'h5344_4301;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] CTRL_WRITEBACK = 32'h1;
  localparam logic [31:0] CTRL_INVALIDATE = 32'h2;
  localparam logic [31:0] CTRL_CLEAR_COUNTS = 32'h4;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_PORTS_HELD = 32'h2;
  localparam logic [31:0] STATUS_ERROR = 32'h100;

  // bench limits
  localparam int MAX_ERRORS = 5;
  localparam int RETURN_TIMEOUT = 4000;
  // Reset timing in edges of the domain's own clock. A transfer may still be taken at the first and second edge
  // after a reset input falls, the readies are sampled low from the third and the registered outputs show their
  // reset values from the fourth. After the input rises the readies stay low up to the fourth edge and are high
  // by the sixth, since the synchronizer may take one more edge where the release meets its recovery window.
  localparam int READY_LOW_EDGE = 3;
  localparam int RESET_VALUE_EDGE = 4;
  localparam int RESET_RELEASE_EDGES = 4;
  localparam int RESET_OPEN_EDGE = 6;
  localparam int PORT_REOPEN_EDGES = 16;
  localparam int CASE_WORDS = 8192;
  localparam int HISTORY_EDGES = 512;

  // clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;

  // design inputs
  logic scan_en = 1'b0;
  logic [71:0] scan_in = '0;
  logic req0_valid = 1'b0;
  logic req1_valid = 1'b0;
  logic [39:0] req0_addr = '0;
  logic [39:0] req1_addr = '0;
  logic [63:0] req0_data = '0;
  logic [63:0] req1_data = '0;
  logic [7:0] req0_be = '0;
  logic [7:0] req1_be = '0;
  logic [4:0] req0_op = '0;
  logic [4:0] req1_op = '0;
  logic [4:0] req0_wave = '0;
  logic [4:0] req1_wave = '0;
  logic [6:0] req0_dest = '0;
  logic [6:0] req1_dest = '0;
  logic l2_req_ready = 1'b0;
  logic l2_rsp_valid = 1'b0;
  logic [4:0] l2_rsp_id = '0;
  logic l2_rsp_half = 1'b0;
  logic [255:0] l2_rsp_data = '0;
  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_rready = 1'b0;

  // design outputs
  wire [71:0] scan_out;
  wire req0_ready;
  wire req1_ready;
  wire [31:0] req_store_pending;
  wire ret0_valid;
  wire ret1_valid;
  wire [4:0] ret0_wave;
  wire [4:0] ret1_wave;
  wire [6:0] ret0_dest;
  wire [6:0] ret1_dest;
  wire [255:0] ret0_data;
  wire [255:0] ret1_data;
  wire l2_req_valid;
  wire l2_req_write;
  wire [34:0] l2_req_addr;
  wire [255:0] l2_req_data;
  wire [31:0] l2_req_mask;
  wire [4:0] l2_req_id;
  wire l2_rsp_ready;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  scache dut (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .rst_axi_n(rst_axi_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req0_valid),
    .req0_ready(req0_ready),
    .req0_addr(req0_addr),
    .req0_data(req0_data),
    .req0_be(req0_be),
    .req0_op(req0_op),
    .req0_wave(req0_wave),
    .req0_dest(req0_dest),
    .req1_valid(req1_valid),
    .req1_ready(req1_ready),
    .req1_addr(req1_addr),
    .req1_data(req1_data),
    .req1_be(req1_be),
    .req1_op(req1_op),
    .req1_wave(req1_wave),
    .req1_dest(req1_dest),
    .req_store_pending(req_store_pending),
    .ret0_valid(ret0_valid),
    .ret0_wave(ret0_wave),
    .ret0_dest(ret0_dest),
    .ret0_data(ret0_data),
    .ret1_valid(ret1_valid),
    .ret1_wave(ret1_wave),
    .ret1_dest(ret1_dest),
    .ret1_data(ret1_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_mask(l2_req_mask),
    .l2_req_id(l2_req_id),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_half(l2_rsp_half),
    .l2_rsp_data(l2_rsp_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // ---------------------------------------------------------------------------
  // Run state

  string test_name = "smoke";
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  int error_count = 0;
  bit trace = 1'b0;
  int unsigned edge_n = 0;
  int unsigned max_edges = 30000;
  bit axi_edge = 1'b0;
  event sampled;

  // reset bookkeeping, in edges of each clock
  bit want_rst_n = 1'b0;
  bit want_rst_axi_n = 1'b0;
  int core_high_edges = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;

  // Rising edges since each reset input last fell and rose, counted as the edges pass, because a reset can fall
  // between a sample and its edge. rst_n is counted in edges of both clocks. Both resets are low from the start,
  // where no event sets the synchronizers, so they count as falling just after the first clock edge, the first
  // that can. The flops behind the synchronizers are unknown until the reset reaches them.
  int core_fall_edges = -1;
  int core_rise_edges = 1000;
  int core_axi_fall_edges = -1;
  int core_axi_rise_edges = 1000;
  int axi_fall_edges = -1;
  int axi_rise_edges = 1000;
  bit core_effects_done = 1'b0;
  // At power-up the domain's flops hold whatever they started with until the first reset reaches them, so
  // nothing that the core domain shows is taken as a return before then.
  bit core_powered = 1'b0;
  int core_edges_seen = 0;
  int axi_edges_seen = 0;
  bit watch_domains = 1'b0;
  int axi_taken_edge = -1;
  int axi_offers_at_core_reset = 0;

  // Only the resets run judges how long a domain stays closed after its reset
  // rises. The other runs need the readies low from the third edge while a reset
  // input is low, and high by the sixth edge after it rises.
  bit judge_release = 1'b0;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_axi_fall_edges = 0;
    core_effects_done = 1'b0;
  end

  always @(posedge rst_n) begin
    core_rise_edges = 0;
    core_axi_rise_edges = 0;
  end

  always @(negedge rst_axi_n) axi_fall_edges = 0;
  always @(posedge rst_axi_n) axi_rise_edges = 0;

  function automatic int count_up(int edges);
    return edges < 1000 ? edges + 1 : edges;
  endfunction

  function automatic void count_edges();
    core_edges_seen++;
    core_fall_edges = count_up(core_fall_edges);
    core_rise_edges = count_up(core_rise_edges);
    if (!clk_axi) begin
      axi_edges_seen++;
      core_axi_fall_edges = count_up(core_axi_fall_edges);
      core_axi_rise_edges = count_up(core_axi_rise_edges);
      axi_fall_edges = count_up(axi_fall_edges);
      axi_rise_edges = count_up(axi_rise_edges);
    end
  endfunction

  // What the coming edge of a domain may show, from its counts and the reset input's level
  function automatic bit held(bit level, int fall_edges, int rise_edges);
    return fall_edges + 1 >= READY_LOW_EDGE && (!level || (judge_release && rise_edges + 1 <= RESET_RELEASE_EDGES));
  endfunction

  function automatic bit cleared(bit level, int fall_edges, int rise_edges);
    return fall_edges + 1 >= RESET_VALUE_EDGE && (!level || (judge_release && rise_edges + 1 <= RESET_RELEASE_EDGES + 1));
  endfunction

  function automatic bit running(bit level, int rise_edges);
    return level && rise_edges + 1 > RESET_RELEASE_EDGES;
  endfunction

  function automatic bit core_held();
    return held(rst_n, core_fall_edges, core_rise_edges);
  endfunction

  function automatic bit core_running();
    return running(rst_n, core_rise_edges);
  endfunction

  function automatic bit axi_held();
    return held(rst_axi_n, axi_fall_edges, axi_rise_edges) || held(rst_n, core_axi_fall_edges, core_axi_rise_edges);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR edge %0d: %s", edge_n, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rnd() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Memory of L2 and the reference memory seen through the cache

  function automatic logic [31:0] initial_word(logic [37:0] word_address);
    logic [31:0] product;
    product = word_address[31:0] * 32'h9E37_79B1;
    return product ^ 32'(word_address >> 7);
  endfunction

  function automatic logic [255:0] initial_half(logic [34:0] half);
    logic [255:0] value;
    /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) value[32*i+:32] = initial_word({half, 3'(i)});
    return value;
  endfunction

  logic [255:0] l2_mem[bit [34:0]];
  logic [255:0] ref_mem[bit [34:0]];
  logic [31:0] written[bit [34:0]];

  function automatic logic [255:0] l2_half(logic [34:0] half);
    if (l2_mem.exists(half)) return l2_mem[half];
    return initial_half(half);
  endfunction

  function automatic logic [255:0] ref_half(logic [34:0] half);
    if (ref_mem.exists(half)) return ref_mem[half];
    return l2_half(half);
  endfunction

  // Every access lies within one half-line, so it is read and written there.
  function automatic logic [255:0] ref_read(logic [39:0] address, int size);
    logic [255:0] half;
    logic [255:0] value;
    half = ref_half(address[39:5]);
    value = '0;
    for (int i = 0; i < size; i++) value[8*i+:8] = half[8*(int'(address[4:0])+i)+:8];
    return value;
  endfunction

  function automatic void ref_write(logic [39:0] address, int size, logic [63:0] value,
                                    logic [7:0] enables);
    logic [255:0] half;
    logic [31:0] mask;
    half = ref_half(address[39:5]);
    mask = written.exists(address[39:5]) ? written[address[39:5]] : '0;
    for (int i = 0; i < size; i++) begin
      if (enables[i]) begin
        half[8*(int'(address[4:0])+i)+:8] = value[8*i+:8];
        mask[int'(address[4:0])+i] = 1'b1;
      end
    end
    ref_mem[address[39:5]] = half;
    written[address[39:5]] = mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Opcodes

  function automatic int op_size(logic [4:0] op);
    case (op)
      OP_LOAD4, OP_SWAP32, OP_CAS32: return 4;
      OP_LOAD8, OP_SWAP64: return 8;
      OP_LOAD16: return 16;
      OP_LOAD32: return 32;
      default: begin
        if (op >= 5'h18) return 8;
        if (op >= 5'h10) return 4;
        return 0;
      end
    endcase
  endfunction

  function automatic bit is_bad(logic [4:0] op, logic [39:0] address);
    int size;
    if (op == OP_STORE) return 1'b0;
    size = op_size(op);
    if (size == 0) return 1'b1;
    return (address % size) != 0;
  endfunction

  function automatic bit is_load(logic [4:0] op);
    return op <= OP_LOAD32;
  endfunction

  function automatic bit is_atomic(logic [4:0] op);
    return op == OP_SWAP32 || op == OP_SWAP64 || op == OP_CAS32 || op >= 5'h10;
  endfunction

  function automatic logic [63:0] atomic_result(logic [4:0] op, logic [63:0] old,
                                                logic [63:0] operand);
    logic [63:0] a;
    logic [63:0] b;
    bit wide;
    if (op == OP_SWAP32) return {32'b0, operand[31:0]};
    if (op == OP_SWAP64) return operand;
    if (op == OP_CAS32) return old[31:0] == operand[31:0] ? {32'b0, operand[63:32]} : old;
    wide = op >= 5'h18;
    a = wide ? old : {32'b0, old[31:0]};
    b = wide ? operand : {32'b0, operand[31:0]};
    case (op[2:0])
      3'd0: a = a + b;
      3'd1: a = a & b;
      3'd2: a = a | b;
      3'd3: a = a ^ b;
      3'd4: a = wide ? ($signed(a) <= $signed(b) ? a : b)
                     : ($signed(a[31:0]) <= $signed(b[31:0]) ? a : b);
      3'd5: a = wide ? ($signed(a) >= $signed(b) ? a : b)
                     : ($signed(a[31:0]) >= $signed(b[31:0]) ? a : b);
      3'd6: a = a <= b ? a : b;
      default: a = a >= b ? a : b;
    endcase
    return wide ? a : {32'b0, a[31:0]};
  endfunction

  // Byte range of a request, for keeping overlapping requests out of one cycle.
  function automatic bit overlaps(logic [4:0] op_a, logic [39:0] addr_a, logic [4:0] op_b,
                                  logic [39:0] addr_b);
    logic [39:0] base_a;
    logic [39:0] base_b;
    int size_a;
    int size_b;
    if (!(op_a == OP_STORE || is_atomic(op_a) || op_b == OP_STORE || is_atomic(op_b)))
      return 1'b0;
    size_a = op_a == OP_STORE || op_size(op_a) == 0 ? 8 : op_size(op_a);
    size_b = op_b == OP_STORE || op_size(op_b) == 0 ? 8 : op_size(op_b);
    base_a = addr_a & ~40'(size_a - 1);
    base_b = addr_b & ~40'(size_b - 1);
    return base_a < base_b + 40'(size_b) && base_b < base_a + 40'(size_a);
  endfunction

  function automatic logic [39:0] line_address(int tag, int set_index, int bank);
    return (40'(tag) << 13) | (40'(set_index) << 9) | (40'(bank) << 6);
  endfunction

  // ---------------------------------------------------------------------------
  // Request drivers

  typedef struct packed {
    logic [39:0] addr;
    logic [63:0] data;
    logic [7:0] be;
    logic [4:0] op;
    logic [4:0] wave;
    logic [6:0] dest;
    logic fixed_dest;
    logic [2:0] label;
    logic [15:0] gap;
    logic from_case;
    logic [1:0] case_kind;
    logic [15:0] case_index;
  } request_t;

  request_t port_queue[2][$];
  logic [255:0] case_words[CASE_WORDS];
  request_t current[2];
  bit current_valid[2] = '{1'b0, 1'b0};
  int idle_cycles[2] = '{0, 0};
  bit tag_busy[4096];
  int next_dest[32];

  // case-file ordering: entry k is presented once every earlier entry is accepted,
  // or the one before it waits on the other port and touches other bytes
  bit case_done[4096];
  int case_next = 0;

  function automatic int pick_tag(logic [4:0] wave);
    for (int i = 0; i < 128; i++) begin
      int dest;
      dest = (next_dest[wave] + i) % 128;
      if (!tag_busy[{wave, 7'(dest)}]) begin
        next_dest[wave] = (dest + 1) % 128;
        return dest;
      end
    end
    return -1;
  endfunction

  function automatic bit try_present(int p);
    request_t candidate;
    int other;
    int dest;
    other = 1 - p;
    if (port_queue[p].size() == 0) return 1'b0;
    candidate = port_queue[p][0];
    if (idle_cycles[p] < int'(candidate.gap)) return 1'b0;
    if (candidate.from_case) begin
      int index;
      index = int'(candidate.case_index);
      if (index != case_next) begin
        if (!(index == case_next + 1 && current_valid[other] && current[other].from_case &&
              int'(current[other].case_index) == case_next))
          return 1'b0;
      end
    end
    if (current_valid[other] && overlaps(candidate.op, candidate.addr, current[other].op,
                                         current[other].addr))
      return 1'b0;
    if (candidate.fixed_dest) begin
      if (tag_busy[{candidate.wave, candidate.dest}]) return 1'b0;
    end else begin
      dest = pick_tag(candidate.wave);
      if (dest < 0) return 1'b0;
      candidate.dest = 7'(dest);
    end
    void'(port_queue[p].pop_front());
    tag_busy[{candidate.wave, candidate.dest}] = 1'b1;
    current[p] = candidate;
    current_valid[p] = 1'b1;
    return 1'b1;
  endfunction

  function automatic void drive_ports();
    /*verilator unroll_disable*/ for (int p = 0; p < 2; p++) begin
      if (!current_valid[p]) begin
        if (!try_present(p)) idle_cycles[p]++;
        else idle_cycles[p] = 0;
      end
    end
    // idle ports carry junk fields, so nothing may be taken without valid
    req0_valid = current_valid[0];
    req0_addr = current_valid[0] ? current[0].addr : 40'({rnd(), rnd()});
    req0_data = current_valid[0] ? current[0].data : {rnd(), rnd()};
    req0_be = current_valid[0] ? current[0].be : rnd();
    req0_op = current_valid[0] ? current[0].op : rnd();
    req0_wave = current_valid[0] ? current[0].wave : rnd();
    req0_dest = current_valid[0] ? current[0].dest : rnd();
    req1_valid = current_valid[1];
    req1_addr = current_valid[1] ? current[1].addr : 40'({rnd(), rnd()});
    req1_data = current_valid[1] ? current[1].data : {rnd(), rnd()};
    req1_be = current_valid[1] ? current[1].be : rnd();
    req1_op = current_valid[1] ? current[1].op : rnd();
    req1_wave = current_valid[1] ? current[1].wave : rnd();
    req1_dest = current_valid[1] ? current[1].dest : rnd();
  endfunction

  // ---------------------------------------------------------------------------
  // Line residency, as far as the bench can know it
  //
  // A line is surely resident once its fill has arrived and no request that might
  // allocate a way in its set was accepted since the request that fetched it, or
  // is still open. Only such a request can evict it, and a miss that waits in
  // the store queue allocates late. A line not requested since the last
  // invalidation is surely absent.

  int set_epoch[128];
  int set_lines[128];
  int set_unresolved[128];
  int line_unresolved[bit [33:0]];
  int claim_epoch[bit [33:0]];
  int sure_epoch[bit [33:0]];
  bit line_seen[bit [33:0]];
  int fill_count[bit [33:0]];

  // the last acceptance of a request to each line, and how long its line read took to reach L2
  int line_accept_edge[bit [33:0]];
  int read_cycles[bit [33:0]];
  int reads_in_flight[bit [33:0]];

  function automatic int set_key(logic [33:0] line);
    return {line[2:0], line[6:3]};
  endfunction

  function automatic bit is_sure(logic [33:0] line);
    return sure_epoch.exists(line) && sure_epoch[line] == set_epoch[set_key(line)];
  endfunction

  function automatic int fills_of(logic [33:0] line);
    return fill_count.exists(line) ? fill_count[line] : 0;
  endfunction

  function automatic void forget_residency();
    sure_epoch.delete();
    claim_epoch.delete();
    line_seen.delete();
    for (int i = 0; i < 128; i++) begin
      set_epoch[i]++;
      set_lines[i] = 0;
    end
  endfunction

  function automatic int bank_allocations(int bank);
    int count;
    count = 0;
    for (int set_index = 0; set_index < 16; set_index++) count += set_unresolved[16 * bank + set_index];
    return count;
  endfunction

  function automatic void resolve(logic [33:0] line);
    set_unresolved[set_key(line)]--;
    line_unresolved[line]--;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected returns, keyed by {wave, dest}

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] accept_edge;
    logic port;
    logic [2:0] bank;
    logic [33:0] line;
    logic clean_candidate;
    logic sure_miss;
    logic [31:0] fills_at_accept;
    logic [2:0] label;
    logic [5:0] size;
    logic atomic;
    logic unsure;
    logic allocating;
  } expect_t;

  expect_t expected[4096];
  bit expected_valid[4096];
  int outstanding = 0;
  int atomics_out[8];
  int unsure_out[8];

  // recent events per bank, for telling a conflict-free hit
  localparam int REQUESTS_OF_PORT0 = 0;
  localparam int REQUESTS_OF_PORT1 = 8;
  localparam int FILL_BEATS = 16;
  localparam int LATE_BEATS = 24;
  localparam int PORT0_HELD = 32;
  localparam int PORT1_HELD = 33;
  localparam int L2_STALLS = 34;

  // The array of event lists has a power-of-two size on purpose. Verilator 5.046
  // loses a push_back to a queue in an array of any other size when the index
  // is a variable, because it bounds-checks through a copy.
  int event_edges[64][$];

  // Requests of each port in acceptance order. One whose bank held two or more
  // queued requests may wait at the head of its port until the bank is ready,
  // which holds the port's later requests however long ago it came.
  typedef struct packed {
    logic [31:0] accept_edge;
    logic [11:0] tag;
    logic plain_hit;
    logic returned;
    logic on_time;
    logic store;
    logic risky;
    logic [31:0] done_edge;
  } history_t;
  history_t port_history[2][$];

  // measurements
  int max_clean_latency = 0;
  int clean_hits = 0;
  int label_count[8];
  int label_first_accept[8];
  int label_last_accept[8];
  int label_first_return[8];
  int label_last_return[8];
  int label_return_bytes[8];
  int label_max_latency[8];
  int label_accepts[8][$];
  int label_latencies[8][$];

  function automatic void clear_labels();
    /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) begin
      label_count[i] = 0;
      label_first_accept[i] = -1;
      label_last_accept[i] = -1;
      label_first_return[i] = -1;
      label_last_return[i] = -1;
      label_return_bytes[i] = 0;
      label_max_latency[i] = 0;
      label_accepts[i].delete();
      label_latencies[i].delete();
    end
  endfunction

  // events of one kind in one bank, the last 32 edges of them
  function automatic void note_event(int list);
    event_edges[list].push_back(edge_n);
    while (event_edges[list][0] < int'(edge_n) - 32) void'(event_edges[list].pop_front());
  endfunction

  function automatic bit event_near(int list, int low, int high);
    for (int i = 0; i < event_edges[list].size(); i++)
      if (event_edges[list][i] >= low && event_edges[list][i] <= high) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void prune_history(int p);
    while (port_history[p].size() > 0 && int'(port_history[p][0].accept_edge) < int'(edge_n) - HISTORY_EDGES)
      void'(port_history[p].pop_front());
  endfunction

  // ---------------------------------------------------------------------------
  // Stores and atomics not known to be performed

  typedef struct packed {
    logic [4:0] wave;
    logic [2:0] bank;
    logic [31:0] accept_edge;
    logic [33:0] line;
    logic sure_miss;
    logic [31:0] fills_at_accept;
    logic atomic;
    logic [2:0] dword_low;
    logic [2:0] dword_high;
    logic unsure;
  } store_t;

  store_t stores_open[$];

  // Once every store to a line is performed, a write-back of the line must carry
  // exactly the bytes stored since it was last written back. A line written back
  // while one of its stores was open is left unchecked until the next sweep.
  int line_open_stores[bit [33:0]];
  bit line_uncertain[bit [33:0]];
  bit wave_maybe[32];
  int wave_last_accept[32];
  int wave_accepted_since_low[32];

  // A bank lowers its ready before its store queue fills, so a load counts as
  // conflict-free only while the bank holds at most one queued request.
  function automatic int bank_occupancy(int bank);
    int count;
    count = atomics_out[bank] + unsure_out[bank];
    foreach (stores_open[i]) if (stores_open[i].bank == 3'(bank) && !stores_open[i].atomic) count++;
    return count;
  endfunction

  function automatic bit store_overlaps(int bank, logic [39:0] addr, int size);
    foreach (stores_open[i])
      if (stores_open[i].bank == 3'(bank) && stores_open[i].line == addr[39:6] &&
          stores_open[i].dword_low <= addr[5:3] + 3'((size - 1) / 8) && addr[5:3] <= stores_open[i].dword_high)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit known_unperformed(store_t entry);
    return entry.sure_miss && fills_of(entry.line) == int'(entry.fills_at_accept);
  endfunction

  function automatic int known_unperformed_count(int wave);
    int count;
    count = 0;
    foreach (stores_open[i])
      if (stores_open[i].wave == 5'(wave) && known_unperformed(stores_open[i])) count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Counters and error capture

  int lookups[8];
  int sure_hits[8];
  int sure_misses[8];
  bit error_flag = 1'b0;
  logic [39:0] error_address = '0;
  logic [4:0] error_wave = '0;
  logic [4:0] error_op = '0;

  // ---------------------------------------------------------------------------
  // Acceptance of a request at edge_n

  int handshakes = 0;
  int port_handshakes[2] = '{0, 0};
  int last_accept_edge[2] = '{0, 0};

  function automatic void accept(int p, request_t r);
    logic [2:0] bank;
    logic [33:0] line;
    bit sure;
    bit sure_miss;
    logic [11:0] tag;
    history_t entry;

    tag = {r.wave, r.dest};
    bank = r.addr[8:6];
    handshakes++;
    port_handshakes[p]++;
    last_accept_edge[p] = edge_n;
    if (trace)
      $display("edge %0d: port %0d takes op %h addr %h data %h be %h wave %0d dest %0d", edge_n, p, r.op, r.addr,
               r.data, r.be, r.wave, r.dest);
    line = r.addr[39:6];
    if (r.label != 0) begin
      label_count[r.label]++;
      if (label_first_accept[r.label] < 0) label_first_accept[r.label] = edge_n;
      label_last_accept[r.label] = edge_n;
      label_accepts[r.label].push_back(edge_n);
    end
    note_event((p == 0 ? REQUESTS_OF_PORT0 : REQUESTS_OF_PORT1) + int'(bank));

    entry = '{accept_edge: edge_n, tag: tag, plain_hit: 1'b0, returned: 1'b0, on_time: 1'b0,
              store: r.op == OP_STORE, risky: bank_occupancy(bank) >= 2, done_edge: 0};

    if (is_bad(r.op, r.addr)) begin
      tag_busy[tag] = 1'b0;
      if (!error_flag) begin
        error_address = r.addr;
        error_wave = r.wave;
        error_op = r.op;
      end
      error_flag = 1'b1;
      if (r.from_case && r.case_kind != 2) fail($sformatf("case %0d: model expects no drop", r.case_index));
      entry.risky = 1'b0;
      port_history[p].push_back(entry);
      prune_history(p);
      if (r.from_case) case_done[int'(r.case_index)] = 1'b1;
      return;
    end

    lookups[bank]++;
    line_accept_edge[line] = edge_n;
    sure = is_sure(line);
    sure_miss = !line_seen.exists(line);
    line_seen[line] = 1'b1;
    if (sure) sure_hits[bank]++;
    if (sure_miss) sure_misses[bank]++;
    // Victims are taken from invalid ways first, so a set evicts nothing until a
    // fifth line has been asked for since the last invalidation. From then on a
    // request that may allocate a way makes every other line of its set unsure.
    if (sure_miss) set_lines[set_key(line)]++;
    if (!sure) begin
      set_unresolved[set_key(line)]++;
      line_unresolved[line] = (line_unresolved.exists(line) ? line_unresolved[line] : 0) + 1;
    end
    if (!sure && !(claim_epoch.exists(line) && claim_epoch[line] == set_epoch[set_key(line)])) begin
      if (set_lines[set_key(line)] > 4) set_epoch[set_key(line)]++;
      claim_epoch[line] = set_epoch[set_key(line)];
    end

    if (r.op == OP_STORE || is_atomic(r.op)) begin
      store_t open;
      open = '{wave: r.wave, bank: bank, accept_edge: edge_n, line: line, sure_miss: sure_miss,
               fills_at_accept: fills_of(line), atomic: is_atomic(r.op), dword_low: r.addr[5:3],
               dword_high: r.addr[5:3], unsure: !sure && r.op == OP_STORE};
      stores_open.push_back(open);
      line_open_stores[line] = (line_open_stores.exists(line) ? line_open_stores[line] : 0) + 1;
      wave_maybe[r.wave] = 1'b1;
      wave_last_accept[r.wave] = edge_n;
      wave_accepted_since_low[r.wave]++;
    end

    if (r.op == OP_STORE) begin
      ref_write({r.addr[39:3], 3'b000}, 8, r.data, r.be);
      tag_busy[tag] = 1'b0;
      if (r.from_case && r.case_kind != 0) fail($sformatf("case %0d: model expects a return", r.case_index));
    end else begin
      expect_t e;
      logic [63:0] old;
      int size;
      size = op_size(r.op);
      e = '0;
      e.data = ref_read(r.addr, size);
      e.accept_edge = edge_n;
      e.port = 1'(p);
      e.bank = bank;
      e.line = line;
      e.sure_miss = sure_miss;
      e.fills_at_accept = fills_of(line);
      e.label = r.label;
      e.size = 6'(size);
      e.atomic = is_atomic(r.op);
      e.unsure = !is_atomic(r.op) && !sure;
      e.allocating = !sure;
      e.clean_candidate = is_load(r.op) && sure && !store_overlaps(bank, r.addr, size) &&
                          bank_occupancy(bank) < 2;
      if (is_atomic(r.op)) begin
        old = e.data[63:0];
        ref_write(r.addr, size, atomic_result(r.op, old, r.data), 8'hFF);
        atomics_out[bank]++;
      end else if (!sure) begin
        unsure_out[bank]++;
      end
      if (r.from_case) begin
        if (r.case_kind != 1) fail($sformatf("case %0d: model expects no return", r.case_index));
        else if (case_words[9*int'(r.case_index)+8] != e.data)
          fail($sformatf("case %0d: model expects %h, bench memory gives %h", r.case_index,
                         case_words[9*int'(r.case_index)+8], e.data));
      end
      if (expected_valid[tag]) fail($sformatf("tag %h reused while outstanding", tag));
      expected[tag] = e;
      expected_valid[tag] = 1'b1;
      outstanding++;
      entry.plain_hit = e.clean_candidate;
    end
    if (r.from_case) case_done[int'(r.case_index)] = 1'b1;
    port_history[p].push_back(entry);
    prune_history(p);
  endfunction

  // A load counts as conflict-free when its line was surely valid, no store or
  // atomic to its bytes was open, its bank held at most one queued request, the
  // other port sent nothing to the bank near its slot, no fill beat or late beat
  // of the bank fell near it, the port's own recent requests were plain hits that
  // came back on time, and neither the port nor the L2 link had stalled lately.
  // A port that stalls holds everything behind its head request.
  function automatic bit conflict_free(int p, expect_t e);
    int n;
    n = int'(e.accept_edge);
    if (!e.clean_candidate) return 1'b0;
    // past the kept history nothing can be told
    if (int'(edge_n) - n > HISTORY_EDGES - 16) return 1'b0;
    if (event_near((p == 0 ? REQUESTS_OF_PORT1 : REQUESTS_OF_PORT0) + int'(e.bank), n - 3, n + 3)) return 1'b0;
    if (event_near(FILL_BEATS + int'(e.bank), n - 4, n + 2)) return 1'b0;
    if (event_near(LATE_BEATS + int'(e.bank), n + 3, n + 9)) return 1'b0;
    if (event_near(p == 0 ? PORT0_HELD : PORT1_HELD, n - 4, n - 1)) return 1'b0;
    if (event_near(L2_STALLS, n - 32, n + 1)) return 1'b0;
    for (int i = 0; i < port_history[p].size(); i++) begin
      history_t h;
      h = port_history[p][i];
      if (int'(h.accept_edge) >= n - 8 && int'(h.accept_edge) < n)
        if (!(h.plain_hit && h.returned && h.on_time)) return 1'b0;
      if (int'(h.accept_edge) < n && h.risky && (h.done_edge == 0 || int'(h.done_edge) > n)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void note_late_beat(logic [4:0] wave, logic [6:0] dest);
    if (expected_valid[{wave, dest}] && int'(edge_n) - int'(expected[{wave, dest}].accept_edge) > 7)
      note_event(LATE_BEATS + int'(expected[{wave, dest}].bank));
  endfunction

  function automatic void take_return(int p, logic [4:0] wave, logic [6:0] dest,
                                      logic [255:0] data);
    logic [11:0] tag;
    expect_t e;
    int latency;
    tag = {wave, dest};
    if (!expected_valid[tag]) begin
      fail($sformatf("port %0d returned wave %0d dest %0d, which is not due", p, wave, dest));
      return;
    end
    e = expected[tag];
    if (trace) $display("edge %0d: port %0d returns wave %0d dest %0d data %h", edge_n, p, wave, dest, data);
    if (int'(e.port) != p) begin
      fail($sformatf("wave %0d dest %0d returned on port %0d, expected on port %0d", wave, dest,
                     p, e.port));
      return;
    end
    expected_valid[tag] = 1'b0;
    tag_busy[tag] = 1'b0;
    outstanding--;
    latency = int'(edge_n) - int'(e.accept_edge);
    if (data !== e.data)
      fail($sformatf("port %0d wave %0d dest %0d returned %h, expected %h", p, wave, dest, data,
                     e.data));
    if (latency < 7) fail($sformatf("port %0d wave %0d dest %0d returned after %0d cycles", p,
                                    wave, dest, latency));
    if (e.sure_miss && fills_of(e.line) == int'(e.fills_at_accept))
      fail($sformatf("port %0d wave %0d dest %0d missed but returned before its line was filled",
                     p, wave, dest));
    if (e.atomic) atomics_out[e.bank]--;
    if (e.unsure) unsure_out[e.bank]--;
    if (e.allocating) resolve(e.line);
    for (int i = 0; i < port_history[p].size(); i++) begin
      if (port_history[p][i].tag == tag && int'(port_history[p][i].accept_edge) == int'(e.accept_edge)) begin
        port_history[p][i].returned = 1'b1;
        port_history[p][i].on_time = latency == 7;
        port_history[p][i].done_edge = edge_n;
      end
    end
    if (conflict_free(p, e)) begin
      clean_hits++;
      if (latency > max_clean_latency) max_clean_latency = latency;
      if (latency != 7)
        fail($sformatf("conflict-free hit on port %0d (wave %0d dest %0d) took %0d cycles; bank %0d held %0d queued",
                       p, wave, dest, latency, e.bank, bank_occupancy(e.bank)));
    end
    if (e.label != 0) begin
      if (label_first_return[e.label] < 0) label_first_return[e.label] = edge_n;
      label_last_return[e.label] = edge_n;
      label_return_bytes[e.label] += int'(e.size);
      label_latencies[e.label].push_back(latency);
      if (latency > label_max_latency[e.label]) label_max_latency[e.label] = latency;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // L2 model

  typedef struct packed {
    logic [4:0] id;
    logic [33:0] line;
    logic [255:0] data0;
    logic [255:0] data1;
    logic [31:0] due0;
    logic [31:0] due1;
    logic sent0;
    logic sent1;
  } l2_read_t;

  l2_read_t l2_reads[$];
  int l2_latency_min = 4;
  int l2_latency_max = 30;
  int l2_ready_percent = 100;
  int l2_half0_delay = 0;
  int l2_half1_delay = 0;
  bit l2_hold_line[bit [33:0]];
  bit rsp_presented = 1'b0;
  logic [4:0] rsp_id = '0;
  logic rsp_half = 1'b0;
  logic [255:0] rsp_data = '0;
  bit l2_req_was_waiting = 1'b0;
  logic [331:0] l2_req_waiting = '0;
  int l2_reads_accepted = 0;
  int l2_writes_accepted = 0;
  int evictions_since_sweep = 0;

  // the edge at which each line's fill completed, and the L2 writes of chosen half-lines
  int fill_edge[bit [33:0]];
  int watched_writes[bit [34:0]];
  logic [31:0] watched_mask[bit [34:0]];

  // Another cache writes a half-line in L2. The bench's memory follows, so no byte
  // of it may be loaded while this cache may still hold the line.
  function automatic void l2_write_by_other(logic [34:0] half, logic [255:0] data, logic [31:0] mask);
    logic [255:0] value;
    value = l2_half(half);
    for (int i = 0; i < 32; i++) if (mask[i]) value[8*i+:8] = data[8*i+:8];
    l2_mem[half] = value;
    value = ref_half(half);
    for (int i = 0; i < 32; i++) if (mask[i]) value[8*i+:8] = data[8*i+:8];
    ref_mem[half] = value;
  endfunction

  // sweep seen from outside
  bit sweep_active = 1'b0;
  bit sweep_invalidate = 1'b0;
  bit sweep_quiet = 1'b0;
  bit sweep_walking = 1'b0;
  int sweep_accept_edge = 0;
  int sweep_beats = 0;
  int sweep_last_write_edge = -1;
  int sweep_first_write_edge = -1;
  int sweep_first_request_edge = -1;
  int sweep_line_count = 0;
  int sweep_dirty_halves = 0;
  int sweep_dirty_lines = 0;
  bit sweep_lines[bit [33:0]];
  int last_sweep_lines = 0;
  bit last_sweep_quiet = 1'b0;
  int last_sweep_cycles = 0;
  int last_sweep_beats = 0;
  int sweeps_done = 0;
  int quiet_sweeps = 0;

  // L2 takes nothing and answers nothing from the moment rst_n falls until the
  // core domain runs again.
  function automatic void drive_l2();
    if (!want_rst_n || !core_running()) begin
      l2_req_ready = 1'b0;
      rsp_presented = 1'b0;
    end else begin
      l2_req_ready = chance(l2_ready_percent);
      if (!rsp_presented) begin
        int candidates[$];
        foreach (l2_reads[i]) begin
          if (!(l2_hold_line.exists(l2_reads[i].line) && l2_hold_line[l2_reads[i].line])) begin
            if (!l2_reads[i].sent0 && int'(l2_reads[i].due0) <= int'(edge_n)) candidates.push_back(2 * i);
            if (!l2_reads[i].sent1 && int'(l2_reads[i].due1) <= int'(edge_n)) candidates.push_back(2 * i + 1);
          end
        end
        if (candidates.size() > 0) begin
          int pick;
          pick = candidates[rnd() % candidates.size()];
          rsp_presented = 1'b1;
          rsp_id = l2_reads[pick/2].id;
          rsp_half = 1'(pick % 2);
          rsp_data = rsp_half ? l2_reads[pick/2].data1 : l2_reads[pick/2].data0;
        end
      end
    end
    l2_rsp_valid = rsp_presented;
    l2_rsp_id = rsp_presented ? rsp_id : 5'(rnd());
    l2_rsp_half = rsp_presented ? rsp_half : 1'(rnd());
    l2_rsp_data = rsp_presented ? rsp_data : {8{rnd()}};
  endfunction

  function automatic int half_answered_reads();
    int count;
    count = 0;
    foreach (l2_reads[i]) if (l2_reads[i].sent0 != l2_reads[i].sent1) count++;
    return count;
  endfunction

  function automatic void take_fill_beat();
    int index;
    index = -1;
    foreach (l2_reads[i]) if (l2_reads[i].id == rsp_id) index = i;
    rsp_presented = 1'b0;
    if (index < 0) return;
    if (trace) $display("edge %0d: fill beat id %h half %0d", edge_n, rsp_id, rsp_half);
    note_event(FILL_BEATS + int'(l2_reads[index].line[2:0]));
    if (rsp_half) l2_reads[index].sent1 = 1'b1;
    else l2_reads[index].sent0 = 1'b1;
    if (l2_reads[index].sent0 && l2_reads[index].sent1) begin
      logic [33:0] line;
      int key;
      line = l2_reads[index].line;
      key = set_key(line);
      fill_count[line] = fills_of(line) + 1;
      fill_edge[line] = edge_n;
      reads_in_flight[line]--;
      if (claim_epoch.exists(line) && claim_epoch[line] == set_epoch[key] &&
          (set_lines[key] <= 4 || set_unresolved[key] == line_unresolved[line]))
        sure_epoch[line] = set_epoch[key];
      l2_reads.delete(index);
    end
  endfunction

  function automatic void take_l2_request();
    logic [34:0] half;
    logic [33:0] line;
    logic [2:0] bank;
    half = l2_req_addr;
    line = l2_req_addr[34:1];
    bank = line[2:0];
    if ($isunknown({l2_req_write, l2_req_addr, l2_req_mask, l2_req_id})) begin
      fail("L2 request fields unknown");
      return;
    end
    if (trace)
      $display("edge %0d: L2 takes %s of half %h bank %0d id %h mask %h", edge_n, l2_req_write ? "write" : "read",
               half, bank, l2_req_id, l2_req_mask);
    if (l2_req_write) begin
      logic [255:0] old;
      logic [31:0] allowed;
      l2_writes_accepted++;
      if (l2_req_id !== {bank, 2'b00}) fail($sformatf("L2 write of bank %0d carries id %h", bank, l2_req_id));
      if (l2_req_mask == 0) fail($sformatf("L2 write of half %h with an empty mask", half));
      allowed = written.exists(half) ? written[half] : '0;
      if ((l2_req_mask & ~allowed) != 0)
        fail($sformatf("L2 write of half %h has mask %h, but only bytes %h were ever stored", half,
                       l2_req_mask, allowed));
      if (line_open_stores.exists(line) && line_open_stores[line] > 0) line_uncertain[line] = 1'b1;
      if (!line_uncertain.exists(line)) begin
        if (l2_req_mask != allowed)
          fail($sformatf("L2 write of half %h has mask %h, but bytes %h were stored since its last write-back",
                         half, l2_req_mask, allowed));
        written.delete(half);
      end
      old = l2_half(half);
      /*verilator unroll_disable*/ for (int i = 0; i < 32; i++) if (l2_req_mask[i]) old[8*i+:8] = l2_req_data[8*i+:8];
      l2_mem[half] = old;
      if (watched_writes.exists(half)) begin
        watched_writes[half]++;
        watched_mask[half] |= l2_req_mask;
      end
      if (sweep_active) begin
        // a write of a bank with no miss open is the sweep's own, so the walk is on
        if (bank_allocations(bank) == 0) sweep_walking = 1'b1;
        sweep_beats++;
        if (sweep_last_write_edge < 0) sweep_first_write_edge = edge_n;
        sweep_last_write_edge = edge_n;
        if (!sweep_lines.exists(line)) begin
          sweep_lines[line] = 1'b1;
          sweep_line_count++;
        end
      end else begin
        evictions_since_sweep++;
        if (outstanding == 0 && stores_open.size() == 0)
          fail($sformatf("L2 write of half %h with no miss and no sweep under way", half));
      end
    end else begin
      l2_read_t r;
      l2_reads_accepted++;
      if (l2_req_addr[0] !== 1'b0) fail($sformatf("L2 read of half address %h, not a line", half));
      if (l2_req_mask !== '0) fail($sformatf("L2 read with mask %h", l2_req_mask));
      if (l2_req_id[4:2] !== bank) fail($sformatf("L2 read of bank %0d carries id %h", bank, l2_req_id));
      foreach (l2_reads[i])
        if (l2_reads[i].id == l2_req_id) fail($sformatf("L2 read id %h reused while outstanding", l2_req_id));
      if (!line_seen.exists(line)) fail($sformatf("L2 read of line %h that no request asked for", line));
      else if (is_sure(line)) fail($sformatf("L2 read of line %h, which is resident", line));
      if (reads_in_flight.exists(line) && reads_in_flight[line] > 0)
        fail($sformatf("second L2 read of line %h while one is in flight", line));
      if (outstanding == 0 && stores_open.size() == 0) fail($sformatf("L2 read of line %h with nothing waiting for it", line));
      if (sweep_walking) fail($sformatf("L2 read of line %h while a sweep walks the lines", line));
      if (line_accept_edge.exists(line)) read_cycles[line] = edge_n - line_accept_edge[line];
      r.id = l2_req_id;
      r.line = line;
      r.data0 = l2_half({line, 1'b0});
      r.data1 = l2_half({line, 1'b1});
      r.due0 = edge_n + rnd_range(l2_latency_min, l2_latency_max) + l2_half0_delay;
      r.due1 = edge_n + rnd_range(l2_latency_min, l2_latency_max) + l2_half1_delay;
      r.sent0 = 1'b0;
      r.sent1 = 1'b0;
      l2_reads.push_back(r);
      reads_in_flight[line] = (reads_in_flight.exists(line) ? reads_in_flight[line] : 0) + 1;
    end
  endfunction

  function automatic void sample_l2();
    logic [331:0] fields;
    if (rsp_presented && l2_rsp_valid && l2_rsp_ready === 1'b1) take_fill_beat();

    fields = {l2_req_write, l2_req_addr, l2_req_data, l2_req_mask, l2_req_id};
    if (rst_n && l2_req_was_waiting && !(l2_req_valid === 1'b1 && fields === l2_req_waiting))
      fail("L2 request withdrawn or changed before it was accepted");
    l2_req_was_waiting = 1'b0;
    if (l2_req_valid === 1'b1 && rst_n) begin
      if (l2_req_ready) take_l2_request();
      else begin
        note_event(L2_STALLS);
        l2_req_was_waiting = 1'b1;
        l2_req_waiting = fields;
      end
    end
  endfunction

  // The reference memory and L2 agree once a sweep has written every dirty byte.
  function automatic void compare_l2_with_reference(string when);
    bit [34:0] half;
    int differences;
    differences = 0;
    if (ref_mem.first(half)) begin
      do begin
        if (ref_mem[half] !== l2_half(half)) begin
          differences++;
          if (differences <= 3)
            $display("  half %h: L2 %h, expected %h", half, l2_half(half), ref_mem[half]);
        end
      end while (ref_mem.next(half));
    end
    if (differences > 0) fail($sformatf("%s: L2 differs from the reference in %0d half-lines", when, differences));
  endfunction

  function automatic void sweep_finish();
    if (!sweep_active) return;
    sweep_active = 1'b0;
    sweep_walking = 1'b0;
    sweeps_done++;
    if (sweep_first_request_edge >= 0 && sweep_first_request_edge <= sweep_last_write_edge)
      fail($sformatf("request accepted at edge %0d while the sweep wrote until edge %0d",
                     sweep_first_request_edge, sweep_last_write_edge));
    compare_l2_with_reference("after the sweep");
    if (sweep_quiet && (sweep_beats != sweep_dirty_halves || sweep_line_count != sweep_dirty_lines))
      fail($sformatf("sweep wrote %0d beats of %0d lines for %0d dirty half-lines of %0d lines", sweep_beats,
                     sweep_line_count, sweep_dirty_halves, sweep_dirty_lines));
    last_sweep_lines = sweep_line_count;
    last_sweep_quiet = sweep_quiet;
    if (sweep_quiet) quiet_sweeps++;
    last_sweep_beats = sweep_beats;
    last_sweep_cycles = sweep_beats > 0 ? sweep_last_write_edge - sweep_accept_edge : 0;
    written.delete();
    line_uncertain.delete();
    evictions_since_sweep = 0;
    ref_mem = l2_mem;
    if (sweep_invalidate) forget_residency();
  endfunction

  function automatic int dirty_halves();
    bit [34:0] half;
    int count;
    count = 0;
    if (written.first(half)) begin
      do if (written[half] != 0) count++; while (written.next(half));
    end
    return count;
  endfunction

  function automatic int dirty_lines();
    bit [34:0] half;
    bit lines[bit [33:0]];
    if (written.first(half)) begin
      do if (written[half] != 0) lines[half[34:1]] = 1'b1; while (written.next(half));
    end
    return lines.num();
  endfunction

  function automatic void sweep_start(bit invalidate);
    sweep_active = 1'b1;
    sweep_walking = 1'b0;
    sweep_invalidate = invalidate;
    sweep_accept_edge = edge_n;
    sweep_beats = 0;
    sweep_last_write_edge = -1;
    sweep_first_request_edge = -1;
    sweep_line_count = 0;
    sweep_lines.delete();
    sweep_quiet = outstanding == 0 && stores_open.size() == 0 && l2_reads.size() == 0 &&
                  line_uncertain.num() == 0 && !current_valid[0] && !current_valid[1];
    sweep_dirty_halves = dirty_halves();
    sweep_dirty_lines = dirty_lines();
    // no line can be counted on once an invalidating sweep is under way
    if (invalidate) for (int i = 0; i < 128; i++) set_epoch[i]++;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on clk_axi

  typedef struct packed {
    logic write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [15:0] id;
  } axi_op_t;

  axi_op_t axi_queue[$];
  axi_op_t axi_op;
  bit axi_busy = 1'b0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit ar_done = 1'b0;
  bit write_taken = 1'b0;
  int w_delay = 0;
  int aw_delay = 0;
  int axi_next_id = 0;
  bit axi_done[int];
  logic [31:0] axi_result[int];
  logic [1:0] axi_resp[int];
  bit axi_aborted[int];
  int axi_ready_percent = 100;
  int axi_w_delay_max = 2;
  int ar_accept_edge = 0;
  bit b_seen = 1'b0;
  logic [1:0] b_last = '0;
  bit r_seen = 1'b0;
  logic [33:0] r_last = '0;

  // Overlapped writes: the write addresses run ahead of their data, or the data
  // ahead of the addresses, by overlap_lead AXI edges, with bready low at first.
  // Only writes with no effect are sent, mapped and unmapped in turn, so a write
  // that takes another write's address answers with the wrong response.
  bit axi_overlap = 1'b0;
  axi_op_t overlap_ops[$];
  int overlap_lead = 0;
  int overlap_b_hold = 0;
  int overlap_edge = 0;
  int overlap_aw = 0;
  int overlap_w = 0;
  int overlap_b = 0;
  int overlap_aw_edge[$];
  int overlap_w_edge[$];

  function automatic bit reg_mapped(logic [11:0] addr);
    addr[1:0] = 2'b00;
    if (addr inside {REG_CTRL, REG_STATUS, REG_ERROR_ADDR_LO, REG_ERROR_ADDR_HI, REG_SWEEP_LINES, REG_ID})
      return 1'b1;
    if (addr >= 12'h100 && addr < 12'h180) return 1'b1;
    if (addr >= 12'h200 && addr < 12'h240) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void drive_overlap();
    bit aw_ready_to_go;
    bit w_ready_to_go;
    int count;
    overlap_edge++;
    count = overlap_ops.size();
    aw_ready_to_go = overlap_aw < count &&
                     (overlap_lead >= 0 || (overlap_aw < overlap_w && overlap_edge >= overlap_w_edge[overlap_aw] - overlap_lead));
    w_ready_to_go = overlap_w < count &&
                    (overlap_lead <= 0 || (overlap_w < overlap_aw && overlap_edge >= overlap_aw_edge[overlap_w] + overlap_lead));
    axi_awvalid = aw_ready_to_go;
    axi_awaddr = aw_ready_to_go ? overlap_ops[overlap_aw].addr : 12'(rnd());
    axi_wvalid = w_ready_to_go;
    axi_wdata = w_ready_to_go ? overlap_ops[overlap_w].data : rnd();
    axi_wstrb = 4'(rnd());
    axi_arvalid = 1'b0;
    axi_araddr = 12'(rnd());
    axi_bready = overlap_b_hold == 0;
    if (overlap_b_hold > 0) overlap_b_hold--;
    axi_rready = 1'b1;
  endfunction

  function automatic void sample_overlap();
    bit b_due;
    b_due = overlap_b < overlap_aw && overlap_b < overlap_w;
    if (axi_rvalid === 1'b1) fail("rvalid with no read waiting for its data");
    if (axi_bvalid === 1'b1 && !b_due) fail("bvalid with no write waiting for its response");
    if (b_seen && axi_bvalid !== 1'b1) fail("bvalid dropped before bready");
    if (b_seen && axi_bresp !== b_last) fail("bresp changed before bready");
    b_seen = 1'b0;
    if (axi_bvalid === 1'b1 && b_due) begin
      if (axi_bready) begin
        logic [1:0] expected_resp;
        expected_resp = reg_mapped(overlap_ops[overlap_b].addr) ? RESP_OKAY : RESP_SLVERR;
        if (axi_bresp !== expected_resp)
          fail($sformatf("overlapped write %0d of %h answered %b, expected %b", overlap_b,
                         overlap_ops[overlap_b].addr, axi_bresp, expected_resp));
        overlap_b++;
      end else begin
        b_seen = 1'b1;
        b_last = axi_bresp;
      end
    end
    if (axi_awvalid && axi_awready === 1'b1) begin
      overlap_aw_edge.push_back(overlap_edge);
      overlap_aw++;
    end
    if (axi_wvalid && axi_wready === 1'b1) begin
      overlap_w_edge.push_back(overlap_edge);
      overlap_w++;
    end
  endfunction

  function automatic void drive_axi();
    if (!want_rst_axi_n) begin
      if (axi_busy) begin
        axi_done[axi_op.id] = 1'b1;
        axi_aborted[axi_op.id] = 1'b1;
      end
      axi_busy = 1'b0;
    end else if (axi_overlap) begin
      drive_overlap();
      return;
    end else if (!axi_busy && axi_queue.size() > 0) begin
      axi_op = axi_queue.pop_front();
      axi_busy = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      write_taken = 1'b0;
      // the write address or the write data may come first
      w_delay = axi_w_delay_max > 0 ? rnd_range(-axi_w_delay_max, axi_w_delay_max) : 0;
      aw_delay = w_delay < 0 ? -w_delay : 0;
      if (w_delay < 0) w_delay = 0;
    end else if (axi_busy) begin
      if (w_delay > 0) w_delay--;
      if (aw_delay > 0) aw_delay--;
    end
    axi_awvalid = axi_busy && axi_op.write && !aw_done && aw_delay == 0;
    axi_awaddr = axi_awvalid ? axi_op.addr : 12'(rnd());
    axi_wvalid = axi_busy && axi_op.write && !w_done && w_delay == 0;
    axi_wdata = axi_wvalid ? axi_op.data : rnd();
    axi_wstrb = axi_wvalid ? axi_op.strb : 4'(rnd());
    axi_arvalid = axi_busy && !axi_op.write && !ar_done;
    axi_araddr = axi_arvalid ? axi_op.addr : 12'(rnd());
    axi_bready = want_rst_axi_n && chance(axi_ready_percent);
    axi_rready = want_rst_axi_n && chance(axi_ready_percent);
  endfunction

  function automatic void axi_write_effect(axi_op_t op);
    if (op.addr[11:2] == REG_CTRL[11:2]) begin
      if ((op.data & (CTRL_WRITEBACK | CTRL_INVALIDATE)) != 0 && !sweep_active)
        sweep_start(op.data[1]);
      if (op.data[2]) begin
        /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
          lookups[b] = 0;
          sure_hits[b] = 0;
          sure_misses[b] = 0;
        end
      end
    end
    if (op.addr[11:2] == REG_STATUS[11:2] && op.data[8]) error_flag = 1'b0;
  endfunction

  function automatic void sample_axi();
    bit b_due;
    bit r_due;
    if (!rst_axi_n) begin
      b_seen = 1'b0;
      r_seen = 1'b0;
      return;
    end
    if (axi_low_edges == 0 && axi_high_edges >= 4 &&
        $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail("AXI handshake outputs unknown");
    if (axi_overlap) begin
      sample_overlap();
      return;
    end

    // responses are due only after the request was taken at an earlier edge
    b_due = axi_busy && axi_op.write && write_taken;
    r_due = axi_busy && !axi_op.write && ar_done;
    if (axi_bvalid === 1'b1 && !b_due) fail("bvalid with no write waiting for its response");
    if (axi_rvalid === 1'b1 && !r_due) fail("rvalid with no read waiting for its data");
    if (b_seen && axi_bvalid !== 1'b1) fail("bvalid dropped before bready");
    if (b_seen && axi_bresp !== b_last) fail("bresp changed before bready");
    if (r_seen && axi_rvalid !== 1'b1) fail("rvalid dropped before rready");
    if (r_seen && {axi_rresp, axi_rdata} !== r_last) fail("rdata or rresp changed before rready");
    b_seen = 1'b0;
    r_seen = 1'b0;
    if ((axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1) ||
        (axi_arvalid && axi_arready === 1'b1))
      axi_taken_edge = edge_n;

    if (axi_busy && axi_op.write) begin
      if (axi_bvalid === 1'b1 && b_due) begin
        if (axi_bready) begin
          logic [1:0] expected_resp;
          expected_resp = reg_mapped(axi_op.addr) ? RESP_OKAY : RESP_SLVERR;
          if (axi_bresp !== expected_resp)
            fail($sformatf("write of %h answered %b, expected %b", axi_op.addr, axi_bresp, expected_resp));
          axi_resp[axi_op.id] = axi_bresp;
          axi_done[axi_op.id] = 1'b1;
          axi_busy = 1'b0;
        end else begin
          b_seen = 1'b1;
          b_last = axi_bresp;
        end
      end
      if (axi_busy) begin
        if (axi_awvalid && axi_awready === 1'b1) aw_done = 1'b1;
        if (axi_wvalid && axi_wready === 1'b1) w_done = 1'b1;
        if (aw_done && w_done && !write_taken) begin
          write_taken = 1'b1;
          // a write taken at the first two edges after rst_n falls is lost with the core state
          if (running(rst_n, core_axi_rise_edges)) axi_write_effect(axi_op);
        end
      end
    end else if (axi_busy) begin
      if (axi_rvalid === 1'b1 && r_due) begin
        if (axi_rready) begin
          logic [1:0] expected_resp;
          expected_resp = reg_mapped(axi_op.addr) ? RESP_OKAY : RESP_SLVERR;
          if (axi_rresp !== expected_resp)
            fail($sformatf("read of %h answered %b, expected %b", axi_op.addr, axi_rresp, expected_resp));
          if (!reg_mapped(axi_op.addr) && axi_rdata !== 0)
            fail($sformatf("read of unmapped %h returned %h", axi_op.addr, axi_rdata));
          if (axi_op.addr[11:2] == REG_CTRL[11:2] && axi_rdata !== 0) fail($sformatf("CTRL read %h", axi_rdata));
          if (axi_op.addr[11:2] == REG_ID[11:2] && axi_rdata !== ID_VALUE) fail($sformatf("ID read %h", axi_rdata));
          if ($isunknown(axi_rdata)) fail($sformatf("read of %h returned unknown bits", axi_op.addr));
          axi_result[axi_op.id] = axi_rdata;
          axi_resp[axi_op.id] = axi_rresp;
          axi_done[axi_op.id] = 1'b1;
          axi_busy = 1'b0;
        end else begin
          r_seen = 1'b1;
          r_last = {axi_rresp, axi_rdata};
        end
      end
      if (axi_busy && axi_arvalid && axi_arready === 1'b1) begin
        ar_done = 1'b1;
        ar_accept_edge = edge_n;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset as the bench sees it: the cache forgets every unswept store

  int core_release_edge = 0;
  int axi_release_edge = 0;
  int core_resets = 0;

  function automatic void core_reset_effects();
    core_resets++;
    for (int t = 0; t < 4096; t++) begin
      if (expected_valid[t]) tag_busy[t] = 1'b0;
      expected_valid[t] = 1'b0;
    end
    outstanding = 0;
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      atomics_out[b] = 0;
      unsure_out[b] = 0;
      lookups[b] = 0;
      sure_hits[b] = 0;
      sure_misses[b] = 0;
      event_edges[REQUESTS_OF_PORT0 + b].delete();
      event_edges[REQUESTS_OF_PORT1 + b].delete();
      event_edges[FILL_BEATS + b].delete();
      event_edges[LATE_BEATS + b].delete();
    end
    port_history[0].delete();
    port_history[1].delete();
    l2_reads.delete();
    reads_in_flight.delete();
    rsp_presented = 1'b0;
    l2_req_was_waiting = 1'b0;
    ref_mem = l2_mem;
    written.delete();
    evictions_since_sweep = 0;
    forget_residency();
    stores_open.delete();
    line_open_stores.delete();
    line_uncertain.delete();
    line_unresolved.delete();
    for (int i = 0; i < 128; i++) set_unresolved[i] = 0;
    /*verilator unroll_disable*/ for (int w = 0; w < 32; w++) begin
      wave_maybe[w] = 1'b0;
      wave_accepted_since_low[w] = 0;
    end
    error_flag = 1'b0;
    error_address = '0;
    error_wave = '0;
    error_op = '0;
    sweep_active = 1'b0;
    sweep_walking = 1'b0;
    last_sweep_lines = 0;
  endfunction

  // Outputs fixed while a domain is held in reset. DR6: a low ready also means no transfer at that edge.
  function automatic void check_reset_outputs();
    if (core_held()) begin
      if (req0_ready !== 1'b0 || req1_ready !== 1'b0 || l2_rsp_ready !== 1'b0)
        fail($sformatf("request or L2 response ready at edge %0d after rst_n %s", rst_n ? core_rise_edges + 1 : core_fall_edges + 1,
                       rst_n ? "rose" : "fell"));
    end
    if (cleared(rst_n, core_fall_edges, core_rise_edges)) begin
      if (ret0_valid !== 1'b0 || ret1_valid !== 1'b0) fail("return valid while the core domain is in reset");
      if (l2_req_valid !== 1'b0) fail("l2_req_valid while the core domain is in reset");
      if (req_store_pending !== '0) fail("req_store_pending not zero while the core domain is in reset");
    end else if (core_running()) begin
      if (l2_rsp_ready !== 1'b1) fail("l2_rsp_ready low out of reset");
      if ($isunknown({req0_ready, req1_ready, ret0_valid, ret1_valid, l2_req_valid, req_store_pending}))
        fail("core handshake outputs unknown");
    end
    if (axi_edge) begin
      if (axi_held()) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
          if (held(rst_axi_n, axi_fall_edges, axi_rise_edges))
            fail($sformatf("AXI ready at clk_axi edge %0d after rst_axi_n %s", rst_axi_n ? axi_rise_edges + 1 : axi_fall_edges + 1,
                           rst_axi_n ? "rose" : "fell"));
          else
            fail($sformatf("AXI ready at clk_axi edge %0d after rst_n %s", rst_n ? core_axi_rise_edges + 1 : core_axi_fall_edges + 1,
                           rst_n ? "rose" : "fell"));
        end
      end
      if (cleared(rst_axi_n, axi_fall_edges, axi_rise_edges)) begin
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) fail("AXI response valid while rst_axi_n holds the register block");
      end

      // The core domain is in reset from the third clk edge, which may come before the third clk_axi edge, so
      // the register block is judged in clk edges here as well.
      if (core_held()) begin
        string taken;
        taken = "";
        if (axi_awvalid && axi_awready !== 1'b0) taken = {taken, " AW"};
        if (axi_wvalid && axi_wready !== 1'b0) taken = {taken, " W"};
        if (axi_arvalid && axi_arready !== 1'b0) taken = {taken, " AR"};
        if (!rst_n && core_fall_edges + 1 <= READY_LOW_EDGE + 1 && (axi_awvalid || axi_wvalid || axi_arvalid))
          axi_offers_at_core_reset++;
        if (taken != "")
          fail($sformatf("AXI%s handshake at clk edge %0d after rst_n %s, while the core domain is in reset", taken,
                         rst_n ? core_rise_edges + 1 : core_fall_edges + 1, rst_n ? "rose" : "fell"));
      end
    end

    // each domain takes transfers again by the sixth edge after its reset rises
    if (rst_n && core_rise_edges + 1 == RESET_OPEN_EDGE && (req0_ready !== 1'b1 || req1_ready !== 1'b1))
      fail($sformatf("request ports closed at edge %0d after rst_n rose", RESET_OPEN_EDGE));
    if (axi_edge && rst_n && rst_axi_n && !axi_held() && axi_taken_edge != int'(edge_n) - 2 &&
        (axi_rise_edges + 1 == RESET_OPEN_EDGE || core_axi_rise_edges + 1 == RESET_OPEN_EDGE) &&
        (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1))
      fail($sformatf("AXI readies low at edge %0d after the reset rose", RESET_OPEN_EDGE));
  endfunction

  // Between two edges of its own clock no output of a domain may move, a falling
  // reset included. Each domain's outputs are sampled at fine steps that never
  // meet an edge, and compared with the step before unless an edge came between.
  task automatic watch_outputs();
    logic [1023:0] core_before;
    logic [63:0] axi_before;
    int core_count;
    int axi_count;
    #(period_ns / 40.0);
    forever begin
      logic [1023:0] core_now;
      logic [63:0] axi_now;
      #(period_ns / 20.0);
      core_now = 1024'({req0_ready, req1_ready, req_store_pending, ret0_valid, ret0_wave, ret0_dest, ret0_data,
                       ret1_valid, ret1_wave, ret1_dest, ret1_data, l2_req_valid, l2_req_write, l2_req_addr,
                       l2_req_data, l2_req_mask, l2_req_id, l2_rsp_ready, scan_out});
      axi_now = 64'({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp});
      if (watch_domains && core_count == core_edges_seen && core_now !== core_before)
        fail($sformatf("a core output changed at %0.3f ns, between edges of clk", $realtime));
      if (watch_domains && axi_count == axi_edges_seen && axi_now !== axi_before)
        fail($sformatf("an AXI output changed at %0.3f ns, between edges of clk_axi", $realtime));
      core_before = core_now;
      axi_before = axi_now;
      core_count = core_edges_seen;
      axi_count = axi_edges_seen;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Store pending bits

  function automatic void check_pending();
    /*verilator unroll_disable*/ for (int w = 0; w < 32; w++) begin
      bit high;
      high = req_store_pending[w] === 1'b1;
      foreach (stores_open[i])
        if (stores_open[i].wave == 5'(w) && int'(stores_open[i].accept_edge) + 1 == int'(edge_n) && !high)
          fail($sformatf("req_store_pending[%0d] low in the cycle after a store of the wave", w));
      if (high && !wave_maybe[w]) fail($sformatf("req_store_pending[%0d] high with no store of the wave open", w));
      if (!high && wave_maybe[w] && int'(edge_n) > wave_last_accept[w]) begin
        if (known_unperformed_count(w) > 0)
          fail($sformatf("req_store_pending[%0d] fell while a store of the wave waits for its line", w));
        for (int i = stores_open.size() - 1; i >= 0; i--)
          if (stores_open[i].wave == 5'(w)) begin
            if (stores_open[i].unsure) resolve(stores_open[i].line);
            line_open_stores[stores_open[i].line]--;
            stores_open.delete(i);
          end
        for (int p = 0; p < 2; p++)
          for (int i = 0; i < port_history[p].size(); i++)
            if (port_history[p][i].store && port_history[p][i].tag[11:7] == 5'(w) && port_history[p][i].done_edge == 0)
              port_history[p][i].done_edge = edge_n;
        wave_maybe[w] = 1'b0;
        wave_accepted_since_low[w] = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // One clock cycle: drive at the falling edge, sample a quarter period before
  // the rising edge, when every output has settled

  function automatic void drive();
    rst_n = want_rst_n;
    if (axi_edge) rst_axi_n = want_rst_axi_n;
    drive_ports();
    drive_l2();
    if (axi_edge) drive_axi();
  endfunction

  // Between beats each port's wave, dest and data keep the last beat's values. A beat can still load at the
  // edge where a core reset reaches the return registers, with its valid cleared, so only samples from the
  // sixth edge after rst_n rises are judged.
  logic [267:0] return_last [2];

  function automatic void check_return_hold();
    logic [267:0] fields [2];
    logic valid [2];
    fields[0] = {ret0_wave, ret0_dest, ret0_data};
    fields[1] = {ret1_wave, ret1_dest, ret1_data};
    valid[0] = ret0_valid;
    valid[1] = ret1_valid;
    for (int p = 0; p < 2; p++) begin
      if (rst_n && core_rise_edges >= RESET_OPEN_EDGE && valid[p] === 1'b0 && fields[p] !== return_last[p])
        fail($sformatf("ret%0d_wave, ret%0d_dest or ret%0d_data changed while ret%0d_valid was low", p, p, p, p));
      return_last[p] = fields[p];
    end
  endfunction

  function automatic void sample();
    if (rst_n) begin
      core_high_edges++;
      if (core_high_edges == 1) core_release_edge = edge_n;
    end else begin
      core_high_edges = 0;
    end
    if (axi_edge) begin
      if (rst_axi_n) begin
        axi_high_edges++;
        axi_low_edges = 0;
        if (axi_high_edges == 1) axi_release_edge = edge_n;
      end else begin
        axi_low_edges++;
        axi_high_edges = 0;
      end
    end

    // nothing is judged before the first edge, where the reset has acted
    if (edge_n > 1) check_reset_outputs();
    check_return_hold();

    // Beats sampled up to the third edge after rst_n falls count as given, and the
    // cache forgets at that edge whatever it took at the first two. Late beats of
    // both ports are noted before any return is judged.
    if (cleared(rst_n, core_fall_edges, core_rise_edges)) core_powered = 1'b1;
    if (core_powered && !cleared(rst_n, core_fall_edges, core_rise_edges)) begin
      if (ret0_valid === 1'b1) note_late_beat(ret0_wave, ret0_dest);
      if (ret1_valid === 1'b1) note_late_beat(ret1_wave, ret1_dest);
      if (ret0_valid === 1'b1) take_return(0, ret0_wave, ret0_dest, ret0_data);
      if (ret1_valid === 1'b1) take_return(1, ret1_wave, ret1_dest, ret1_data);
    end
    if (!core_effects_done && core_fall_edges + 1 >= READY_LOW_EDGE) begin
      core_effects_done = 1'b1;
      core_reset_effects();
    end

    sample_l2();

    // acceptances
    for (int p = 0; p < 2; p++) begin
      bit ready;
      ready = p == 0 ? req0_ready === 1'b1 : req1_ready === 1'b1;
      if (!ready && rst_n) note_event(p == 0 ? PORT0_HELD : PORT1_HELD);
      if (current_valid[p] && ready) begin
        if (sweep_active && int'(edge_n) > sweep_accept_edge + 1) begin
          if (sweep_first_request_edge < 0) sweep_first_request_edge = edge_n;
          // ports reopen only once the sweep is over
          sweep_finish();
        end
        accept(p, current[p]);
        current_valid[p] = 1'b0;
      end
    end
    if (case_next < 4096) while (case_done[case_next]) begin
      case_next++;
      if (case_next >= 4096) break;
    end

    if (axi_edge) sample_axi();
    if (core_running()) check_pending();

    // watchdog
    if (edge_n > max_edges) begin
      $display("ERROR edge %0d: watchdog, run %s has not finished", edge_n, test_name);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
    if (edge_n % 64 == 0) foreach (expected_valid[t]) begin
      if (expected_valid[t] && int'(edge_n) - int'(expected[t].accept_edge) > RETURN_TIMEOUT) begin
        fail($sformatf("wave %0d dest %0d never returned", t[11:7], t[6:0]));
        expected_valid[t] = 1'b0;
        outstanding--;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Test helpers

  task automatic step(int cycles = 1);
    repeat (cycles) @(sampled);
  endtask

  function automatic void push(int p, logic [4:0] op, logic [39:0] addr, logic [63:0] data = '0,
                               logic [7:0] be = '0, int wave = -1, int label = 0, int gap = 0);
    request_t r;
    r = '0;
    r.addr = addr;
    r.data = data;
    r.be = be;
    r.op = op;
    r.wave = wave < 0 ? 5'(rnd()) : 5'(wave);
    r.label = 3'(label);
    r.gap = 16'(gap);
    port_queue[p].push_back(r);
  endfunction

  function automatic logic [39:0] la(int tag, int set_index, int bank);
    return line_address(tag, set_index, bank);
  endfunction

  function automatic bit ports_idle();
    return port_queue[0].size() == 0 && port_queue[1].size() == 0 && !current_valid[0] &&
           !current_valid[1];
  endfunction

  // Waiting and checking tasks run in one service process, called through the
  // small wrappers below. Verilator inlines a task at every call site, and the
  // bench builds several times faster with one copy of each.

  typedef enum int {
    SERVICE_NONE,
    SERVICE_WAIT_PORTS,
    SERVICE_DRAIN,
    SERVICE_WAIT_PENDING,
    SERVICE_EXPECT_REGISTER,
    SERVICE_CHECK_REGISTERS,
    SERVICE_CHECK_WAVES,
    SERVICE_SWEEP,
    SERVICE_WAIT_SWEEP
  } service_t;

  service_t service_kind = SERVICE_NONE;
  string service_what = "";
  int service_number = 0;
  logic [31:0] service_value = '0;
  logic [31:0] service_mask = '0;

  task automatic service(service_t kind, string what, int number, logic [31:0] value = '0,
                         logic [31:0] mask = '0);
    service_what = what;
    service_number = number;
    service_value = value;
    service_mask = mask;
    service_kind = kind;
    while (service_kind != SERVICE_NONE) @(sampled);
  endtask

  task automatic wait_ports(int timeout = 20000);
    service(SERVICE_WAIT_PORTS, "", timeout);
  endtask

  task automatic drain(int timeout = 20000);
    service(SERVICE_DRAIN, "", timeout);
  endtask

  task automatic wait_pending_low(int wave);
    service(SERVICE_WAIT_PENDING, "", wave);
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    service(SERVICE_EXPECT_REGISTER, what, int'(addr), value, mask);
  endtask

  task automatic check_registers(string what);
    service(SERVICE_CHECK_REGISTERS, what, 0);
  endtask

  task automatic check_wave_registers(string what);
    service(SERVICE_CHECK_WAVES, what, 0);
  endtask

  task automatic run_sweep(logic [31:0] command, string what);
    service(SERVICE_SWEEP, what, 0, command);
  endtask

  task automatic wait_sweep(string what);
    service(SERVICE_WAIT_SWEEP, what, 0);
  endtask

  task automatic axi_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                            output logic [31:0] result, output logic [1:0] resp);
    axi_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.id = 16'(axi_next_id);
    axi_next_id++;
    axi_queue.push_back(op);
    while (!axi_done.exists(int'(op.id))) @(sampled);
    result = axi_result.exists(int'(op.id)) ? axi_result[int'(op.id)] : '0;
    resp = axi_resp.exists(int'(op.id)) ? axi_resp[int'(op.id)] : '0;
    axi_done.delete(int'(op.id));
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [31:0] result;
    logic [1:0] resp;
    axi_access(1'b1, addr, data, strb, result, resp);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_access(1'b0, addr, '0, '0, data, resp);
  endtask

  task automatic do_wait_ports(int timeout);
    int start;
    start = edge_n;
    while (!ports_idle()) begin
      step();
      if (int'(edge_n) - start > timeout) begin
        fail("requests were not accepted in time");
        return;
      end
    end
  endtask

  task automatic do_drain(int timeout);
    int start;
    start = edge_n;
    while (!(ports_idle() && outstanding == 0 && stores_open.size() == 0 && l2_reads.size() == 0 &&
             l2_req_valid === 1'b0 && req_store_pending === '0)) begin
      step();
      if (int'(edge_n) - start > timeout) begin
        fail($sformatf("not quiet after %0d cycles: %0d returns due, %0d stores open, %0d L2 reads, %0d/%0d queued",
                       timeout, outstanding, stores_open.size(), l2_reads.size(), port_queue[0].size(),
                       port_queue[1].size()));
        return;
      end
    end
    step(4);
  endtask

  task automatic do_wait_pending(int wave);
    int start;
    start = edge_n;
    while (wave_maybe[wave]) begin
      step();
      if (int'(edge_n) - start > 5000) begin
        fail($sformatf("req_store_pending[%0d] stayed high", wave));
        return;
      end
    end
  endtask

  task automatic do_expect_register(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data & mask, value & mask));
  endtask

  // STATUS, ERROR_ADDR and the counters, with the ports quiet
  task automatic do_check_registers(string what);
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] status;
    axi_read(REG_STATUS, status);
    if (status !== (error_flag ? STATUS_ERROR : 0))
      fail($sformatf("%s: STATUS reads %h with ERROR expected %0d", what, status, error_flag));
    do_expect_register(REG_ERROR_ADDR_LO, error_address[31:0], '1, what);
    do_expect_register(REG_ERROR_ADDR_HI, {11'b0, error_op, 3'b0, error_wave, error_address[39:32]}, '1, what);
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      axi_read(REG_BANK_HITS + 12'(8 * b), hits);
      axi_read(REG_BANK_MISSES + 12'(8 * b), misses);
      if (hits + misses != lookups[b] || hits < sure_hits[b] || misses < sure_misses[b])
        fail($sformatf("%s: bank %0d counts %0d hits and %0d misses; expected %0d lookups, at least %0d hits and %0d misses",
                       what, b, hits, misses, lookups[b], sure_hits[b], sure_misses[b]));
    end
  endtask

  task automatic do_check_waves(string what);
    logic [31:0] value;
    /*verilator unroll_disable*/ for (int w = 0; w < 32; w++) begin
      int low;
      int high;
      low = known_unperformed_count(w);
      high = wave_accepted_since_low[w];
      axi_read(REG_WAVE_PENDING + 12'(4 * w), value);
      if (int'(value) < low || int'(value) > high)
        fail($sformatf("%s: WAVE_PENDING[%0d] reads %0d, expected %0d to %0d", what, w, value, low, high));
    end
  endtask

  task automatic do_wait_sweep(string what);
    logic [31:0] status;
    logic [31:0] lines;
    int start;
    start = edge_n;
    do begin
      axi_read(REG_STATUS, status);
      if (status[0] && !status[1]) fail($sformatf("%s: STATUS %h is BUSY without PORTS_HELD", what, status));
      if (int'(edge_n) - start > 20000) begin
        fail($sformatf("%s: sweep never finished", what));
        break;
      end
    end while (status[0]);
    sweep_finish();
    axi_read(REG_SWEEP_LINES, lines);
    if (last_sweep_quiet && int'(lines) != last_sweep_lines)
      fail($sformatf("%s: SWEEP_LINES reads %0d, the sweep wrote %0d lines", what, lines, last_sweep_lines));
  endtask

  task automatic serve();
    forever begin
      @(sampled);
      case (service_kind)
        SERVICE_WAIT_PORTS: do_wait_ports(service_number);
        SERVICE_DRAIN: do_drain(service_number);
        SERVICE_WAIT_PENDING: do_wait_pending(service_number);
        SERVICE_EXPECT_REGISTER: do_expect_register(12'(service_number), service_value, service_mask, service_what);
        SERVICE_CHECK_REGISTERS: do_check_registers(service_what);
        SERVICE_CHECK_WAVES: do_check_waves(service_what);
        SERVICE_SWEEP: begin
          axi_write(REG_CTRL, service_value);
          do_wait_sweep(service_what);
        end
        SERVICE_WAIT_SWEEP: do_wait_sweep(service_what);
        default: ;
      endcase
      service_kind = SERVICE_NONE;
    end
  endtask

  // case files: nine words a request, see the model

  task automatic push_case_file(string path);
    int count;
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '1;
    $readmemh(path, case_words);
    for (int i = 0; i < 4096; i++) case_done[i] = 1'b0;
    case_next = 0;
    count = 0;
    for (int k = 0; 9 * k + 8 < CASE_WORDS; k++) begin
      request_t r;
      int p;
      if (case_words[9*k] === '1) break;
      p = int'(case_words[9*k][0]);
      r = '0;
      r.op = case_words[9*k+1][4:0];
      r.wave = case_words[9*k+2][4:0];
      r.dest = case_words[9*k+3][6:0];
      r.be = case_words[9*k+4][7:0];
      r.addr = case_words[9*k+5][39:0];
      r.data = case_words[9*k+6][63:0];
      r.case_kind = case_words[9*k+7][1:0];
      r.fixed_dest = 1'b1;
      r.from_case = 1'b1;
      r.case_index = 16'(k);
      port_queue[p].push_back(r);
      count++;
    end
    if (count == 0) fail($sformatf("case file %s holds no request", path));
  endtask

  // random traffic
  int hot_tags = 2;
  int hot_set_low = 0;
  int hot_set_high = 11;
  int cold_tag_low = 2;
  int cold_tag_high = 9;
  int cold_set_low = 12;
  int cold_set_high = 15;

  function automatic void push_random(int p, int load_percent, int store_percent, int atomic_percent,
                                      int cold_percent, int bad_percent, int gap_max, int label = 0);
    logic [39:0] addr;
    logic [4:0] op;
    int pick;
    int size;
    bit cold;
    cold = chance(cold_percent);
    addr = cold ? la(rnd_range(cold_tag_low, cold_tag_high), rnd_range(cold_set_low, cold_set_high), rnd_range(0, 7))
                : la(rnd_range(0, hot_tags - 1), rnd_range(hot_set_low, hot_set_high), rnd_range(0, 7));
    addr = addr + 40'(rnd() % 64);
    pick = rnd_range(0, 99);
    if (pick < load_percent) op = 5'(rnd_range(0, 3));
    else if (pick < load_percent + store_percent) op = OP_STORE;
    else if (pick < load_percent + store_percent + atomic_percent) begin
      int choice;
      choice = rnd_range(0, 18);
      op = choice < 3 ? 5'(5 + choice) : 5'(16 + choice - 3);
    end else op = OP_LOAD8;
    size = op_size(op);
    if (size > 0 && !chance(bad_percent)) addr = addr & ~40'(size - 1);
    if (chance(bad_percent)) op = 5'(rnd_range(8, 15));
    push(p, op, addr, {rnd(), rnd()}, chance(10) ? 8'h00 : chance(30) ? 8'hFF : 8'(rnd()), -1, label,
         gap_max > 0 ? rnd_range(0, gap_max) : 0);
  endfunction

  function automatic real rate(int count, int first, int last);
    if (count < 2 || last <= first) return 0.0;
    return real'(count - 1) / real'(last - first);
  endfunction

  // Acceptances per cycle once the queues that absorb the start of a stream are
  // full. A steady stream repeats a short pattern of gaps, and 48 gaps hold a
  // whole number of any pattern of 1, 2, 3, 4, 6, 8, 12, 16, 24 or 48 requests,
  // so the figure does not depend on where the window starts.
  function automatic real sustained_rate(int label, int skip);
    if (label_accepts[label].size() < skip + 49) return 0.0;
    return 48.0 / real'(label_accepts[label][skip + 48] - label_accepts[label][skip]);
  endfunction

  // Acceptances of one label per cycle, from its skip-th acceptance to its last
  function automatic real stream_rate(int label, int skip);
    int first;
    int last;
    if (label_accepts[label].size() <= skip) return 0.0;
    first = label_accepts[label][skip - 1];
    last = label_accepts[label][label_accepts[label].size() - 1];
    return real'(label_accepts[label].size() - skip) / real'(last - first);
  endfunction

  // Acceptances of two labels per cycle, from the skip-th acceptance of either to the last of the first label.
  // The caller must keep the second label's port busy up to that edge. Two acceptances may share an edge, so
  // the count is taken by edge and not by position.
  function automatic real two_label_rate(int first, int second, int skip);
    int accepts[$];
    int start;
    int stop;
    int count;
    for (int i = 0; i < label_accepts[first].size(); i++) accepts.push_back(label_accepts[first][i]);
    for (int i = 0; i < label_accepts[second].size(); i++) accepts.push_back(label_accepts[second][i]);
    accepts.sort();
    stop = label_last_accept[first];
    if (accepts.size() <= skip || accepts[skip - 1] >= stop) return 0.0;
    start = accepts[skip - 1];
    count = 0;
    foreach (accepts[i]) if (accepts[i] > start && accepts[i] <= stop) count++;
    return real'(count) / real'(stop - start);
  endfunction

  // Each rate of the Interface document's throughput table is a rule of the
  // design, so a run that measures less fails as well as printing it.
  function automatic void report_rate(string name, real value, real least);
    $display("FIGURE %s %0.3f", name, value);
    if (value < least) fail($sformatf("%s is %0.3f, below %0.1f", name, value, least));
  endfunction

  // The latency figure means something only over enough conflict-free hits.
  function automatic void report_hit_latency(int least);
    if (clean_hits < least) fail($sformatf("only %0d conflict-free hits were seen, %0d needed", clean_hits, least));
    else $display("FIGURE hit_latency_cycles %0d", max_clean_latency);
  endfunction

  // A stream of hits offered in every cycle must be taken in every cycle and return each hit exactly 7 cycles
  // after its acceptance.
  function automatic void check_hit_stream(int label, int count, string what);
    int gaps;
    int first_gap;
    int slow;
    gaps = 0;
    first_gap = -1;
    slow = 0;
    for (int i = 1; i < label_accepts[label].size(); i++) begin
      if (label_accepts[label][i] != label_accepts[label][i-1] + 1) begin
        gaps++;
        if (first_gap < 0) first_gap = label_accepts[label][i-1];
      end
    end
    for (int i = 0; i < label_latencies[label].size(); i++) if (label_latencies[label][i] != 7) slow++;
    if (label_accepts[label].size() != count || label_latencies[label].size() != count)
      fail($sformatf("%s: %0d of %0d hits taken and %0d returned", what, label_accepts[label].size(), count,
                     label_latencies[label].size()));
    if (gaps > 0)
      fail($sformatf("%s: hits taken at edges %0d to %0d with %0d gaps, the first after edge %0d", what,
                     label_first_accept[label], label_last_accept[label], gaps, first_gap));
    if (slow > 0)
      fail($sformatf("%s: %0d of %0d hits returned after other than 7 cycles, the longest %0d", what, slow, count,
                     label_max_latency[label]));
  endfunction

  task automatic final_checks();
    drain();
    check_registers("end of run");
    check_wave_registers("end of run");
    run_sweep(CTRL_WRITEBACK, "closing sweep");
    drain();
  endtask

  task automatic finish_run();
    $display("run %s: %0d edges, %0d requests, %0d L2 reads, %0d L2 writes, %0d conflict-free hits, %0d sweeps (%0d counted exactly), %0d core resets",
             test_name, edge_n, handshakes, l2_reads_accepted, l2_writes_accepted, clean_hits, sweeps_done, quiet_sweeps,
             core_resets);
    if (error_count == 0 && ports_idle() && outstanding == 0) begin
      $display("BENCH PASS");
    end else begin
      if (outstanding != 0) $display("ERROR: %0d returns never arrived", outstanding);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  task automatic start_run();
    want_rst_n = 1'b0;
    want_rst_axi_n = 1'b0;
    step(10);
    want_rst_n = 1'b1;
    want_rst_axi_n = 1'b1;
    step(8);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  //
  // Short loops carry Verilator's unroll_disable mark. Unrolled, with the calls
  // inside them inlined, they made the build many times larger and slower.

  task automatic test_smoke();
    logic [39:0] line;
    logic [31:0] id;
    axi_read(REG_ID, id);

    // a miss in every bank, then hits
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) push(b % 2, OP_LOAD32, la(1, 0, b) + 40'(32 * (b / 4)));
    drain();
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) push(b % 2, OP_LOAD8, la(1, 0, b) + 40'(8 * b));
    drain();

    // store, then the load and an atomic on the other port
    line = la(1, 0, 3);
    push(0, OP_STORE, line + 8, 64'h1122_3344_5566_7788, 8'hFF, 4);
    push(1, OP_LOAD8, line + 8, '0, '0, 5, 0, 2);
    push(1, OP_ADD32, line + 12, 64'h10, '0, 5);
    push(0, OP_LOAD16, line, '0, '0, 6, 0, 4);
    drain();
  endtask

  task automatic test_hits();
    logic [39:0] missing;
    // every line used below is fetched first
    /*verilator unroll_disable*/ for (int i = 0; i < 32; i++) push(i % 2, OP_LOAD32, la(2, i / 8, i % 8));
    drain();

    // each load size at each aligned offset of both halves
    /*verilator unroll_disable*/ for (int i = 0; i < 32; i++) begin
      int b;
      int size;
      b = i / 4;
      size = 4 << (i % 4);
      /*verilator unroll_disable*/ for (int offset = 0; offset < 64; offset += size)
        push(b % 2, 5'(i % 4), la(2, b % 4, b) + 40'(offset));
    end
    drain();

    // one bank, one port, a load every cycle
    clear_labels();
    for (int i = 0; i < 96; i++) push(0, OP_LOAD32, la(2, i % 4, 3) + 40'(32 * ((i / 4) % 2)), '0, '0, -1, 1);
    drain();

    // both ports, conflict-free, two 32-byte loads a cycle
    for (int i = 0; i < 160; i++) begin
      push(0, OP_LOAD32, la(2, (i / 4) % 4, i % 4) + 40'(32 * (i % 2)), '0, '0, -1, 2);
      push(1, OP_LOAD32, la(2, (i / 4) % 4, 4 + i % 4) + 40'(32 * ((i + 1) % 2)), '0, '0, -1, 2);
    end
    drain();

    report_rate("bank_loads_per_cycle", sustained_rate(1, 32), 1.0);
    report_rate("return_bytes_per_cycle",
                label_first_return[2] < 0 ? 0.0 :
                real'(label_return_bytes[2]) / real'(label_last_return[2] - label_first_return[2] + 1), 64.0);
    report_hit_latency(400);

    // a miss that L2 holds, then hits to two other lines of its bank in every cycle
    push(0, OP_LOAD8, la(1, 2, 3));
    push(0, OP_LOAD8, la(2, 2, 3));
    drain();
    missing = la(9, 6, 3);
    l2_hold_line[missing[39:6]] = 1'b1;
    clear_labels();
    push(0, OP_LOAD8, missing);
    /*verilator unroll_disable*/ for (int i = 0; i < 40; i++) push(0, OP_LOAD8, la(1 + i % 2, 2, 3) + 40'(8 * ((i / 2) % 8)), '0, '0, -1, 1);
    wait_ports();
    step(12);
    if (!(reads_in_flight.exists(missing[39:6]) && reads_in_flight[missing[39:6]] > 0))
      fail("hits under a miss: the miss was not waiting for L2 during the stream");
    l2_hold_line.delete();
    drain();
    check_hit_stream(1, 40, "hits under a miss held in L2");

    // a store queued in half 1, then loads of half 0 of its line in every cycle
    clear_labels();
    push(0, OP_STORE, la(1, 2, 3) + 40, {rnd(), rnd()}, 8'hFF);
    /*verilator unroll_disable*/ for (int i = 0; i < 20; i++) push(0, OP_LOAD8, la(1, 2, 3) + 40'(8 * (i % 4)), '0, '0, -1, 1);
    drain();
    check_hit_stream(1, 20, "loads of half 0 beside a store to half 1");
  endtask

  task automatic test_stores();
    logic [39:0] row;
    /*verilator unroll_disable*/ for (int s = 0; s < 4; s++) begin
      push(0, OP_LOAD4, la(3, s, 5));
      push(1, OP_LOAD4, la(3, s, 2));
    end
    drain();

    // DR1: back-to-back stores to different bytes and words of one row
    row = la(3, 0, 5);
    push(0, OP_STORE, row + 0, 64'hA0A1_A2A3_A4A5_A6A7, 8'h0F, 1);
    push(0, OP_STORE, row + 0, 64'hB0B1_B2B3_B4B5_B6B7, 8'hF0, 1);
    push(0, OP_STORE, row + 8, 64'hC0C1_C2C3_C4C5_C6C7, 8'hFF, 1);
    push(0, OP_STORE, row + 16, 64'hD0D1_D2D3_D4D5_D6D7, 8'h81, 1);
    push(0, OP_STORE, row + 24, 64'hE0E1_E2E3_E4E5_E6E7, 8'h7E, 1);
    push(0, OP_STORE, row + 8, 64'hF0F1_F2F3_F4F5_F6F7, 8'h3C, 1);
    push(0, OP_LOAD32, row, '0, '0, 1);
    drain();
    /*verilator unroll_disable*/ for (int i = 0; i < 16; i++) push(i % 2, OP_STORE, row + 40'(32 + 8 * (i % 4)), {rnd(), rnd()}, 8'(1 << (i % 8)), 2);
    push(0, OP_LOAD32, row + 32);
    drain();

    // DR2: stores to one half of one bank, one every two cycles at best
    clear_labels();
    for (int i = 0; i < 128; i++) push(0, OP_STORE, la(3, i % 4, 5) + 40'(8 * ((i / 4) % 4)), {rnd(), rnd()}, 8'(rnd() | 1), i % 32, 3);
    drain();
    /*verilator unroll_disable*/ for (int s = 0; s < 4; s++) push(1, OP_LOAD32, la(3, s, 5));
    drain();
    report_rate("bank_stores_per_cycle", sustained_rate(3, 64), 0.5);

    // stores to both halves of one bank at full rate, with loads of the same rows
    for (int i = 0; i < 128; i++) begin
      push(0, OP_STORE, la(3, i % 4, 5) + 40'(32 * ((i / 4) % 2) + 8 * ((i / 8) % 4)), {rnd(), rnd()}, 8'(rnd() | 1), i % 32);
      if (i % 3 == 0) push(1, OP_LOAD16, la(3, (i + 1) % 4, 5) + 40'(32 * ((i / 4 + 1) % 2) + 16 * (i % 2)));
    end
    drain();

    // stores and atomics to a half that a load stream keeps busy: the load stream
    // has the macro, so the merged rows wait
    for (int i = 0; i < 96; i++) begin
      push(0, OP_LOAD32, la(3, i % 2, 5), '0, '0, -1, 0);
      if (i < 24) push(1, i % 4 == 3 ? OP_ADD64 : OP_STORE, la(3, 2 + i % 2, 5) + 40'(8 * ((i / 2) % 4)), {rnd(), rnd()},
                      8'(rnd() | 1), 20 + i % 4);
    end
    drain();
    for (int s = 0; s < 4; s++) push(1, OP_LOAD32, la(3, s, 5));
    drain();

    // an empty byte enable changes nothing, yet counts as pending
    push(0, OP_STORE, row + 40, 64'hFFFF_FFFF_FFFF_FFFF, 8'h00, 9);
    push(1, OP_LOAD8, row + 40, '0, '0, 9, 0, 3);
    drain();

    // the same bytes from both ports, one after the other: the later store wins
    /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) push(i % 2, OP_STORE, la(3, 1, 2) + 40'(8 * (i % 2)), {rnd(), rnd()}, 8'hFF, 10 + i % 2);
    push(0, OP_LOAD16, la(3, 1, 2));
    drain();

    // every bank from both ports at full rate
    for (int i = 0; i < 128; i++) begin
      push(0, OP_STORE, la(3, i % 4, i % 4) + 40'(8 * (i % 8)), {rnd(), rnd()}, 8'(rnd()), i % 32);
      push(1, OP_STORE, la(3, i % 4, 4 + i % 4) + 40'(8 * (i % 8)), {rnd(), rnd()}, 8'(rnd()), (i + 7) % 32);
    end
    /*verilator unroll_disable*/ for (int i = 0; i < 32; i++) push(i / 16, OP_LOAD32, la(3, i % 4, i / 4) + 40'(32 * (i % 2)));
    drain();

    // DR1, DR2: in every bank, bursts of stores that alternate between two rows
    // of one half, so that merged rows of both wait at once
    for (int i = 0; i < 256; i++) begin
      int bank;
      bank = (i / 32) % 4;
      push(0, OP_STORE, la(3, (i / 2) % 2, bank) + 40'(8 * ((i / 4) % 4)), {rnd(), rnd()}, 8'(rnd() | 1), i % 32);
      push(1, OP_STORE, la(3, 2 + (i / 2) % 2, 4 + bank) + 40'(32 + 8 * ((i / 4) % 4)), {rnd(), rnd()}, 8'(rnd() | 2),
           (i + 3) % 32);
    end
    /*verilator unroll_disable*/ for (int i = 0; i < 32; i++) push(i / 16, OP_LOAD32, la(3, i % 4, i / 4) + 40'(32 * (i % 2)));
    drain();
  endtask

  // one of the mixed atomics, to an aligned word of a valid line of bank 4
  function automatic void push_bank4_atomic(int p, int label, int gap);
    logic [4:0] mix[6];
    logic [4:0] op;
    int size;
    mix = '{OP_ADD32, OP_ADD64, OP_SWAP32, OP_UMAX64, OP_XOR32, OP_CAS32};
    op = mix[rnd_range(0, 5)];
    size = op_size(op);
    push(p, op, la(70, rnd_range(0, 3), 4) + 40'(size * rnd_range(0, 64 / size - 1)), {rnd(), rnd()}, '0, -1, label,
         gap);
  endfunction

  task automatic test_atomics();
    logic [39:0] row;
    logic [63:0] edges[6];
    logic [4:0] mix[6];
    real atomic_rates[3];
    int gaps[4];
    real mixed_rates[5];
    real least;
    push_case_file("tests/cases/atomics.hex");
    drain();

    // DR1: atomics back to back on different words of one row, then on one word
    row = la(5, 1, 6) + 32;
    /*verilator unroll_disable*/ for (int w = 0; w < 8; w++) push(w % 2, 5'(OP_ADD32 + w % 8), row + 40'(4 * w), {rnd(), rnd()});
    /*verilator unroll_disable*/ for (int d = 0; d < 4; d++) push(d % 2, 5'(OP_ADD64 + d), row + 40'(8 * d), {rnd(), rnd()});
    /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) push(0, OP_ADD32, row + 4, 64'(i + 1));
    push(1, OP_LOAD32, row);
    drain();

    // chains of atomics on one word and on the words of one line, in every bank,
    // from both ports: each old value shows the order
    for (int i = 0; i < 384; i++) begin
      int bank;
      bank = (i / 48) % 8;
      push(i % 2, i % 6 == 5 ? OP_ADD64 : OP_ADD32, la(9, 7, bank) + 40'(i % 3 == 0 ? 0 : 8 * (i % 8)), 64'(i + 1));
    end
    drain();

    // every atomic opcode against the signed and unsigned edges
    edges = '{64'h0, 64'h1, 64'h7FFF_FFFF, 64'h8000_0000, 64'hFFFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000};
    /*verilator unroll_disable*/ for (int op = 5; op < 32; op++) begin
      if (op >= 8 && op < 16) continue;
      /*verilator unroll_disable*/ for (int k = 0; k < 18; k++) begin
          logic [39:0] addr;
          int i;
          int j;
          i = k / 3;
          j = 2 * (k % 3);
          addr = la(6, op % 16, op % 8) + 40'(8 * i);
          push(i % 2, op >= 24 || op == 6 ? OP_SWAP64 : OP_SWAP32, addr, edges[i]);
          push(i % 2, 5'(op), addr, op == 7 ? {edges[j][31:0], (j == 0 ? edges[i][31:0] : edges[j+1][31:0])} : edges[j]);
          push(i % 2, OP_LOAD8, addr);
        end
    end
    drain();

    // sustained atomics on every word of four valid lines of bank 4: from port 0, from both ports in turn,
    // and in turn with stores on port 0
    mix = '{OP_ADD32, OP_ADD64, OP_SWAP32, OP_UMAX64, OP_XOR32, OP_CAS32};
    /*verilator unroll_disable*/ for (int s = 0; s < 4; s++) push(s % 2, OP_LOAD8, la(70, s, 4));
    drain();
    /*verilator unroll_disable*/ for (int stream = 0; stream < 3; stream++) begin
      clear_labels();
      for (int i = 0; i < 2000; i++) begin
        logic [39:0] addr;
        logic [4:0] op;
        op = mix[(stream == 2 ? i / 2 : i) % 6];
        addr = la(70, i % 4, 4) + 40'(4 * ((i / 4) % 16));
        if (op_size(op) == 8) addr[2:0] = 3'b000;
        if (stream == 2 && i % 2 == 1) push(0, OP_STORE, addr, {rnd(), rnd()}, 8'hFF, -1, 1);
        else push(stream == 1 ? i % 2 : 0, op, addr, {rnd(), rnd()}, '0, -1, 1);
      end
      drain();
      atomic_rates[stream] = stream_rate(1, 100);
    end
    $display("atomics on one bank: %0.3f a cycle from port 0, %0.3f from both ports, %0.3f with stores",
             atomic_rates[0], atomic_rates[1], atomic_rates[2]);

    // Port 0 offers an atomic, or in the last stream a store, in every cycle, and port 1 offers atomics at gap
    // g. Port 1's queue is kept at two until port 0's last request is taken, because the bank can take both
    // ports at one edge and a single queued atomic could then leave with port 0's last. A request that
    // overlaps the other port's is held back by try_present, which now and then takes port 0 off for a cycle.
    // The bank then still has port 1's request, so no slot of the window is lost to it.
    gaps = '{1, 2, 4, 8};
    /*verilator unroll_disable*/ for (int stream = 0; stream < 5; stream++) begin
      int gap;
      gap = stream < 4 ? gaps[stream] : 4;
      clear_labels();
      for (int i = 0; i < 4000; i++) begin
        if (stream < 4) push_bank4_atomic(0, 1, 0);
        else push(0, OP_STORE, la(70, rnd_range(0, 3), 4) + 40'(8 * rnd_range(0, 7)), {rnd(), rnd()}, 8'(rnd() | 1),
                  -1, 1);
      end
      while (port_queue[0].size() > 0 || current_valid[0]) begin
        while (port_queue[1].size() < 2) push_bank4_atomic(1, 2, rnd_range(0, 2 * gap));
        step();
      end
      drain();
      if (label_last_accept[2] <= label_last_accept[1])
        fail($sformatf("atomics of port 1 at g = %0d ended at edge %0d, not after port 0's last at edge %0d", gap,
                       label_last_accept[2], label_last_accept[1]));
      mixed_rates[stream] = two_label_rate(1, 2, 100);
    end
    $display("atomics on one bank from port 0 in every cycle and port 1 at gap g: %0.3f a cycle at g = 1, %0.3f at 2, %0.3f at 4, %0.3f at 8",
             mixed_rates[0], mixed_rates[1], mixed_rates[2], mixed_rates[3]);
    $display("stores from port 0 in every cycle with atomics from port 1 at g = 4: %0.3f a cycle", mixed_rates[4]);

    least = atomic_rates[0] < atomic_rates[1] ? atomic_rates[0] : atomic_rates[1];
    /*verilator unroll_disable*/ for (int stream = 0; stream < 4; stream++)
      if (mixed_rates[stream] < least) least = mixed_rates[stream];
    $display("FIGURE bank_atomics_per_cycle %0.3f", least);

    // The two ends of a window fall at different points of the bank's pairing of reads and writes, which moves
    // a rate by up to 0.0004 either way, so the rates are judged as printed, to three places.
    if (atomic_rates[0] < 0.4995)
      fail($sformatf("atomics from port 0 taken at %0.3f a cycle, below 0.5", atomic_rates[0]));
    if (atomic_rates[1] < 0.4995)
      fail($sformatf("atomics from both ports taken at %0.3f a cycle, below 0.5", atomic_rates[1]));
    if (atomic_rates[2] < 0.4995)
      fail($sformatf("atomics in turn with stores taken at %0.3f a cycle, below 0.5", atomic_rates[2]));
    /*verilator unroll_disable*/ for (int stream = 0; stream < 4; stream++)
      if (mixed_rates[stream] < 0.4995)
        fail($sformatf("atomics from port 0 in every cycle and port 1 at g = %0d taken at %0.3f a cycle, below 0.5",
                       gaps[stream], mixed_rates[stream]));
    if (mixed_rates[4] < 0.4995)
      fail($sformatf("stores from port 0 in every cycle and atomics from port 1 at g = 4 taken at %0.3f a cycle, below 0.5",
                     mixed_rates[4]));
  endtask

  task automatic test_ordering();
    logic [39:0] a;
    logic [39:0] held;
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) push(b % 2, OP_LOAD32, la(7, 2, b));
    drain();

    // DR5: store then load, same address, other port, next cycle
    a = la(7, 2, 1) + 16;
    push(0, OP_STORE, a, {rnd(), rnd()}, 8'hFF, 3);
    push(1, OP_LOAD8, a, '0, '0, 3);
    drain();

    // DR5: store then load of another word of the line, same port
    push(0, OP_STORE, a, {rnd(), rnd()}, 8'hF0, 3);
    push(0, OP_LOAD8, a + 8, '0, '0, 3);
    // DR5: store then load in another bank, which is not held
    clear_labels();
    push(0, OP_STORE, a + 8, {rnd(), rnd()}, 8'h0F, 3);
    push(1, OP_LOAD8, la(7, 2, 2) + 24, '0, '0, 3, 7, 1);
    wait_ports();
    wait_pending_low(3);
    step(10);
    if (label_max_latency[7] != 7)
      fail($sformatf("a load behind a store to another bank took %0d cycles", label_max_latency[7]));
    push(1, OP_LOAD16, a);
    drain();

    // DR5: a store that misses while L2 holds its line keeps the bit up, and
    // loads elsewhere go on
    held = la(20, 3, 4);
    l2_hold_line[held[39:6]] = 1'b1;
    push(0, OP_STORE, held + 8, {rnd(), rnd()}, 8'hFF, 7);
    push(1, OP_STORE, held + 16, {rnd(), rnd()}, 8'h3C, 7);
    push(1, OP_LOAD8, held + 8, '0, '0, 8);
    /*verilator unroll_disable*/ for (int i = 0; i < 48; i++) push(i % 2, OP_LOAD8, la(7, 2, i % 2 == 0 ? i % 4 : 5 + i % 3) + 40'(8 * (i % 8)), '0, '0, 8);
    wait_ports();
    step(40);
    check_wave_registers("store waiting for its line");
    if (req_store_pending[7] !== 1'b1) fail("req_store_pending[7] low while its store waits for L2");
    l2_hold_line.delete();
    wait_pending_low(7);
    push(0, OP_LOAD16, held + 8, '0, '0, 7);
    drain();

    // a store in each 16-byte quarter of a row, and loads of each size over it
    // from both ports while it is queued
    for (int i = 0; i < 48; i++) begin
      int quarter;
      int op;
      quarter = i % 4;
      op = (i / 4) % 3;
      push(0, OP_STORE, la(7, 3 + i % 2, 1), {rnd(), rnd()}, 8'hFF, 19);
      push(0, OP_STORE, a - 16 + 40'(16 * quarter + 8 * ((i / 12 + i) % 2)), {rnd(), rnd()}, 8'(rnd() | 8'h81), 16);
      push(0, 5'(op), a - 16 + 40'(16 * quarter + (op == 2 ? 0 : 8 * ((i / 12 + i) % 2))), '0, '0, 17);
      push(1, 5'(op), a - 16 + 40'(16 * quarter + (op == 2 ? 0 : 8 * ((i / 12 + i + 1) % 2))), '0, '0, 18);
    end
    push(1, OP_LOAD32, a - 16);
    drain();

    // in every bank, stores to half 0 of four lines from both ports keep the
    // queue full, and now and then a store to the second doubleword of a
    // quarter is followed by a 16-byte load of that quarter, so that the store
    // is still queued, in whichever entry was free, when the load is looked up
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      /*verilator unroll_disable*/ for (int s = 4; s < 8; s++) push(b % 2, OP_LOAD32, la(7, s, b));
    end
    drain();
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      /*verilator unroll_disable*/ for (int i = 0; i < 24; i++) begin
        push(1, OP_STORE, la(7, 4 + i % 4, b) + 40'(8 * ((i / 4) % 4)), {rnd(), rnd()}, 8'hFF, 24);
        if (i % 2 == 0) push(0, OP_STORE, la(7, 4 + (i + 2) % 4, b) + 40'(8 * ((i / 4 + 2) % 4)), {rnd(), rnd()}, 8'hFF, 24);
        if (i % 4 == 3) begin
          push(0, OP_STORE, la(7, 2, b) + 40'(16 * ((i / 4) % 2) + 8), {rnd(), rnd()}, 8'hFF, 25);
          push(0, OP_LOAD16, la(7, 2, b) + 40'(16 * ((i / 4) % 2)), '0, '0, 25);
        end
      end
      drain();
    end

    // a store waiting for its line in every bank, each quarter of the line in
    // turn: loads of its bytes see it, and loads of each size beside it in the
    // same half see the bytes from L2
    /*verilator unroll_disable*/ for (int quarter = 0; quarter < 4; quarter++) begin
      /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
        logic [39:0] base;
        base = la(40 + quarter, 8 + b % 4, b);
        l2_hold_line[base[39:6]] = 1'b1;
        push(b % 2, OP_STORE, base + 40'(16 * quarter + 8 * (b / 4)), {rnd(), rnd()}, 8'hFF, 20);
        push(1 - b % 2, OP_LOAD16, base + 40'(16 * quarter), '0, '0, 21);
        push(1 - b % 2, OP_LOAD16, base + 40'(16 * (quarter ^ 1)), '0, '0, 21);
        push(b % 2, OP_LOAD8, base + 40'(16 * quarter + 8 * (b / 4)), '0, '0, 21);
        push(b % 2, OP_LOAD8, base + 40'(16 * quarter + 8 * (1 - b / 4)), '0, '0, 21);
        push(1 - b % 2, OP_LOAD4, base + 40'(16 * (quarter ^ 1) + 4), '0, '0, 21);
        push(1 - b % 2, OP_LOAD32, base + 40'(32 * (quarter / 2)), '0, '0, 21);
      end
      step(60);
      l2_hold_line.delete();
      drain();
    end

    // a store queued on a valid line, then loads of other bytes of its half,
    // which must not wait for it. A fourth load in a row would meet the bank's
    // pause for the starved store, so each burst stops at three.
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) push(b % 2, OP_LOAD32, la(44, 12, b));
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) push(b % 2, OP_LOAD32, la(44, 12, b) + 32);
    drain();
    /*verilator unroll_disable*/ for (int i = 0; i < 64; i++) begin
      logic [39:0] base;
      int dword;
      int gap;
      base = la(44, 12, i % 8);
      dword = (i / 8) % 8;
      gap = 1 + (i / 8) % 3;
      clear_labels();
      push(0, OP_STORE, base + 40'(8 * dword), {rnd(), rnd()}, 8'hFF, 22);
      push(0, OP_LOAD16, base + 40'(16 * ((dword / 2) ^ 1)), '0, '0, 23, 6, gap);
      push(0, OP_LOAD8, base + 40'(8 * (dword ^ 1)), '0, '0, 23, 6);
      push(0, OP_LOAD4, base + 40'(8 * (dword ^ 3) + 4), '0, '0, 23, 6);
      drain();
      if (label_max_latency[6] != 7)
        fail($sformatf("a load beside a queued store in bank %0d took %0d cycles", i % 8, label_max_latency[6]));
    end

    // part of a doubleword stored, the whole doubleword loaded
    push(0, OP_STORE, a, {rnd(), rnd()}, 8'h0F, 11);
    push(1, OP_LOAD8, a, '0, '0, 11);
    push(1, OP_STORE, a + 4, {rnd(), rnd()}, 8'hC0, 12);
    push(0, OP_LOAD4, a + 4, '0, '0, 12);
    // store and atomic on one word, then the load
    push(0, OP_STORE, a, {rnd(), rnd()}, 8'hFF, 13);
    push(1, OP_ADD32, a, 64'h1, '0, 13);
    push(0, OP_LOAD8, a, '0, '0, 13);
    drain();

    // store, load over it, then a store to other bytes the load covers: the load
    // waits behind the first store and must not see the second, in every bank,
    // for each load size, on a valid line and on a missing one
    for (int i = 0; i < 48; i++) begin
      logic [39:0] region;
      int size;
      size = 8 << (i % 3);
      region = la(12 + (i / 24), 3, (i / 3) % 8) + 40'(size * ((i / 3) % (64 / size)));
      push(0, OP_STORE, region, {rnd(), rnd()}, 8'(rnd() | 1), 26);
      push(1, 5'(1 + i % 3), region, '0, '0, 27);
      push(0, OP_STORE, region + 40'(size - 8), {rnd(), rnd()}, 8'(rnd() | 8'h80), 28);
      push(1, 5'(1 + i % 3), region, '0, '0, 27);
      if (i == 23) drain();
    end
    drain();

    // a load that misses, then a store to its bytes: the load sees the old value
    held = la(21, 3, 4);
    push(0, OP_LOAD8, held, '0, '0, 14);
    push(1, OP_STORE, held, {rnd(), rnd()}, 8'hFF, 14);
    push(1, OP_LOAD8, held, '0, '0, 15);
    drain();

    // stores of many waves to many banks, each checked against its bit
    /*verilator unroll_disable*/ for (int i = 0; i < 64; i++) begin
      push(i % 2, OP_STORE, la(7, 2, i % 8) + 40'(8 * (i % 8)), {rnd(), rnd()}, 8'(rnd()), i % 32);
      push(i % 2, OP_LOAD8, la(7, 2, (i + 3) % 8) + 40'(8 * ((i + 1) % 8)), '0, '0, i % 32);
    end
    drain();
  endtask

  task automatic test_misses();
    // every way of every set dirty, then four clean lines per set push them all
    // out, with several misses of one set in flight; no line is dirty after
    for (int i = 0; i < 512; i++)
      push(i % 2, OP_STORE, la(24 + i / 128, (i / 8) % 16, i % 8) + 40'(8 * (i % 8)), {rnd(), rnd()}, 8'(rnd() | 1), i % 32);
    drain();
    for (int i = 0; i < 512; i++) push(i % 2, OP_LOAD8, la(28 + i / 128, (i / 8) % 16, i % 8) + 40'(8 * (i % 8)));
    drain();
    run_sweep(CTRL_WRITEBACK, "sweep after every dirty line was evicted");
    if (!last_sweep_quiet || last_sweep_lines != 0)
      fail($sformatf("%0d lines swept after every dirty line was evicted", last_sweep_lines));

    // dirty lines of set 9 pushed out by clean lines, and those pushed out in
    // turn, in every way of every bank: a clean victim is never written back
    /*verilator unroll_disable*/ for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 32; i++)
        push(i % 2, OP_STORE, la(100 + 12 * round + i / 8, 9, i % 8) + 40'(8 * (i / 8)), {rnd(), rnd()}, 8'hFF, i % 32);
      drain();
      for (int i = 0; i < 32; i++) push(i % 2, OP_LOAD8, la(104 + 12 * round + i / 8, 9, i % 8));
      drain();
      for (int i = 0; i < 32; i++) push(i % 2, OP_LOAD8, la(108 + 12 * round + i / 8, 9, i % 8) + 32);
      drain();
    end
    run_sweep(CTRL_WRITEBACK, "sweep after clean victims");
    if (!last_sweep_quiet || last_sweep_lines != 0)
      fail($sformatf("%0d lines swept after clean lines replaced clean victims", last_sweep_lines));

    // store misses to distinct lines of one bank: the store queue sets the rate
    l2_latency_min = 20;
    l2_latency_max = 20;
    clear_labels();
    for (int i = 0; i < 64; i++)
      push(0, OP_STORE, la(40 + i / 16, i % 16, 7) + 40'(8 * (i % 8)), {rnd(), rnd()}, 8'hFF, i % 32, 6);
    drain();
    $display("FIGURE store_rate_under_misses %0.3f", sustained_rate(6, 12));

    // misses with dirty victims, beats in any order
    l2_latency_min = 4;
    l2_latency_max = 60;
    cold_tag_low = 50;
    cold_tag_high = 56;
    cold_set_low = 0;
    cold_set_high = 2;
    for (int i = 0; i < 300; i++) begin
      push_random(0, 60, 30, 10, 100, 0, 2);
      push_random(1, 60, 30, 10, 100, 0, 2);
    end
    drain();

    // DR3: a dirty-victim miss under a sustained hit stream
    /*verilator unroll_disable*/ for (int t = 0; t < 4; t++) push(1, OP_STORE, la(60 + t, 5, 2) + 8, {rnd(), rnd()}, 8'hFF);
    /*verilator unroll_disable*/ for (int b = 0; b < 3; b++) push(0, OP_LOAD32, la(60, 6, b));
    drain();
    clear_labels();
    for (int i = 0; i < 200; i++) push(0, OP_LOAD32, la(60, 6, 2) + 40'(32 * (i % 2)), '0, '0, -1, 4);
    step(20);
    push(1, OP_LOAD32, la(64, 5, 2), '0, '0, -1, 5);
    drain();
    $display("DR3 same-bank stream: longest hit %0d cycles, miss returned at edge %0d, stream accepted until edge %0d",
             label_max_latency[4], label_last_return[5], label_last_accept[4]);
    if (label_last_return[5] < 0 || label_last_return[5] > label_last_accept[4])
      fail("DR3: the dirty-victim miss did not complete under the hit stream");
    clear_labels();
    for (int i = 0; i < 200; i++) push(0, OP_LOAD32, la(60, 6, i % 2) + 40'(32 * ((i / 2) % 2)), '0, '0, -1, 4);
    step(20);
    push(1, OP_LOAD32, la(65, 5, 2), '0, '0, -1, 5);
    drain();
    if (label_last_return[5] < 0 || label_last_return[5] > label_last_accept[4])
      fail("DR3: the dirty-victim miss did not complete under a hit stream to other banks");

    // DR4: a miss on port 0, then hits to the other seven banks every cycle
    /*verilator unroll_disable*/ for (int b = 1; b < 8; b++) push(1, OP_LOAD32, la(71, 7, b));
    drain();
    clear_labels();
    push(0, OP_LOAD32, la(70, 7, 0), '0, '0, -1, 5);
    for (int i = 0; i < 140; i++) push(0, OP_LOAD32, la(71, 7, 1 + i % 7) + 40'(32 * ((i / 7) % 2)), '0, '0, -1, 4);
    drain();
    if (label_last_return[5] < 0 || label_last_return[5] > label_last_accept[4])
      fail("DR4: the miss on port 0 did not return while the port stayed busy");

    // DR8: hits to one half while fills for other lines of the bank arrive
    /*verilator unroll_disable*/ for (int t = 0; t < 2; t++) push(0, OP_LOAD32, la(80 + t, 1, 6));
    drain();
    for (int i = 0; i < 240; i++) push(0, OP_LOAD32, la(80 + i % 2, 1, 6), '0, '0, -1, 4);
    /*verilator unroll_disable*/ for (int i = 0; i < 16; i++) begin
      step(12);
      push(1, OP_LOAD8, la(90 + i / 4, 2 + i % 4, 6) + 40'(8 * (i % 8)));
    end
    drain();

    test_late_starvation();
    test_victims();
    test_clean_victims();
    test_full_queue();
    report_hit_latency(100);
  endtask

  // Four quiet cycles after the command, then the walk's first line through S2,
  // the bank's read-out and the link: on an idle cache with one dirty line the
  // first write beat reaches L2 this many cycles after the accepting edge.
  localparam int FIRST_SWEEP_BEAT_CYCLES = 15;

  task automatic test_sweep();
    logic [31:0] status;
    int reads_before;
    l2_latency_min = 8;
    l2_latency_max = 24;

    // every byte of 512 lines dirty
    for (int i = 0; i < 2048; i++) begin
      int t;
      int s;
      int d;
      int b;
      t = i / 512;
      s = (i / 32) % 16;
      d = (i / 4) % 8;
      b = i % 4;
      push(0, OP_STORE, la(256 + t, s, b) + 40'(8 * d), {rnd(), rnd()}, 8'hFF, (t * 16 + s) % 32);
      push(1, OP_STORE, la(256 + t, s, 4 + b) + 40'(8 * d), {rnd(), rnd()}, 8'hFF, (t * 16 + s + 1) % 32);
    end
    drain(60000);
    if (evictions_since_sweep != 0) fail($sformatf("%0d write-backs while 512 lines were filled", evictions_since_sweep));
    if (dirty_halves() != 1024) fail($sformatf("%0d dirty half-lines instead of 1024", dirty_halves()));

    // the measured sweep, with requests waiting on both ports and a command
    // written while it runs, which is ignored
    axi_write(REG_CTRL, CTRL_WRITEBACK);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_PORTS_HELD, STATUS_BUSY | STATUS_PORTS_HELD, "sweep running");
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      push(0, OP_LOAD32, la(256 + i, i, i));
      push(1, OP_LOAD32, la(256 + i, i, 4 + i));
    end
    axi_write(REG_CTRL, CTRL_INVALIDATE);
    wait_sweep("measured sweep");
    if (last_sweep_beats != 1024 || last_sweep_lines != 512)
      fail($sformatf("the measured sweep wrote %0d beats of %0d lines, not 1024 of 512", last_sweep_beats, last_sweep_lines));
    if (sweep_first_request_edge < 0 || sweep_first_request_edge - sweep_last_write_edge > PORT_REOPEN_EDGES)
      fail($sformatf("ports reopened at edge %0d after the last beat at edge %0d", sweep_first_request_edge, sweep_last_write_edge));
    $display("FIGURE sweep_cycles %0d", last_sweep_cycles);
    if (last_sweep_cycles > 1099) fail($sformatf("the sweep of 512 dirty lines took %0d cycles", last_sweep_cycles));
    drain();

    // swept lines stay valid and clean
    reads_before = l2_reads_accepted;
    /*verilator unroll_disable*/ for (int i = 0; i < 64; i++) push(i % 2, OP_LOAD32, la(256 + i % 4, (i / 4) % 16, (i % 2) * 4 + (i / 2) % 4) + 40'(32 * (i % 2)));
    drain();
    if (l2_reads_accepted != reads_before) fail("lines were fetched again after a write-back sweep");

    // half 1 of some lines dirty, then write back and invalidate (bit 1 wins)
    /*verilator unroll_disable*/ for (int i = 0; i < 40; i++) push(i % 2, OP_STORE, la(256 + i % 4, i % 16, i % 8) + 40'(32 + 8 * (i % 4)), {rnd(), rnd()}, 8'(rnd() | 1));
    drain();
    axi_write(REG_CTRL, CTRL_WRITEBACK | CTRL_INVALIDATE);
    axi_write(REG_CTRL, CTRL_CLEAR_COUNTS);
    wait_sweep("invalidating sweep");
    check_registers("counts cleared during a sweep");

    // every line is gone, so each load fetches
    reads_before = l2_reads_accepted;
    /*verilator unroll_disable*/ for (int i = 0; i < 16; i++) push(i % 2, OP_LOAD32, la(256 + i % 4, i, i % 8));
    drain();
    if (l2_reads_accepted - reads_before != 16)
      fail($sformatf("%0d fetches for 16 lines after an invalidating sweep", l2_reads_accepted - reads_before));

    // a sweep that L2 holds up: 128 fully dirty lines, L2 takes 15% of its requests
    for (int i = 0; i < 1024; i++)
      push((i / 8) % 2, OP_STORE, la(320 + i / 512, (i / 64) % 8, (i / 8) % 8) + 40'(8 * (i % 8)), {rnd(), rnd()}, 8'hFF);
    drain(40000);
    l2_ready_percent = 15;
    run_sweep(CTRL_WRITEBACK, "sweep under back-pressure");
    l2_ready_percent = 100;

    // sweep commands while both ports stream stores and loads: what is taken
    // before the ports close must be done, and in the sweep, before the walk
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 64; i++) begin
        push(0, i % 3 == 0 ? OP_LOAD16 : OP_STORE, la(300 + round % 3, i % 16, i % 4) + 40'(8 * (i % 8)),
             {rnd(), rnd()}, 8'hFF, i % 32);
        push(1, i % 3 == 1 ? OP_LOAD8 : OP_STORE, la(300 + round % 3, i % 16, 4 + i % 4) + 40'(8 * (i % 8)),
             {rnd(), rnd()}, 8'hFF, (i + 1) % 32);
      end
      step(12 + 5 * round);
      run_sweep(round % 2 ? CTRL_INVALIDATE : CTRL_WRITEBACK, "sweep under a stream");
      drain();
    end

    // invalidating sweeps while both ports load from one bank, so that requests
    // wait in the ports when the command comes
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 48; i++) begin
        push(0, OP_LOAD8, la(310 + i % 4, round, round) + 40'(8 * (i % 8)));
        push(1, i % 8 == 5 ? OP_STORE : OP_LOAD16, la(310 + i % 4, round, round) + 40'(32 + 16 * (i % 2)),
             {rnd(), rnd()}, 8'hFF, round);
      end
      step(20 + 3 * round);
      run_sweep(CTRL_INVALIDATE, "invalidating sweep under a one-bank stream");
      drain();
    end
    run_sweep(CTRL_WRITEBACK, "sweep after the streams");

    // invalidating sweeps written just as both ports send loads to one bank,
    // so that one of them waits in its port register: the walk must not start
    // before they are done. Loads only, because an open store would hold the
    // walk back anyway.
    axi_w_delay_max = 0;
    /*verilator unroll_disable*/ for (int round = 0; round < 32; round++) begin
      int bank;
      bank = round % 8;
      for (int i = 0; i < 32; i++)
        push(i % 2, OP_STORE, la(340, i / 8, i % 8) + 40'(8 * (round % 8)), {rnd(), rnd()}, 8'hFF, i % 32);
      drain();
      idle_cycles[0] = 0;
      idle_cycles[1] = 0;
      push(0, OP_LOAD8, la(340, 0, bank), '0, '0, -1, 0, round / 4);
      push(1, OP_LOAD8, la(340, 0, bank) + 8, '0, '0, -1, 0, round / 4);
      if (round % 4 >= 2) push(1, OP_LOAD16, la(340, 1, bank) + 16);
      run_sweep(CTRL_INVALIDATE, "invalidating sweep as requests are taken");
      drain();
    end

    // the same while port 0 streams hits and a miss of the port returns, so
    // the port holds requests back to make room for the late beat
    l2_latency_min = 20;
    l2_latency_max = 20;
    /*verilator unroll_disable*/ for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < 32; i++)
        push(i % 2, OP_STORE, la(340, i / 8, i % 8) + 40'(8 * (round % 8)), {rnd(), rnd()}, 8'hFF, i % 32);
      drain();
      push(0, OP_LOAD32, la(350 + round, 5, 7));
      for (int i = 0; i < 40; i++) push(0, OP_LOAD8, la(340, i % 4, round % 7) + 40'(8 * (i % 8)));
      step(8 + 2 * round);
      run_sweep(CTRL_INVALIDATE, "invalidating sweep as a late beat holds port 0");
      drain();
    end
    l2_latency_min = 8;
    l2_latency_max = 24;
    axi_w_delay_max = 2;
    run_sweep(CTRL_WRITEBACK, "sweep after requests that waited for the ports");

    // a sweep with nothing dirty, then the first beat of a sweep on an idle cache
    run_sweep(CTRL_WRITEBACK, "empty sweep");
    if (last_sweep_lines != 0) fail("an empty sweep wrote lines");
    drain();
    push(1, OP_STORE, la(256, 0, 5), {rnd(), rnd()}, 8'hFF);
    drain();
    run_sweep(CTRL_WRITEBACK, "sweep of one dirty line");
    if (sweep_first_write_edge - sweep_accept_edge != FIRST_SWEEP_BEAT_CYCLES)
      fail($sformatf("the first beat of a sweep on an idle cache came %0d cycles after the command, not %0d",
                     sweep_first_write_edge - sweep_accept_edge, FIRST_SWEEP_BEAT_CYCLES));

    test_invalidate_race();
    test_clean_writeback();

    // counts cleared, then counted again
    axi_write(REG_CTRL, CTRL_CLEAR_COUNTS);
    step(8);
    check_registers("counts cleared");
    /*verilator unroll_disable*/ for (int i = 0; i < 16; i++) push(i % 2, OP_LOAD8, la(256 + i % 4, i, i % 8));
    drain();
    check_registers("counts after clearing");
  endtask

  task automatic test_resets();
    int count;
    int pushed_at;
    axi_op_t op;

    // DR7: rst_n alone with reads outstanding at L2, then misses that reuse the ids.
    // The second half of each answer is held back, so most entries hold one half
    // when the reset comes.
    l2_latency_min = 4;
    l2_latency_max = 12;
    l2_half1_delay = 300;
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      push(b % 2, OP_LOAD32, la(100, 1, b));
      push(b % 2, OP_LOAD32, la(101, 1, b));
    end
    for (int i = 0; i < 400 && half_answered_reads() < 12; i++) step();
    if (half_answered_reads() < 12) fail("DR7: fewer than 12 reads half answered before the reset");

    // DR6: requests and an AXI read held through the reset, taken once it ends.
    // They are offered once the readies are low, since the first two edges may still take them.
    want_rst_n = 1'b0;
    step(READY_LOW_EDGE);
    push(0, OP_LOAD8, la(102, 1, 0));
    push(1, OP_STORE, la(102, 1, 1), {rnd(), rnd()}, 8'hFF, 2);
    op = '{write: 1'b0, addr: REG_ID, data: 32'h0, strb: 4'h0, id: 16'(axi_next_id)};
    axi_next_id++;
    axi_queue.push_back(op);
    step(6);
    want_rst_n = 1'b1;
    step(6);
    /*verilator unroll_disable*/ for (int p = 0; p < 2; p++)
      if (current_valid[p] || last_accept_edge[p] > core_release_edge + RESET_OPEN_EDGE - 1)
        fail($sformatf("port %0d took its first request %0d edges after rst_n rose", p,
                       last_accept_edge[p] - core_release_edge));
    // the new fills bring half 1 first, so a half left over from before the reset
    // would be taken as the first
    l2_latency_min = 4;
    l2_latency_max = 20;
    l2_half1_delay = 0;
    l2_half0_delay = 30;
    for (int i = 0; i < 48; i++) push(i % 2, OP_LOAD32, la(103 + (i / 16) % 2 - 3 * (i / 32), 1, i % 8) + 40'(32 * ((i / 8) % 2)));
    drain();
    l2_half0_delay = 0;
    if (!axi_done.exists(int'(op.id))) fail("AXI read held through rst_n never completed");
    axi_done.delete(int'(op.id));

    // DR6: rst_n alone in the middle of mixed traffic
    for (int i = 0; i < 200; i++) begin
      push_random(0, 60, 25, 10, 20, 0, 1);
      push_random(1, 60, 25, 10, 20, 0, 1);
    end
    step(rnd_range(60, 120));
    want_rst_n = 1'b0;
    step(3);
    want_rst_n = 1'b1;
    step(RESET_OPEN_EDGE);
    /*verilator unroll_disable*/ for (int p = 0; p < 2; p++)
      if (current_valid[p] && port_queue[p].size() > 0 && last_accept_edge[p] < core_release_edge)
        fail($sformatf("port %0d took nothing within %0d edges after rst_n rose", p, RESET_OPEN_EDGE));
    drain();

    // DR6: rst_axi_n alone while the ports are busy and an AXI read waits
    push(0, 5'h09, la(105, 1, 3) + 2, '0, '0, 21);
    drain();
    check_registers("before rst_axi_n");
    // the lines are fetched first, so only the reset could stall the hits below
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      push(0, OP_LOAD8, la(103, 1, i));
      push(1, OP_LOAD8, la(104, 1, 4 + i));
    end
    drain();
    for (int i = 0; i < 200; i++) begin
      push(0, OP_LOAD8, la(103, 1, i % 4) + 40'(8 * (i % 8)));
      push(1, OP_LOAD8, la(104, 1, 4 + i % 4) + 40'(8 * (i % 8)));
    end
    op = '{write: 1'b0, addr: REG_BANK_HITS, data: 32'h0, strb: 4'h0, id: 16'(axi_next_id)};
    axi_next_id++;
    axi_queue.push_back(op);
    step(20);
    count = handshakes;
    want_rst_axi_n = 1'b0;
    step(8);
    if (handshakes - count < 4) fail("request ports stalled while rst_axi_n was asserted");
    want_rst_axi_n = 1'b1;
    step(2);
    pushed_at = edge_n;
    op = '{write: 1'b0, addr: REG_ID, data: 32'h0, strb: 4'h0, id: 16'(axi_next_id)};
    axi_next_id++;
    axi_queue.push_back(op);
    for (int i = 0; i < 100 && !axi_done.exists(int'(op.id)); i++) step();
    if (!axi_done.exists(int'(op.id))) fail("AXI read after rst_axi_n never completed");
    else if (ar_accept_edge > axi_release_edge + 2 * (RESET_OPEN_EDGE - 1))
      fail($sformatf("AXI read after rst_axi_n taken %0d edges after the release", ar_accept_edge - axi_release_edge));
    axi_done.delete(int'(op.id));
    axi_queue.delete();
    axi_done.delete();
    drain();
    check_registers("after rst_axi_n");

    // rst_axi_n during a sweep: the sweep finishes
    for (int i = 0; i < 128; i++) push(i % 2, OP_STORE, la(110 + i % 4, i % 16, i % 8) + 40'(8 * (i % 8)), {rnd(), rnd()}, 8'hFF);
    drain();
    axi_write(REG_CTRL, CTRL_WRITEBACK);
    for (int i = 0; i < 2000 && !sweep_walking; i++) step();
    want_rst_axi_n = 1'b0;
    step(6);
    want_rst_axi_n = 1'b1;
    step(4);
    wait_sweep("sweep across rst_axi_n");
    drain();

    // a CTRL write taken just before rst_axi_n still starts its sweep
    for (int i = 0; i < 64; i++) push(i % 2, OP_STORE, la(115 + i % 4, i % 16, i % 8) + 40'(8 * (i % 8)), {rnd(), rnd()}, 8'hFF);
    drain();
    op = '{write: 1'b1, addr: REG_CTRL, data: CTRL_WRITEBACK, strb: 4'hF, id: 16'(axi_next_id)};
    axi_next_id++;
    axi_queue.push_back(op);
    for (int i = 0; i < 100 && !sweep_active; i++) step();
    if (!sweep_active) fail("CTRL write before rst_axi_n was not taken");
    want_rst_axi_n = 1'b0;
    step(6);
    want_rst_axi_n = 1'b1;
    step(4);
    wait_sweep("sweep started just before rst_axi_n");
    axi_done.delete();
    drain();

    // an AXI read taken just before rst_n is still answered
    op = '{write: 1'b0, addr: REG_SWEEP_LINES, data: 32'h0, strb: 4'h0, id: 16'(axi_next_id)};
    axi_next_id++;
    axi_queue.push_back(op);
    for (int i = 0; i < 100 && !ar_done; i++) step();
    want_rst_n = 1'b0;
    step(6);
    want_rst_n = 1'b1;
    for (int i = 0; i < 100 && !axi_done.exists(int'(op.id)); i++) step();
    if (!axi_done.exists(int'(op.id))) fail("AXI read taken before rst_n was never answered");
    axi_done.delete();
    expect_register(REG_SWEEP_LINES, 32'h0, '1, "SWEEP_LINES after rst_n");
    check_registers("after rst_n");

    // rst_n during a sweep: the sweep is abandoned and the ports reopen
    for (int i = 0; i < 256; i++) push(i % 2, OP_STORE, la(120 + i % 4, i % 16, i % 8) + 40'(8 * (i % 8)), {rnd(), rnd()}, 8'hFF);
    drain();
    axi_write(REG_CTRL, CTRL_WRITEBACK);
    for (int i = 0; i < 2000 && !sweep_walking; i++) step();
    step(20);
    want_rst_n = 1'b0;
    step(4);
    want_rst_n = 1'b1;
    step(6);
    check_registers("after rst_n during a sweep");
    /*verilator unroll_disable*/ for (int i = 0; i < 32; i++) push(i % 2, OP_LOAD32, la(120 + i % 4, i % 16, i % 8));
    drain();

    test_axi_core_resets();
    test_reset_phases();
  endtask

  task automatic test_errors();
    logic [39:0] far;
    logic [31:0] value;
    logic [1:0] resp;
    logic [11:0] unmapped[10];
    push_case_file("tests/cases/opcodes.hex");
    drain();
    check_registers("after every opcode");

    // STATUS.ERROR is cleared by a one in bit 8 only, whatever the strobes say
    axi_write(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, STATUS_ERROR, STATUS_ERROR, "STATUS written with zero");
    axi_write(REG_STATUS, STATUS_ERROR, 4'b0000);
    step(8);
    expect_register(REG_STATUS, 32'h0, STATUS_ERROR, "STATUS.ERROR cleared");

    // the register is chosen by addr[11:2], and wstrb is ignored
    axi_read(REG_ID | 12'h3, value);
    push(0, OP_LOAD8, la(31, 1, 1) + 1, '0, '0, 23);
    drain();
    axi_access(1'b1, REG_STATUS | 12'h2, STATUS_ERROR, 4'b0001, value, resp);
    step(8);
    expect_register(REG_STATUS | 12'h1, 32'h0, '1, "STATUS.ERROR cleared through offset 0x006");

    // two bad requests at one edge: port 0's is captured
    push(0, OP_LOAD16, la(31, 2, 2) + 8, '0, '0, 24);
    push(1, OP_SWAP64, la(31, 3, 3) + 4, '0, '0, 25);
    drain();
    check_registers("after two bad requests together");
    axi_write(REG_STATUS, STATUS_ERROR);
    step(8);

    // a misaligned atomic to a line never used: no fetch, no return, captured
    far = la(27'h5A5_A5A5, 9, 3);
    push(1, OP_ADD64, far + 4, 64'h1, '0, 19);
    push(0, 5'h0B, far + 8, '0, '0, 17);
    push(0, OP_LOAD16, far + 24, '0, '0, 18);
    drain();
    check_registers("after a misaligned atomic");

    // unknown opcodes from both ports
    /*verilator unroll_disable*/ for (int op = 8; op < 16; op++) push(op % 2, 5'(op), la(30, op, op % 8) + 40'(op), {rnd(), rnd()}, 8'hFF, op);
    drain();
    check_registers("after unknown opcodes");

    // every register, and writes to the read-only ones
    expect_register(REG_SWEEP_LINES, 32'h0, '1, "SWEEP_LINES before any sweep");
    check_wave_registers("idle");
    // the write address, the write data or both may come first; the offsets
    // below sit one address bit away from mapped ones
    unmapped = '{12'h014, 12'h018, 12'h0F8, 12'h180, 12'h1FC, 12'h240, 12'h3FC, 12'h800, 12'hFFC, 12'h0F0};
    axi_w_delay_max = 3;
    /*verilator unroll_disable*/ for (int i = 0; i < 40; i++) begin
      axi_access(1'b0, unmapped[i % 10], '0, '0, value, resp);
      axi_access(1'b1, unmapped[i % 10], {rnd()}, 4'hF, value, resp);
      axi_access(1'b1, 12'(REG_WAVE_PENDING + 4 * i), {rnd()}, 4'hF, value, resp);
      axi_access(1'b1, 12'(REG_STATUS ^ (12'h4 << (i % 9))), 32'h0, 4'hF, value, resp);
    end
    axi_w_delay_max = 2;

    // overlapped writes: each address or data several edges ahead of its
    // partner, later writes' addresses offered before earlier data, and
    // responses held back
    step(8);
    /*verilator unroll_disable*/ for (int round = 0; round < 24; round++) begin
      int start;
      overlap_ops.delete();
      overlap_aw_edge.delete();
      overlap_w_edge.delete();
      /*verilator unroll_disable*/ for (int i = 0; i < 6; i++) begin
        axi_op_t op;
        op.write = 1'b1;
        op.addr = i % 2 == round % 2 ? unmapped[(round + i) % 10] :
                  (i % 4 == 1 ? REG_SWEEP_LINES : 12'(REG_WAVE_PENDING + 4 * (round + i)));
        op.data = rnd();
        op.strb = 4'hF;
        op.id = '0;
        overlap_ops.push_back(op);
      end
      overlap_lead = round % 12 - 5;
      overlap_b_hold = round >= 12 ? 12 : 0;
      overlap_aw = 0;
      overlap_w = 0;
      overlap_b = 0;
      axi_overlap = 1'b1;
      start = edge_n;
      while (overlap_b < 6) begin
        step();
        if (int'(edge_n) - start > 400) begin
          fail($sformatf("overlapped writes with lead %0d: %0d addresses, %0d data and %0d responses taken",
                         overlap_lead, overlap_aw, overlap_w, overlap_b));
          break;
        end
      end
      axi_overlap = 1'b0;
      step(4);
    end
    expect_register(REG_SWEEP_LINES, 32'h0, '1, "SWEEP_LINES after overlapped writes");

    axi_write(REG_ID, 32'h0);
    axi_write(REG_SWEEP_LINES, 32'hFFFF);
    axi_write(REG_ERROR_ADDR_LO, 32'h1234);
    axi_write(REG_WAVE_PENDING + 12'h0C, 32'h7);
    axi_write(REG_BANK_HITS + 12'h10, 32'h55);
    axi_read(REG_ID, value);
    expect_register(REG_SWEEP_LINES, 32'h0, '1, "SWEEP_LINES after a write");
    check_wave_registers("after writes to WAVE_PENDING");
    check_registers("after writes to read-only registers");

    // exact counts in one bank
    axi_write(REG_CTRL, CTRL_CLEAR_COUNTS);
    step(8);
    /*verilator unroll_disable*/ for (int i = 0; i < 5; i++) begin
      push(i % 2, OP_LOAD8, la(200 + i, 4 + i, 3));
      drain();
    end
    /*verilator unroll_disable*/ for (int i = 0; i < 7; i++) push(i % 2, OP_LOAD8, la(200 + i % 5, 4 + i % 5, 3) + 40'(8 * i));
    push(0, OP_STORE, la(200, 4, 3) + 16, {rnd(), rnd()}, 8'hFF);
    push(1, OP_SWAP32, la(201, 5, 3) + 16, {rnd(), rnd()});
    drain();
    expect_register(REG_BANK_HITS + 12'(8 * 3), 32'd9, '1, "BANK_HITS[3]");
    expect_register(REG_BANK_MISSES + 12'(8 * 3), 32'd5, '1, "BANK_MISSES[3]");
    check_registers("exact counts");

    // WAVE_PENDING counts exactly while L2 holds the line
    far = la(210, 5, 6);
    l2_hold_line[far[39:6]] = 1'b1;
    /*verilator unroll_disable*/ for (int i = 0; i < 3; i++) push(i % 2, OP_STORE, far + 40'(8 * i), {rnd(), rnd()}, 8'hFF, 9);
    push(0, OP_AND32, far + 32, {rnd(), rnd()}, '0, 9);
    wait_ports();
    step(30);
    check_wave_registers("four stores waiting for their line");
    l2_hold_line.delete();
    drain();
  endtask

  task automatic test_backpressure();
    l2_ready_percent = 30;
    l2_latency_min = 2;
    l2_latency_max = 90;
    axi_ready_percent = 40;
    axi_w_delay_max = 3;
    hot_set_low = 4;
    hot_set_high = 11;
    cold_tag_low = 30;
    cold_tag_high = 37;
    cold_set_low = 0;
    cold_set_high = 3;
    for (int i = 0; i < 400; i++) begin
      push_random(0, 55, 30, 10, 40, 0, 3);
      push_random(1, 55, 30, 10, 40, 0, 3);
    end
    fork
      begin
        logic [31:0] value;
        /*verilator unroll_disable*/ for (int i = 0; i < 24; i++) begin
          axi_read(i % 2 ? REG_ID : REG_STATUS, value);
          if (i % 2 == 0 && value[1:0] != 0) fail($sformatf("STATUS %h with no sweep", value));
        end
      end
    join_none
    wait_ports(40000);

    // L2 takes nothing for a while
    l2_ready_percent = 0;
    /*verilator unroll_disable*/ for (int i = 0; i < 60; i++) begin
      push_random(0, 50, 40, 10, 80, 0, 1);
      push_random(1, 50, 40, 10, 80, 0, 1);
    end
    step(300);
    l2_ready_percent = 30;
    drain(40000);
  endtask

  task automatic test_workload();
    int start_edge;
    // the hot lines are fetched first; the cold sets take the misses
    for (int i = 0; i < 8 * hot_tags * (hot_set_high + 1); i++) push(i % 8 / 4, OP_LOAD32, la(i / 8 % hot_tags, i / 8 / hot_tags, i % 8));
    drain();
    clear_labels();
    start_edge = edge_n;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    for (int i = 0; i < 2500; i++) begin
      push_random(0, 85, 7, 3, 5, 0, 0, 1);
      push_random(1, 85, 7, 3, 5, 0, 0, 1);
    end
    wait_ports(40000);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    drain();
    $display("FIGURE workload_requests_per_cycle %0.3f",
             real'(label_count[1]) / real'(label_last_accept[1] - label_first_accept[1] + 1));
    report_hit_latency(50);
  endtask

  task automatic test_random();
    l2_latency_min = 1;
    l2_latency_max = 50;
    l2_ready_percent = 70;
    axi_ready_percent = 60;
    hot_tags = 3;
    hot_set_low = 0;
    hot_set_high = 1;
    cold_tag_low = 3;
    cold_tag_high = 8;
    cold_set_low = 0;
    cold_set_high = 1;
    /*verilator unroll_disable*/ for (int phase = 0; phase < 4; phase++) begin
      for (int i = 0; i < 250; i++) begin
        push_random(0, 50, 30, 15, 30, 3, 2);
        push_random(1, 50, 30, 15, 30, 3, 2);
      end
      step(rnd_range(100, 300));
      if (phase == 1) run_sweep(chance(50) ? CTRL_WRITEBACK : CTRL_INVALIDATE, "sweep under traffic");
      if (phase == 2) begin
        want_rst_n = 1'b0;
        step(rnd_range(1, 4));
        want_rst_n = 1'b1;
      end
      wait_ports(40000);
    end
    drain(40000);
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases, each called from one of the runs above

  // A miss whose victim is clean has nothing to read out, so on an idle link its
  // line read reaches L2 exactly CLEAN_MISS_READ_CYCLES after the acceptance. A
  // clean line taken for dirty shows as a later read. Every way of every set is
  // evicted clean once, one miss every four cycles.
  localparam int CLEAN_MISS_READ_CYCLES = 7;

  task automatic test_clean_victims();
    int late;
    run_sweep(CTRL_INVALIDATE, "sets emptied for the clean victims");
    for (int i = 0; i < 512; i++) push(i % 2, OP_LOAD8, la(440 + i / 128, (i / 8) % 16, i % 8));
    drain();
    read_cycles.delete();
    for (int k = 0; k < 512; k++) push(0, OP_LOAD8, la(444 + k / 128, (k / 8) % 16, k % 8), '0, '0, -1, 0, 3);
    drain();
    late = 0;
    for (int k = 0; k < 512; k++) begin
      logic [39:0] line;
      line = la(444 + k / 128, (k / 8) % 16, k % 8);
      if (!read_cycles.exists(line[39:6]) || read_cycles[line[39:6]] != CLEAN_MISS_READ_CYCLES) begin
        late++;
        if (late <= 3) fail($sformatf("the clean-victim miss of line %h reached L2 after %0d cycles, not %0d", line,
                                      read_cycles.exists(line[39:6]) ? read_cycles[line[39:6]] : -1, CLEAN_MISS_READ_CYCLES));
      end
    end
  endtask

  // A bank takes no request while STORE_QUEUE_DEPTH requests fill its store queue, so the next one waits at
  // the head of its port and holds that port's later requests until a fill lets one leave. Four misses of one
  // set hold every way and every miss entry, and a second request to a held line fills the last entry. In the
  // second round store misses hold the queue ahead of a load hit. A bank that took the next one in would return
  // the hits behind it while L2 still holds the fills back.
  localparam int STORE_QUEUE_DEPTH = 5;

  task automatic test_full_queue();
    int bank;
    bank = 5;
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) push(1, OP_LOAD32, la(460, 3, b));
    drain();

    /*verilator unroll_disable*/ for (int round = 0; round < 2; round++) begin
      logic [39:0] held[4];
      logic [39:0] next;
      int lines_read;
      clear_labels();
      /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
        held[k] = la(461 + 4 * round + k, 11 + round, bank);
        l2_hold_line[held[k][39:6]] = 1'b1;
      end
      next = round == 0 ? la(469, 11, bank) : la(460, 3, bank) + 8;
      l2_hold_line[next[39:6]] = 1'b1;
      /*verilator unroll_disable*/ for (int k = 0; k < STORE_QUEUE_DEPTH; k++) begin
        if (round == 0) push(0, OP_LOAD8, held[k % 4] + 40'(8 * (k / 4)));
        else push(0, OP_STORE, held[k % 4] + 40'(8 * k), {rnd(), rnd()}, 8'hFF);
      end
      push(0, OP_LOAD8, next, '0, '0, -1, 1);
      /*verilator unroll_disable*/ for (int b = 0; b < 8; b++)
        if (b != bank) push(0, OP_LOAD8, la(460, 3, b) + 16, '0, '0, -1, 2);

      lines_read = 0;
      for (int i = 0; i < 400 && lines_read < 4; i++) begin
        step();
        lines_read = 0;
        /*verilator unroll_disable*/ for (int k = 0; k < 4; k++)
          if (reads_in_flight.exists(held[k][39:6]) && reads_in_flight[held[k][39:6]] > 0) lines_read++;
      end
      if (lines_read < 4) fail($sformatf("full queue: only %0d of the four held lines were read", lines_read));

      // port 1 keeps going on banks that port 0's skid does not name
      /*verilator unroll_disable*/ for (int b = 1; b < 8; b++)
        if (b != bank) push(1, OP_LOAD8, la(460, 3, b) + 24, '0, '0, -1, 3);
      step(60);
      if (label_count[1] != 1 || label_first_return[1] >= 0)
        fail($sformatf("full queue, round %0d: the request behind the full queue was taken %0d times and returned at edge %0d",
                       round, label_count[1], label_first_return[1]));
      if (label_count[2] > 1 || label_first_return[2] >= 0)
        fail($sformatf("full queue, round %0d: port 0 took %0d requests behind it and returned one at edge %0d",
                       round, label_count[2], label_first_return[2]));
      if (reads_in_flight.exists(next[39:6]) && reads_in_flight[next[39:6]] > 0)
        fail($sformatf("full queue, round %0d: its line was read while the held misses filled the queue", round));
      if (label_return_bytes[3] != 48)
        fail($sformatf("full queue, round %0d: port 1 returned %0d of 48 bytes beside the held port", round,
                       label_return_bytes[3]));
      l2_hold_line.delete();
      drain();
    end
  endtask

  // A miss must not take the way of a line whose store or atomic has not yet
  // written its row, or whose request waits to replay after its fill, even when
  // the pseudo-LRU points at that way. Every set starts empty, so its lines take
  // ways 0 to 3 in order, and the hits below then turn the pseudo-LRU to way 0
  // (a queued store or atomic) or way 3 (a replay).
  task automatic test_victims();
    logic [39:0] busy;
    logic [39:0] target;
    run_sweep(CTRL_INVALIDATE, "sets emptied for the victim cases");

    // stores that queue ahead go to set 15
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      push(0, OP_LOAD32, la(399, 15, b));
      push(1, OP_LOAD32, la(399, 15, b) + 32);
    end
    drain();

    /*verilator unroll_disable*/ for (int round = 0; round < 6; round++) begin
      bit replay;
      replay = round % 3 == 1;
      /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
        /*verilator unroll_disable*/ for (int way = 0; way < (replay ? 3 : 4); way++) push(0, OP_LOAD8, la(400 + way, round, b));
      end
      drain();

      /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
        int half;
        half = (round + b) % 2;
        busy = la(399, 15, b) + 40'(32 * half);
        if (!replay) begin
          // a store or atomic on way 0 behind up to three stores, then hits on
          // ways 1 and 2 of its half and a miss in the set
          target = la(400, round, b) + 40'(32 * half + 8 * (b % 4));
          /*verilator unroll_disable*/ for (int k = 0; k < b % 4; k++) push(0, OP_STORE, busy + 40'(8 * k), {rnd(), rnd()}, 8'hFF);
          if (round % 3 == 0) push(0, OP_STORE, target, {rnd(), rnd()}, 8'(rnd() | 1));
          else push(0, OP_ADD32, target + 40'(4 * (b % 2)), {rnd(), rnd()});
          push(0, OP_LOAD8, la(401, round, b) + 40'(32 * half), '0, '0, -1, 0, b / 4);
          push(0, OP_LOAD8, la(402, round, b) + 40'(32 * half));
          push(0, b % 2 ? OP_STORE : OP_LOAD8, la(404, round, b) + 40'(32 * half + 8), {rnd(), rnd()}, 8'hFF);
          push(0, OP_LOAD8, target);
          continue;
        end

        // a store or load that missed into way 3 waits to replay while port 1
        // keeps its half busy, and hits on ways 2 and 0 come as its fill lands
        target = la(403, round, b) + 40'(32 * half + 8 * (b % 4));
        l2_hold_line[target[39:6]] = 1'b1;
        if (b % 2) push(0, OP_STORE, target, {rnd(), rnd()}, 8'(rnd() | 1));
        else push(0, OP_LOAD8, target);
        for (int i = 0; i < 200 && !(reads_in_flight.exists(target[39:6]) && reads_in_flight[target[39:6]] > 0); i++) step();
        step(30);
        l2_hold_line.delete();
        step(b % 4);
        /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) push(1, OP_LOAD32, busy);
        push(0, OP_LOAD8, la(402, round, b) + 40'(32 * half));
        push(0, OP_LOAD8, la(400, round, b) + 40'(32 * half));
        push(0, b % 4 < 2 ? OP_STORE : OP_LOAD8, la(404, round, b) + 40'(32 * half + 16), {rnd(), rnd()}, 8'hFF);
        push(0, OP_LOAD8, target);
        drain();
      end
      drain();
    end

    // every store and atomic landed once, in its own line
    run_sweep(CTRL_WRITEBACK, "write-back of the victim cases");
    /*verilator unroll_disable*/ for (int round = 0; round < 6; round++) begin
      /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
        push(b % 2, OP_LOAD32, la(400, round, b) + 40'(32 * ((round + b) % 2)));
        push(b % 2, OP_LOAD32, la(403, round, b) + 40'(32 * ((round + b) % 2)));
      end
    end
    drain();
  endtask

  // An invalidating sweep written as a load that misses is taken, at several
  // offsets: the walk must wait for the load, and no line may stay valid. Another
  // cache then changes the line in L2, and a new load must fetch the new bytes. A
  // load taken after the ports closed runs after the sweep and may keep its line.
  task automatic test_invalidate_race();
    int offsets[int];
    int reads_before;
    axi_w_delay_max = 0;
    run_sweep(CTRL_INVALIDATE, "clean cache before the invalidate cases");
    /*verilator unroll_disable*/ for (int round = 0; round < 24; round++) begin
      logic [39:0] line;
      logic [39:0] other;
      axi_op_t op;
      int lead;
      int load_edge;
      bit while_open;
      line = la(360 + round, round % 16, round % 8);
      other = la(390, round % 16, (round + 3) % 8);
      push(1, OP_LOAD8, other);
      drain();

      // the command is offered lead edges after the load, or before it, at
      // either phase of clk_axi
      lead = round % 12 - 3;
      while (axi_edge != 1'(round / 12)) step();
      op = '{write: 1'b1, addr: REG_CTRL, data: CTRL_WRITEBACK | CTRL_INVALIDATE, strb: 4'hF, id: 16'(axi_next_id)};
      axi_next_id++;
      clear_labels();
      if (lead < 0) begin
        axi_queue.push_back(op);
        step(-lead);
        push(round % 2, OP_LOAD8, line, '0, '0, -1, 7);
      end else begin
        push(round % 2, OP_LOAD8, line, '0, '0, -1, 7);
        step(lead);
        axi_queue.push_back(op);
      end
      wait_sweep("invalidating sweep beside a miss");
      drain();
      axi_done.delete();
      load_edge = label_first_accept[7];
      while_open = load_edge >= 0 && load_edge <= sweep_accept_edge + 1;
      if (while_open) offsets[sweep_accept_edge - load_edge] = 1;

      // nothing taken before the ports closed stayed valid: both lines miss, and
      // the changed one returns its new bytes
      if (while_open) l2_write_by_other(line[39:5], {8{rnd()}}, '1);
      reads_before = l2_reads_accepted;
      if (while_open) push(round % 2, OP_LOAD8, line);
      push(1 - round % 2, OP_LOAD8, other);
      drain();
      if (l2_reads_accepted - reads_before != 1 + int'(while_open))
        fail($sformatf("%0d fetches of %0d lines after an invalidating sweep beside a miss", l2_reads_accepted - reads_before,
                       1 + int'(while_open)));
    end
    axi_w_delay_max = 2;
    /*verilator unroll_disable*/ for (int offset = -1; offset <= 3; offset++)
      if (!offsets.exists(offset)) fail($sformatf("no command was taken %0d edges after the load", offset));
    $write("invalidate beside a miss: commands taken at edges");
    foreach (offsets[offset]) $write(" %0d", offset);
    $display(" after the load");
  endtask

  // A write-back without invalidate leaves its lines valid and clean. Another
  // cache then writes bytes 0 to 7 in L2 and this one stores byte 8, or a byte of
  // the other half: the next write-back may carry that byte alone.
  task automatic test_clean_writeback();
    logic [39:0] line[8];
    logic [63:0] first[8];
    logic [63:0] other[8];
    int reads_before;
    run_sweep(CTRL_INVALIDATE, "clean cache before the write-back cases");
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      line[b] = la(380, 2 + b, b);
      first[b] = {rnd(), rnd()};
      push(b % 2, OP_STORE, line[b], first[b], 8'hFF);
    end
    drain();
    run_sweep(CTRL_WRITEBACK, "first write-back, bytes 0 to 7");
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      logic [255:0] half;
      half = l2_half(line[b][39:5]);
      if (half[63:0] !== first[b]) fail($sformatf("L2 misses the first write-back of line %h", line[b]));
    end

    // the lines stay valid
    reads_before = l2_reads_accepted;
    clear_labels();
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) push(b % 2, OP_LOAD8, line[b] + 16, '0, '0, -1, 6, 4);
    drain();
    if (l2_reads_accepted != reads_before || label_max_latency[6] != 7)
      fail($sformatf("lines written back without invalidate: %0d fetched again, loads took up to %0d cycles",
                     l2_reads_accepted - reads_before, label_max_latency[6]));

    // another cache writes bytes 0 to 7, this one stores byte 8 (byte 40 in odd banks)
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      other[b] = {rnd(), rnd()};
      l2_write_by_other(line[b][39:5], 256'(other[b]), 32'h0000_00FF);
      push(b % 2, OP_STORE, line[b] + 40'(b % 2 ? 40 : 8), {rnd(), rnd()}, 8'h01);
    end
    drain();
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      watched_writes[{line[b][39:6], 1'b0}] = 0;
      watched_writes[{line[b][39:6], 1'b1}] = 0;
      watched_mask[{line[b][39:6], 1'b0}] = '0;
      watched_mask[{line[b][39:6], 1'b1}] = '0;
    end
    run_sweep(CTRL_WRITEBACK, "second write-back, one byte");

    // one beat of the stored half with that byte alone, and L2 keeps the other cache's bytes
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      logic [34:0] stored;
      logic [34:0] untouched;
      logic [255:0] half;
      stored = {line[b][39:6], 1'(b % 2)};
      untouched = {line[b][39:6], 1'(1 - b % 2)};
      if (watched_writes[stored] != 1 || watched_mask[stored] != 32'h0000_0100 || watched_writes[untouched] != 0)
        fail($sformatf("second write-back of line %h: %0d beats of half %0d with mask %h, %0d of the other half",
                       line[b], watched_writes[stored], b % 2, watched_mask[stored], watched_writes[untouched]));
      half = l2_half(line[b][39:5]);
      if (half[63:0] !== other[b]) fail($sformatf("bytes 0 to 7 of line %h were written back again", line[b]));
    end
    watched_writes.delete();
    watched_mask.delete();
    run_sweep(CTRL_INVALIDATE, "lines dropped after the write-back cases");
  endtask

  // From the last fill beat: 3 edges to the valid line, up to 7 while the replay
  // waits for the bank's one-cycle ready drop, 4 to the late skid and late_valid,
  // up to 5 for the withheld acceptance and the port's skid to drain, 6 from the
  // grant to the return, and 6 more for one missed grant.
  localparam int LATE_BEAT_BOUND = 31;

  // A late beat for port 0 waits in bank 0 while port 0 streams hits to the other
  // banks and port 1 streams hits to bank 0 in every cycle, for thousands of
  // cycles. The beat must come out within LATE_BEAT_BOUND cycles of its line's
  // last fill beat, and every hit of port 0 must still take exactly seven.
  task automatic test_late_starvation();
    logic [39:0] missing[6];
    int returns_seen;
    int last_return;
    int longest;
    int start;
    l2_latency_min = 20;
    l2_latency_max = 20;
    /*verilator unroll_disable*/ for (int b = 1; b < 8; b++) begin
      push(0, OP_LOAD32, la(420, 0, b));
      push(0, OP_LOAD32, la(420, 0, b) + 32);
    end
    push(1, OP_LOAD32, la(420, 0, 0));
    push(1, OP_LOAD32, la(421, 0, 0));
    drain();

    // the misses share half 0 with port 1's stream, so their replays meet it too
    clear_labels();
    for (int i = 0; i < 3000; i++) begin
      int after_miss;
      after_miss = i % 500 - 100;
      if (after_miss == 0) begin
        missing[i / 500] = la(422 + i / 500, 1 + i / 500, 0);
        push(0, OP_LOAD32, missing[i / 500], '0, '0, -1, 5);
      end
      push(0, OP_LOAD32, la(420, 0, 1 + i % 7) + 40'(32 * ((i / 7) % 2)), '0, '0, -1,
           after_miss >= 0 && after_miss < 6 ? 0 : 4);
      push(1, OP_LOAD32, la(420 + i % 2, 0, 0), '0, '0, -1, 3);
    end

    returns_seen = 0;
    last_return = -1;
    longest = 0;
    start = edge_n;
    while (returns_seen < 6 && int'(edge_n) - start < 8000) begin
      step();
      if (label_last_return[5] != last_return) begin
        int wait_cycles;
        last_return = label_last_return[5];
        wait_cycles = last_return - fill_edge[missing[returns_seen][39:6]];
        if (wait_cycles > longest) longest = wait_cycles;
        if (wait_cycles > LATE_BEAT_BOUND)
          fail($sformatf("the late beat of line %h came %0d cycles after its fill, bound %0d", missing[returns_seen],
                         wait_cycles, LATE_BEAT_BOUND));
        returns_seen++;
      end
    end
    drain();
    if (returns_seen != 6) fail($sformatf("%0d of 6 late beats came back under the two streams", returns_seen));
    if (label_max_latency[4] != 7) fail($sformatf("a hit of port 0 beside the late beats took %0d cycles", label_max_latency[4]));
    $display("late beats under two streams: longest %0d cycles from the last fill beat, bound %0d; port 0 hits %0d cycles",
             longest, LATE_BEAT_BOUND, label_max_latency[4]);
  endtask

  // The AXI master sends writes of STATUS and reads of ID back to back while rst_n falls before clk edges that
  // are clk_axi edges and before ones that are not, on both sides of the bench's sample. The register block
  // must take none of them from the third clk edge, which check_reset_outputs judges in every cycle.
  int axi_fall_points[4] = '{30, 85, 130, 185};

  task automatic test_axi_core_resets();
    axi_op_t op;
    int met[4];
    met = '{0, 0, 0, 0};
    axi_w_delay_max = 0;
    // A write and a read take five clk_axi edges, so five starting offsets put a transfer on the first closed
    // edge of every fall point at least once.
    /*verilator unroll_disable*/ for (int round = 0; round < 20; round++) begin
      int offers;
      /*verilator unroll_disable*/ for (int i = 0; i < 6; i++) begin
        op = '{write: 1'(i % 2 == 0), addr: i % 2 == 0 ? REG_STATUS : REG_ID, data: 32'h0, strb: 4'hF,
               id: 16'(axi_next_id)};
        axi_next_id++;
        axi_queue.push_back(op);
      end
      offers = axi_offers_at_core_reset;
      step(4 + 2 * (round / 4));
      @(posedge clk_axi);
      #(period_ns * real'(axi_fall_points[round % 4]) / 100.0);
      want_rst_n = 1'b0;
      rst_n = 1'b0;
      step(20);
      want_rst_n = 1'b1;
      while (axi_busy || axi_queue.size() > 0) step();
      axi_done.delete();
      if (axi_offers_at_core_reset != offers) met[round % 4]++;
    end
    axi_w_delay_max = 2;
    $display("AXI through core resets: transfers offered at the first closed clk_axi edge in %0d, %0d, %0d and %0d of 5 resets",
             met[0], met[1], met[2], met[3]);
    /*verilator unroll_disable*/ for (int point = 0; point < 4; point++)
      if (met[point] == 0)
        fail($sformatf("no core reset falling %0d hundredths of a period after a clk_axi edge met an AXI transfer",
                       axi_fall_points[point]));
    step(8);
    check_registers("after AXI traffic through core resets");
  endtask

  // Each reset input falls, and later rises, at points between the edges of the
  // clocks while both ports and the register block are busy. No output may move
  // between edges and no sweep may start. The edge rules of the fall and of the
  // release are checked in every cycle by check_reset_outputs.
  int fall_points[8] = '{10, 30, 60, 80, 95, 120, 160, 185};
  int rise_points[8] = '{190, 170, 140, 110, 90, 70, 40, 15};

  task automatic test_reset_phases();
    logic [31:0] status;
    logic [31:0] lines;
    int count;
    /*verilator unroll_disable*/ for (int i = 0; i < 16; i++) push(i % 2, OP_LOAD32, la(430 + i / 8, 2, i % 8) + 40'(32 * (i % 2)));
    /*verilator unroll_disable*/ for (int i = 0; i < 3; i++) push(0, OP_STORE, la(432, 3, i), {rnd(), rnd()}, 8'hFF);
    drain();
    run_sweep(CTRL_WRITEBACK, "sweep before the reset phases");

    watch_domains = 1'b1;
    /*verilator unroll_disable*/ for (int round = 0; round < 16; round++) begin
      bit core;
      real fall_at;
      real rise_at;
      core = round % 2 == 1;
      // Points within the two clk periods of a clk_axi period, in hundredths of
      // a clk period after its rising edge. None meets an edge, and some fall
      // between the bench's sample and the next edge.
      fall_at = period_ns * real'(fall_points[round / 2]) / 100.0;
      rise_at = period_ns * real'(rise_points[round / 2]) / 100.0;
      // port 0 hits banks 0 to 3, which port 1's misses, stores and atomics leave alone
      for (int i = 0; i < 80; i++) begin
        push(0, OP_LOAD32, la(430 + i % 2, 2, i % 4) + 40'(32 * (i % 3 == 0)));
        if (i % 4 == 0) push(1, OP_STORE, la(436 + round, 5, 4 + (i / 4) % 4) + 40'(8 * (i % 8)), {rnd(), rnd()}, 8'hFF);
        else if (i % 4 == 1) push(1, OP_ADD32, la(430 + i % 2, 2, 4 + i % 4) + 40'(4 * (i % 16)), {rnd(), rnd()});
        else push(1, OP_LOAD8, la(430 + i % 2, 2, 4 + i % 4) + 40'(8 * (i % 8)));
      end
      /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) begin
        axi_op_t op;
        op = '{write: 1'(i % 3 == 2), addr: i % 3 == 0 ? REG_ID : i % 3 == 1 ? REG_STATUS : REG_SWEEP_LINES,
               data: rnd(), strb: 4'hF, id: 16'(axi_next_id)};
        axi_next_id++;
        axi_queue.push_back(op);
      end
      step(12 + round);

      @(posedge clk_axi);
      #(fall_at);
      count = port_handshakes[0];
      if (core) begin
        want_rst_n = 1'b0;
        rst_n = 1'b0;
      end else begin
        want_rst_axi_n = 1'b0;
        rst_axi_n = 1'b0;
      end
      step(5 + round % 4);
      @(posedge clk_axi);
      #(rise_at);
      if (core) begin
        want_rst_n = 1'b1;
        rst_n = 1'b1;
      end else begin
        want_rst_axi_n = 1'b1;
        rst_axi_n = 1'b1;
        if (port_handshakes[0] - count < 4) fail("port 0 stalled while rst_axi_n was asserted");
      end

      // no sweep, and the ports serve again
      step(2 * RESET_RELEASE_EDGES + 2);
      axi_read(REG_STATUS, status);
      axi_read(REG_SWEEP_LINES, lines);
      if (status[1:0] != 2'b00 || int'(lines) != last_sweep_lines)
        fail($sformatf("after %s fell at %0.2f ns into a clk_axi period: STATUS %h, SWEEP_LINES %0d, expected %0d",
                       core ? "rst_n" : "rst_axi_n", fall_at, status, lines, last_sweep_lines));
      wait_ports();
      while (axi_busy || axi_queue.size() > 0) step();
      axi_done.delete();
    end
    drain();
    watch_domains = 1'b0;
  endtask

  // With k loads of one bank waiting for fills that L2 holds back, a hit stream to the same bank on one port must
  // be taken in every cycle while the store queue has room for three more requests: the one in S2, the one
  // launched in the cycle and the next. At most four lines miss at once, so the k loads share four lines.
  // The case needs STORE_QUEUE_DEPTH 12, which only the build with tests/queue_depth_12.sv sets.
  localparam int QUEUE_ROOM_DEPTH = 12;
  localparam int QUEUE_ROOM_HITS = 75;

  task automatic test_queue_room();
    int bank;
    bank = 2;
    /*verilator unroll_disable*/ for (int t = 1; t <= 2; t++) begin
      push(0, OP_LOAD32, la(t, 14, bank));
      push(0, OP_LOAD32, la(t, 14, bank) + 32);
    end
    push(1, OP_LOAD32, la(1, 14, 5));
    drain();

    /*verilator unroll_disable*/ for (int waiting = QUEUE_ROOM_DEPTH - 3; waiting < QUEUE_ROOM_DEPTH; waiting++) begin
      logic [39:0] held[4];
      int lines_read;
      int round;
      round = waiting - (QUEUE_ROOM_DEPTH - 3);
      clear_labels();
      /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
        held[k] = la(20 + 4 * round + k, 4 * round + k, bank);
        l2_hold_line[held[k][39:6]] = 1'b1;
      end
      /*verilator unroll_disable*/ for (int i = 0; i < waiting; i++) push(1, OP_LOAD8, held[i % 4] + 40'(8 * (i / 4)), '0, '0, -1, 2);

      // While depth - k is 2 or more the bank takes every held load, so a hit that port 1 sends to bank 5
      // behind them returns. At the delivered depth the port holds them back, which shows whether the depth was set.
      push(1, OP_LOAD8, la(1, 14, 5), '0, '0, -1, 3);
      lines_read = 0;
      for (int i = 0; i < 200 && (lines_read < 4 || label_count[2] < waiting || label_first_return[3] < 0); i++) begin
        step();
        lines_read = 0;
        /*verilator unroll_disable*/ for (int k = 0; k < 4; k++)
          if (reads_in_flight.exists(held[k][39:6]) && reads_in_flight[held[k][39:6]] > 0) lines_read++;
      end
      if (label_count[2] != waiting || lines_read != 4)
        fail($sformatf("queue room: %0d of %0d held loads taken and %0d of 4 lines read, so the depth is not %0d",
                       label_count[2], waiting, lines_read, QUEUE_ROOM_DEPTH));
      else if (QUEUE_ROOM_DEPTH - waiting >= 2 && label_first_return[3] < 0)
        fail($sformatf("queue room: port 1 still holds one of its %0d held loads, so bank 2 took fewer", waiting));

      // With more loads waiting the bank may close, and the stream then waits for L2, so the fills are
      // released after a fixed time rather than once the stream has been taken.
      for (int i = 0; i < QUEUE_ROOM_HITS; i++) push(0, OP_LOAD8, la(1 + i % 2, 14, bank) + 40'(8 * ((i / 2) % 8)), '0, '0, -1, 1);
      step(QUEUE_ROOM_HITS + 12);
      if (label_first_return[2] >= 0) fail($sformatf("queue room: a held load returned at edge %0d", label_first_return[2]));
      l2_hold_line.delete();
      drain();
      if (label_latencies[2].size() != waiting)
        fail($sformatf("queue room: %0d of %0d held loads returned", label_latencies[2].size(), waiting));
      $display("queue room with %0d loads waiting: hits taken at edges %0d to %0d, %0d hits, longest %0d cycles",
               waiting, label_first_accept[1], label_last_accept[1], label_count[1], label_max_latency[1]);
      if (QUEUE_ROOM_DEPTH - waiting >= 3)
        check_hit_stream(1, QUEUE_ROOM_HITS, $sformatf("hits beside %0d loads waiting for L2", waiting));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks, the cycle engine and the run

  function automatic int unsigned name_hash(string name);
    int unsigned h;
    h = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++) h = (h ^ name[i]) * 32'h0100_0193;
    return h;
  endfunction

  function automatic void init_state();
    for (int t = 0; t < 4096; t++) begin
      tag_busy[t] = 1'b0;
      expected_valid[t] = 1'b0;
      case_done[t] = 1'b0;
    end
    /*verilator unroll_disable*/ for (int w = 0; w < 32; w++) begin
      next_dest[w] = 0;
      wave_maybe[w] = 1'b0;
      wave_last_accept[w] = 0;
      wave_accepted_since_low[w] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      set_epoch[i] = 0;
      set_lines[i] = 0;
      set_unresolved[i] = 0;
    end
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      atomics_out[b] = 0;
      unsure_out[b] = 0;
      lookups[b] = 0;
      sure_hits[b] = 0;
      sure_misses[b] = 0;
    end
    clear_labels();
  endfunction

  initial begin : run
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    // the sweep run walks the lines more than sixty times
    if (test_name == "sweep") max_edges = 80000;
    // the atomics run's eight long streams take about 85,000 edges at 0.5 a cycle
    if (test_name == "atomics") max_edges = 150000;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ name_hash(test_name);
    if (rng_state == 0) rng_state = 1;
    init_state();

    fork
      forever begin
        #(period_ns / 2.0);
        count_edges();
        clk = 1'b1;
        clk_axi = ~clk_axi;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      forever begin
        @(negedge clk);
        edge_n++;
        axi_edge = clk_axi == 1'b0;
        drive();
        #(period_ns / 4.0);
        sample();
        ->sampled;
      end
      serve();
    join_none
    if (test_name == "resets" || test_name == "reset_phases" || test_name == "axi_core_resets") begin
      judge_release = 1'b1;
      fork
        watch_outputs();
      join_none
    end

    start_run();
    case (test_name)
      "smoke": test_smoke();
      "hits": test_hits();
      "stores": test_stores();
      "atomics": test_atomics();
      "ordering": test_ordering();
      "misses": test_misses();
      "sweep": test_sweep();
      "resets": test_resets();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "workload": test_workload();
      "random": test_random();
      "victims": test_victims();
      "invalidate": test_invalidate_race();
      "writeback": test_clean_writeback();
      "late": test_late_starvation();
      "clean_victims": test_clean_victims();
      "full_queue": test_full_queue();
      "reset_phases": test_reset_phases();
      "axi_core_resets": test_axi_core_resets();
      "queue_room": test_queue_room();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    final_checks();
    finish_run();
  end

endmodule
