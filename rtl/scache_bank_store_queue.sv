// Store queue: stores, atomics and the loads that cannot finish in the pipeline (a miss, or a load over queued
// bytes), each with the state of its line. At entry an entry records which older entries hold the same line;
// it issues only after they have issued, and a load only after they have left, so one address is served in
// arrival order while other lines pass. The next entry to issue on each half is chosen a cycle ahead and
// registered, so the issue itself only checks the pipeline's claims; a second registered pick offers a
// waiting miss for another try at a miss-queue entry.
module scache_bank_store_queue #(
  parameter int DEPTH = 8,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // S3 slot
  input  logic                  slot_write,
  input  logic [4:0]            slot_op,
  input  logic [36:2]           slot_addr,
  input  logic [63:0]           slot_data,
  input  logic [7:0]            slot_be,
  input  logic                  slot_port,
  input  logic [4:0]            slot_wave,
  input  logic [6:0]            slot_dest,
  output logic                  slot_overlap,
  output logic                  slot_line_waits,
  output logic [3:0]            locked_ways,
  output logic [INDEX_BITS:0]   count,

  // entry of the S3 slot
  input  logic                  enqueue,
  input  logic [1:0]            enqueue_state,
  input  logic [1:0]            enqueue_way,
  input  logic [1:0]            enqueue_miss,

  // misses waiting for a miss-queue entry
  output logic                  retry_valid,
  output logic [INDEX_BITS-1:0] retry_index,
  output logic [30:0]           retry_line,
  input  logic                  retry_taken,
  input  logic                  retry_busy,
  input  logic                  retry_resolve,
  input  logic [INDEX_BITS-1:0] retry_resolve_index,
  input  logic [1:0]            retry_state,
  input  logic [1:0]            retry_way,
  input  logic [1:0]            retry_miss,

  // fill of a miss-queue entry
  input  logic                  wake,
  input  logic [1:0]            wake_miss,

  // issue
  input  logic [1:0]            half_busy,
  input  logic                  engine_free,
  input  logic                  late_credit,
  input  logic                  wide_credit,
  input  logic                  buffer_free,
  output logic                  wants,
  output logic                  issue,
  output logic [INDEX_BITS-1:0] issue_index,
  output logic                  issue_load,
  output logic                  issue_atomic,
  output logic [5:0]            issue_row,
  output logic                  issue_half,
  output logic [4:0]            issue_op,
  output logic [2:0]            issue_word,
  output logic [63:0]           issue_data,
  output logic [7:0]            issue_bytes,
  output logic                  issue_port,
  output logic [4:0]            issue_wave,
  output logic [6:0]            issue_dest,

  // merged row written
  input  logic                  retire,
  input  logic [INDEX_BITS-1:0] retire_index
);

  localparam logic [1:0] STATE_ALLOCATE = 2'd0;
  localparam logic [1:0] STATE_FILL = 2'd1;
  localparam logic [1:0] STATE_READY = 2'd2;
  localparam logic [1:0] STATE_ISSUED = 2'd3;
  localparam logic [4:0] OP_STORE = 5'h04;
  localparam logic [4:0] OP_SWAP64 = 5'h06;

  // entry control
  logic [DEPTH-1:0]      entry_valid;
  logic [1:0]            entry_state [DEPTH];
  logic [1:0]            entry_way [DEPTH];
  logic [1:0]            entry_miss [DEPTH];
  logic [DEPTH-1:0]      entry_after [DEPTH];
  logic [DEPTH-1:0]      after_next [DEPTH];
  logic [DEPTH-2:0]      after_stored [DEPTH];
  logic [INDEX_BITS-1:0] pick_start [2];
  logic [INDEX_BITS-1:0] retry_start;

  // registered picks
  logic [1:0]            pick_valid;
  logic [INDEX_BITS-1:0] pick_index [2];
  logic [1:0]            pick_load;
  logic [1:0]            pick_atomic;
  logic [1:0]            pick_wide;
  logic [5:0]            pick_row [2];
  logic                  pick_turn;

  // entry payload
  logic [4:0]            entry_op [DEPTH];
  logic [36:2]           entry_addr [DEPTH];
  logic [63:0]           entry_data [DEPTH];
  logic [7:0]            entry_bytes [DEPTH];
  logic                  entry_port [DEPTH];
  logic [4:0]            entry_wave [DEPTH];
  logic [6:0]            entry_dest [DEPTH];

  logic [INDEX_BITS-1:0] free_index;
  logic                  slot_load;
  logic [7:0]            slot_word_bytes;
  logic [7:0]            slot_bytes;
  logic [DEPTH-1:0]      same_line;
  logic [DEPTH-1:0]      overlap;
  logic                  dword_match;
  logic                  byte_match;
  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0]      entry_wide;
  logic [DEPTH-1:0]      entry_atomic;
  logic [DEPTH-1:0]      waiting_allocation;
  logic [DEPTH-1:0]      issued;
  logic [DEPTH-1:0]      retry_head;
  logic [DEPTH-1:0]      possible;
  logic [DEPTH-1:0]      candidate [2];
  logic [DEPTH-1:0]      issuing;
  logic [DEPTH-1:0]      leaving;
  logic [1:0]            ready;
  logic [1:0]            go;
  logic                  issue_side;
  logic [1:0]            next_valid;
  logic [INDEX_BITS-1:0] next_index [2];
  logic                  next_retry_valid;
  logic [INDEX_BITS-1:0] next_retry_index;

  // free entry and occupancy
  always_comb begin
    free_index = '0;
    count = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_index = INDEX_BITS'(entry);
      end
      count = count + (INDEX_BITS + 1)'(entry_valid[entry]);
    end
  end

  // S3 slot against the queue
  always_comb begin
    slot_load = slot_op[4:2] == 3'b000;
    slot_word_bytes = slot_addr[2] ? 8'hf0 : 8'h0f;
    if (slot_op == OP_STORE) begin
      slot_bytes = slot_be;
    end else if ((slot_op == OP_SWAP64) || (slot_op[4:3] == 2'b11)) begin
      slot_bytes = 8'hff;
    end else begin
      slot_bytes = slot_word_bytes;
    end
    locked_ways = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_load[entry] = entry_op[entry][4:2] == 3'b000;
      entry_atomic[entry] = !entry_load[entry] && (entry_op[entry] != OP_STORE);
      entry_wide[entry] = entry_load[entry] && entry_op[entry][1];
      waiting_allocation[entry] = entry_valid[entry] && (entry_state[entry] == STATE_ALLOCATE);
      issued[entry] = entry_valid[entry] && (entry_state[entry] == STATE_ISSUED);
      same_line[entry] = entry_valid[entry] && (entry_addr[entry][36:6] == slot_addr[36:6]);
      case (slot_op[1:0])
        2'd2: dword_match = entry_addr[entry][5:4] == slot_addr[5:4];
        2'd3: dword_match = entry_addr[entry][5] == slot_addr[5];
        default: dword_match = entry_addr[entry][5:3] == slot_addr[5:3];
      endcase
      if (slot_op[1:0] == 2'd0) begin
        byte_match = |(entry_bytes[entry] & slot_word_bytes);
      end else begin
        byte_match = |entry_bytes[entry];
      end
      overlap[entry] = same_line[entry] && !entry_load[entry] && dword_match && byte_match;
      if (entry_valid[entry] && entry_state[entry][1] && (entry_addr[entry][9:6] == slot_addr[9:6])) begin
        locked_ways[entry_way[entry]] = 1'b1;
      end
    end
    slot_overlap = slot_load && (|overlap);
    slot_line_waits = |(same_line & waiting_allocation);
  end

  // Issue of a registered pick: its half must be free of the pipeline, and a store or atomic needs a merge
  // buffer, an atomic or a load a place in the late skid, and a load of 16 or 32 bytes one of its wide places.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      ready[half] = pick_valid[half] && (pick_load[half] || buffer_free)
                    && (late_credit || !(pick_load[half] || pick_atomic[half]))
                    && (wide_credit || !pick_wide[half]);
      go[half] = ready[half] && engine_free && !half_busy[half];
    end
    wants = |ready;
    issue = |go;
    issue_side = go[1] && (!go[0] || pick_turn);
    issue_index = pick_index[issue_side];
    issue_load = pick_load[issue_side];
    issue_atomic = pick_atomic[issue_side];
    issue_row = pick_row[issue_side];
    issue_half = issue_side;
    issue_op = entry_op[issue_index];
    issue_word = entry_addr[issue_index][4:2];
    issue_data = entry_data[issue_index];
    issue_bytes = entry_bytes[issue_index];
    issue_port = entry_port[issue_index];
    issue_wave = entry_wave[issue_index];
    issue_dest = entry_dest[issue_index];
    issuing = '0;
    if (issue) begin
      issuing[issue_index] = 1'b1;
    end
    leaving = '0;
    if (retire) begin
      leaving[retire_index] = 1'b1;
    end
    if (issue && issue_load) begin
      leaving[issue_index] = 1'b1;
    end
  end

  // Next picks: a store or atomic once every older entry of its line has issued, a load once they have all
  // left. The entry issuing now counts as issued, so two stores of one line issue in consecutive cycles.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      retry_head[entry] = waiting_allocation[entry] && !(|(entry_after[entry] & waiting_allocation));
      if (!entry_valid[entry] || (entry_state[entry] != STATE_READY) || issuing[entry]) begin
        possible[entry] = 1'b0;
      end else if (entry_load[entry]) begin
        possible[entry] = late_credit && (wide_credit || !entry_wide[entry]) && !(|(entry_after[entry] & ~leaving));
      end else begin
        possible[entry] = buffer_free && (late_credit || !entry_atomic[entry])
                          && !(|(entry_after[entry] & ~issued & ~issuing));
      end
      candidate[0][entry] = possible[entry] && !entry_addr[entry][5];
      candidate[1][entry] = possible[entry] && entry_addr[entry][5];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_pick
    scache_bank_round_robin #(
      .WIDTH (DEPTH)
    ) u_pick (
      .request (candidate[half]),
      .start   (pick_start[half]),
      .valid   (next_valid[half]),
      .index   (next_index[half])
    );
  end

  scache_bank_round_robin #(
    .WIDTH (DEPTH)
  ) u_retry (
    .request (retry_head),
    .start   (retry_start),
    .valid   (next_retry_valid),
    .index   (next_retry_index)
  );

  // Picks are made from the state of this cycle; an entry stays ready until it issues, so a pick is still
  // good in the next cycle. A retry pick is held back while an earlier retry may still change the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= '0;
      pick_turn <= 1'b0;
      retry_valid <= 1'b0;
    end else begin
      pick_valid <= next_valid;
      if (go[0] && go[1]) begin
        pick_turn <= !issue_side;
      end
      retry_valid <= next_retry_valid && !retry_taken && !retry_busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      pick_index[half] <= next_index[half];
      pick_load[half] <= entry_load[next_index[half]];
      pick_atomic[half] <= entry_atomic[next_index[half]];
      pick_wide[half] <= entry_wide[next_index[half]];
      pick_row[half] <= {entry_addr[next_index[half]][9:6], entry_way[next_index[half]]};
    end
    retry_index <= next_retry_index;
    retry_line <= entry_addr[next_retry_index][36:6];
  end

  // Same-line dependencies; an entry never depends on itself, so only the other entries' bits are stored.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int other = 0; other < DEPTH; other++) begin
        if (other == entry) begin
          entry_after[entry][other] = 1'b0;
        end else begin
          entry_after[entry][other] = after_stored[entry][(other > entry) ? other - 1 : other];
        end
      end
      if (enqueue && (int'(free_index) == entry)) begin
        after_next[entry] = same_line & ~leaving;
      end else begin
        after_next[entry] = entry_after[entry] & ~leaving;
      end
    end
  end

  // entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      pick_start[0] <= '0;
      pick_start[1] <= '0;
      retry_start <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_state[entry] <= STATE_ALLOCATE;
        entry_way[entry] <= '0;
        entry_miss[entry] <= '0;
        after_stored[entry] <= '0;
      end
    end else begin
      if (issue) begin
        pick_start[issue_side] <= (int'(issue_index) == DEPTH - 1) ? '0 : issue_index + 1'b1;
      end
      if (retry_taken) begin
        retry_start <= (int'(retry_index) == DEPTH - 1) ? '0 : retry_index + 1'b1;
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        for (int other = 0; other < DEPTH - 1; other++) begin
          after_stored[entry][other] <= after_next[entry][(other >= entry) ? other + 1 : other];
        end
        if (leaving[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        if (wake && (entry_state[entry] == STATE_FILL) && (entry_miss[entry] == wake_miss)) begin
          entry_state[entry] <= STATE_READY;
        end
        if (retry_resolve && waiting_allocation[entry]
            && ((int'(retry_resolve_index) == entry) || entry_after[entry][retry_resolve_index])) begin
          entry_state[entry] <= retry_state;
          entry_way[entry] <= retry_way;
          entry_miss[entry] <= retry_miss;
        end
        if (issue && (int'(issue_index) == entry) && !issue_load) begin
          entry_state[entry] <= STATE_ISSUED;
        end
        if (enqueue && (int'(free_index) == entry)) begin
          entry_valid[entry] <= 1'b1;
          entry_state[entry] <= enqueue_state;
          entry_way[entry] <= enqueue_way;
          entry_miss[entry] <= enqueue_miss;
        end
      end
    end
  end

  // Every request slot writes the free entry, so the clock gate enable does not wait for the lookup result.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [4:0]  op;
    logic [36:2] addr;
    logic [63:0] data;
    logic [7:0]  bytes;
    logic        port;
    logic [4:0]  wave;
    logic [6:0]  dest;

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write && !entry_valid[entry] && (int'(free_index) == entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op <= slot_op;
      addr <= slot_addr;
      data <= slot_data;
      bytes <= slot_bytes;
      port <= slot_port;
      wave <= slot_wave;
      dest <= slot_dest;
    end

    assign entry_op[entry] = op;
    assign entry_addr[entry] = addr;
    assign entry_data[entry] = data;
    assign entry_bytes[entry] = bytes;
    assign entry_port[entry] = port;
    assign entry_wave[entry] = wave;
    assign entry_dest[entry] = dest;
  end

endmodule
