// Bank partition of the data cache: 64 lines of 64 bytes in four ways, two half-line data macros and a dirty
// byte macro. A slot from the top is registered at S3; in S4 its tags are compared while the data macro read is
// launched, and a load that hits returns from the S6 register three edges after S3. Stores, atomics and loads
// that must wait go to the store queue and use the macros in the cycles that the pipeline leaves free; misses
// fetch their line through the miss queue, and late beats wait at S6 for a return slot of their port: the slot
// of a later request that takes a queue entry, or a grant of the top.
module scache_bank #(
  parameter int STORE_QUEUE_DEPTH = 5,
  parameter int BANK_SCAN_CHAINS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  output logic                        req_ready,
  input  logic                        req_valid,
  input  logic [1:0]                  req_kind,
  input  logic                        req_port,
  input  logic                        req_share,
  input  logic [4:0]                  req_op,
  input  logic [36:0]                 req_addr,
  input  logic [63:0]                 req_data,
  input  logic [7:0]                  req_be,
  input  logic [4:0]                  req_wave,
  input  logic [6:0]                  req_dest,
  input  logic [5:0]                  req_line,
  input  logic                        req_invalidate,

  input  logic                        fill_valid,
  input  logic [1:0]                  fill_entry,
  input  logic                        fill_half,
  input  logic [255:0]                fill_data,

  output logic                        rsp_valid,
  output logic                        rsp_port,
  output logic [4:0]                  rsp_wave,
  output logic [6:0]                  rsp_dest,
  output logic [255:0]                rsp_data,
  output logic [1:0]                  late_valid,

  output logic                        done_valid,
  output logic [4:0]                  done_wave,
  output logic                        stat_hit,
  output logic                        stat_miss,

  output logic                        wb_valid,
  input  logic                        wb_ready,
  output logic                        wb_write,
  output logic [30:0]                 wb_line,
  output logic                        wb_half,
  output logic                        wb_part,
  output logic [127:0]                wb_data,
  output logic [15:0]                 wb_mask,
  output logic [1:0]                  wb_entry,

  output logic                        idle
);

  localparam int INDEX_BITS = $clog2(STORE_QUEUE_DEPTH);
  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_SWEEP = 2'd2;
  localparam logic [1:0] KIND_GRANT = 2'd3;
  localparam logic [1:0] ENTRY_ALLOCATE = 2'd0;
  localparam logic [1:0] ENTRY_FILL = 2'd1;
  localparam logic [1:0] ENTRY_READY = 2'd2;
  localparam logic [4:0] OP_SWAP64 = 5'h06;
  localparam int HOLE_WAIT = 3;

  // The layout flow stitches the chains.
  assign scan_out = '0;

  // S3 register
  logic                  s3_valid;
  logic [1:0]            s3_kind;
  logic                  s3_retry;
  logic [INDEX_BITS-1:0] s3_retry_index;
  logic                  s3_port;
  logic                  s3_share;
  logic                  carry_port;
  logic                  skid_next_leaves;
  logic [1:0][2:0]       skid_beats;
  logic [4:0]            s3_op;
  logic [36:2]           s3_addr;
  logic [15:0]           s3_set_select;
  logic [63:0]           s3_data;
  logic [7:0]            s3_be;
  logic [4:0]            s3_wave;
  logic [6:0]            s3_dest;
  logic [1:0]            s3_way;
  logic                  s3_invalidate;
  logic [1:0]            s3_fill_entry;
  logic                  s3_fill_half;
  logic [255:0]          s3_fill_data;

  // S4 to S6
  logic                  s4_on_time;
  logic                  s4_grant;
  logic                  s4_port;
  logic [4:0]            s4_wave;
  logic [6:0]            s4_dest;
  logic [4:0]            s4_align;
  logic                  s4_half;
  logic                  s5_on_time;
  logic                  s5_grant;
  logic                  s5_port;
  logic [4:0]            s5_wave;
  logic [6:0]            s5_dest;
  logic [4:0]            s5_align;
  logic                  s5_half;
  logic [1:0]            read_before;
  logic [255:0]          s5_row [2];

  // late beat in flight from the macro scheduler, one stage for the macro and one for S5
  logic [1:0]            engine_late;
  logic [1:0]            engine_load;
  logic [1:0]            engine_half;
  logic [1:0]            engine_port;
  logic [4:0]            engine_wave [2];
  logic [6:0]            engine_dest [2];
  logic [4:0]            engine_align [2];

  logic [1:0]            hole_count;
  logic                  ready_before;

  // macros
  logic [1:0]            macro_enable;
  logic [1:0]            macro_write;
  logic [5:0]            macro_row [2];
  logic [255:0]          macro_data;
  logic [255:0]          read_data [2];
  logic                  dirty_read_enable;
  logic [5:0]            dirty_read_row;
  logic [63:0]           dirty_read_data;
  logic                  dirty_write_enable;
  logic [5:0]            dirty_write_row;
  logic [63:0]           dirty_write_data;
  logic [63:0]           dirty_write_mask;

  // tags
  logic [3:0]            hit_ways;
  logic                  victim_available;
  logic [1:0]            victim_way;
  logic                  victim_dirty;
  logic [26:0]           victim_tag;
  logic                  query_dirty;
  logic [26:0]           query_tag;

  // miss queue
  logic                  miss_hit;
  logic [1:0]            miss_index;
  logic [1:0]            miss_way;
  logic [3:0]            miss_busy_ways;
  logic                  miss_full;
  logic [1:0]            miss_free_index;
  logic [5:0]            fill_row;
  logic [26:0]           fill_tag;
  logic                  fill_complete;
  logic                  writeback_valid;
  logic [1:0]            writeback_index;
  logic [5:0]            writeback_row;
  logic [30:0]           writeback_line;
  logic                  writeback_pending;
  logic                  request_valid;
  logic [1:0]            request_index;
  logic [30:0]           request_line;
  logic                  request_taken;
  logic                  miss_busy;

  // store queue
  logic                  queue_overlap;
  logic                  queue_line_waits;
  logic [3:0]            queue_locked_ways;
  logic [INDEX_BITS:0]   queue_count;
  logic                  retry_valid;
  logic [INDEX_BITS-1:0] retry_index;
  logic [30:0]           retry_line;
  logic                  queue_wants;
  logic                  entry_go;
  logic [INDEX_BITS-1:0] issue_index;
  logic                  issue_load;
  logic                  issue_atomic;
  logic [5:0]            issue_row;
  logic                  issue_half;
  logic [4:0]            issue_op;
  logic [2:0]            issue_word;
  logic [63:0]           issue_data;
  logic [7:0]            issue_bytes;
  logic                  issue_port;
  logic [4:0]            issue_wave;
  logic [6:0]            issue_dest;

  // read-modify-write
  logic                  buffer_free;
  logic [255:0]          old_row;
  logic                  write_valid;
  logic                  write_half;
  logic [5:0]            write_row;
  logic [255:0]          write_data;
  logic [INDEX_BITS-1:0] write_entry;
  logic [4:0]            write_wave;
  logic [63:0]           write_dirty;
  logic                  rmw_busy;

  // late skid
  logic                  beat_valid;
  logic [4:0]            beat_wave;
  logic [6:0]            beat_dest;
  logic [4:0]            beat_align;
  logic [255:0]          beat_data;
  logic [2:0]            skid_count;
  logic [1:0]            skid_wide_count;
  logic                  skid_wide_leaving;

  // write-back
  logic [1:0]            sweep_count;
  logic                  line_request;
  logic                  line_sweep;
  logic                  line_invalidate;
  logic [5:0]            line_row;
  logic                  victim_sent;
  logic [1:0]            victim_sent_index;
  logic                  writeback_busy;

  // S4 decisions
  logic                  retry_load;
  logic [36:2]           s3_addr_next;
  logic                  slot_request;
  logic                  slot_fill;
  logic                  slot_sweep;
  logic                  slot_grant;
  logic                  slot_load;
  logic                  lookup;
  logic                  line_hit;
  logic [1:0]            hit_way;
  logic                  can_allocate;
  logic                  allocate;
  logic                  on_time;
  logic                  enqueue;
  logic [1:0]            entry_state;
  logic [1:0]            entry_way;
  logic [1:0]            entry_miss;
  logic                  retry_resolve;
  logic                  touch;
  logic [1:0]            touch_way;
  logic [4:0]            slot_align;

  // macro scheduler
  logic [1:0]            claim_load;
  logic [1:0]            claim_fill;
  logic [1:0]            claim;
  logic                  late_credit;
  logic                  wide_credit;
  logic                  line_go;
  logic                  write_go;
  logic [5:0]            engine_row;
  logic [4:0]            issue_align;
  logic                  engine_wants;
  logic                  engine_moved;
  logic                  hole;
  logic [INDEX_BITS+1:0] queue_need;
  logic [2:0]            sweep_need;
  logic                  queue_room;
  logic                  queue_room_less;
  logic                  sweep_room;
  logic                  sweep_room_less;

  // S6
  logic                  rsp_next;
  logic [255:0]          align_row;
  logic [4:0]            align_code;
  logic [255:0]          aligned;

  // S3 input. A retry takes the lookup in a slot that can hold no request or sweep line (ready was low in the
  // cycle before), so the choice depends on no input port.
  always_comb begin
    retry_load = retry_valid && !miss_full && !ready_before;
    s3_addr_next = req_addr[36:2];
    if (req_kind == KIND_SWEEP) begin
      s3_addr_next[9:6] = req_line[5:2];
    end
    if (retry_load) begin
      s3_addr_next[36:6] = retry_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_kind <= KIND_REQUEST;
      s3_retry <= 1'b0;
      s3_retry_index <= '0;
    end else begin
      s3_valid <= req_valid && ((req_kind != KIND_FILL) || fill_valid);
      s3_kind <= req_kind;
      s3_retry <= retry_load;
      s3_retry_index <= retry_index;
    end
  end

  logic slot_clk;
  logic fill_clk;

  scache_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (req_valid || retry_load),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    s3_port <= req_port;
    s3_share <= req_share;
    s3_op <= req_op;
    s3_addr <= s3_addr_next;
    s3_set_select <= 16'b1 << s3_addr_next[9:6];
    s3_data <= req_data;
    s3_be <= req_be;
    s3_wave <= req_wave;
    s3_dest <= req_dest;
    s3_way <= req_line[1:0];
    s3_invalidate <= req_invalidate;
    s3_fill_entry <= fill_entry;
    s3_fill_half <= fill_half;
  end

  scache_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (req_valid && (req_kind == KIND_FILL)),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    s3_fill_data <= fill_data;
  end

  // S4: lookup and the state of a request that cannot finish in the pipeline
  always_comb begin
    slot_request = s3_valid && (s3_kind == KIND_REQUEST);
    slot_fill = s3_valid && (s3_kind == KIND_FILL);
    slot_sweep = s3_valid && (s3_kind == KIND_SWEEP);
    slot_grant = s3_valid && (s3_kind == KIND_GRANT);
    slot_load = s3_op[4:2] == 3'b000;
    slot_align = {s3_op[1:0], s3_addr[4:2]};
    lookup = slot_request || s3_retry;
    line_hit = |hit_ways;
    hit_way = {hit_ways[3] || hit_ways[2], hit_ways[3] || hit_ways[1]};
    can_allocate = !miss_full && victim_available;
    on_time = slot_request && slot_load && line_hit && !queue_overlap;
    enqueue = slot_request && !on_time;

    entry_miss = miss_free_index;
    if (line_hit) begin
      entry_state = ENTRY_READY;
      entry_way = hit_way;
    end else if (miss_hit) begin
      entry_state = ENTRY_FILL;
      entry_way = miss_way;
      entry_miss = miss_index;
    end else if ((slot_request && queue_line_waits) || !can_allocate) begin
      entry_state = ENTRY_ALLOCATE;
      entry_way = victim_way;
    end else begin
      entry_state = ENTRY_FILL;
      entry_way = victim_way;
    end
    allocate = lookup && !line_hit && !miss_hit && !(slot_request && queue_line_waits) && can_allocate;
    retry_resolve = s3_retry && (entry_state != ENTRY_ALLOCATE);
    touch = (slot_request && line_hit) || allocate;
    touch_way = line_hit ? hit_way : victim_way;
  end

  scache_bank_tags u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lookup_tag       (s3_addr[36:10]),
    .lookup_set       (s3_addr[9:6]),
    .lookup_select    (s3_set_select),
    .hit_ways         (hit_ways),
    .busy_ways        (miss_busy_ways | queue_locked_ways),
    .victim_available (victim_available),
    .victim_way       (victim_way),
    .victim_dirty     (victim_dirty),
    .victim_tag       (victim_tag),
    .query_way        (s3_way),
    .query_dirty      (query_dirty),
    .query_tag        (query_tag),
    .touch            (touch),
    .touch_way        (touch_way),
    .allocate         (allocate),
    .query_invalidate (slot_sweep && !query_dirty && s3_invalidate),
    .fill_complete    (fill_complete),
    .fill_row         (fill_row),
    .fill_tag         (fill_tag),
    .mark_dirty       (write_go && (|write_dirty)),
    .mark_row         (write_row),
    .clean            (line_go && line_sweep),
    .clean_invalidate (line_invalidate),
    .clean_row        (line_row)
  );

  scache_bank_miss_queue u_miss_queue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .lookup_tag           (s3_addr[36:10]),
    .lookup_set           (s3_addr[9:6]),
    .lookup_hit           (miss_hit),
    .lookup_index         (miss_index),
    .lookup_way           (miss_way),
    .busy_ways            (miss_busy_ways),
    .full                 (miss_full),
    .free_index           (miss_free_index),
    .prepare              (lookup),
    .allocate             (allocate),
    .victim_way           (victim_way),
    .victim_tag           (victim_tag),
    .victim_dirty         (victim_dirty),
    .fill                 (slot_fill),
    .fill_index           (s3_fill_entry),
    .fill_half            (s3_fill_half),
    .fill_row             (fill_row),
    .fill_tag             (fill_tag),
    .fill_complete        (fill_complete),
    .writeback_valid      (writeback_valid),
    .writeback_index      (writeback_index),
    .writeback_row        (writeback_row),
    .writeback_line       (writeback_line),
    .writeback_read       (line_go && !line_sweep),
    .writeback_sent       (victim_sent),
    .writeback_sent_index (victim_sent_index),
    .writeback_pending    (writeback_pending),
    .request_valid        (request_valid),
    .request_index        (request_index),
    .request_line         (request_line),
    .request_taken        (request_taken),
    .busy                 (miss_busy)
  );

  scache_bank_store_queue #(
    .DEPTH (STORE_QUEUE_DEPTH)
  ) u_store_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .slot_write          (slot_request),
    .slot_op             (s3_op),
    .slot_addr           (s3_addr),
    .slot_data           (s3_data),
    .slot_be             (s3_be),
    .slot_port           (s3_port),
    .slot_wave           (s3_wave),
    .slot_dest           (s3_dest),
    .slot_overlap        (queue_overlap),
    .slot_line_waits     (queue_line_waits),
    .locked_ways         (queue_locked_ways),
    .count               (queue_count),
    .enqueue             (enqueue),
    .enqueue_state       (entry_state),
    .enqueue_way         (entry_way),
    .enqueue_miss        (entry_miss),
    .retry_valid         (retry_valid),
    .retry_index         (retry_index),
    .retry_line          (retry_line),
    .retry_taken         (retry_load),
    .retry_busy          (s3_retry),
    .retry_resolve       (retry_resolve),
    .retry_resolve_index (s3_retry_index),
    .retry_state         (entry_state),
    .retry_way           (entry_way),
    .retry_miss          (entry_miss),
    .wake                (fill_complete),
    .wake_miss           (s3_fill_entry),
    .half_busy           (claim),
    .engine_free         (!line_go && !write_go),
    .late_credit         (late_credit),
    .wide_credit         (wide_credit),
    .buffer_free         (buffer_free),
    .wants               (queue_wants),
    .issue               (entry_go),
    .issue_index         (issue_index),
    .issue_load          (issue_load),
    .issue_atomic        (issue_atomic),
    .issue_row           (issue_row),
    .issue_half          (issue_half),
    .issue_op            (issue_op),
    .issue_word          (issue_word),
    .issue_data          (issue_data),
    .issue_bytes         (issue_bytes),
    .issue_port          (issue_port),
    .issue_wave          (issue_wave),
    .issue_dest          (issue_dest),
    .retire              (write_go),
    .retire_index        (write_entry)
  );

  // Macro scheduler. The pipeline's own uses (a request slot's load, a fill beat) take their macro first; the
  // engine then takes one operation: a victim or sweep line read, else the oldest merged row, else one entry
  // of the store queue. Every load slot claims its half before the tag compare, so no engine decision waits
  // for the compare.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      claim_load[half] = slot_request && slot_load && (s3_addr[5] == 1'(half));
      claim_fill[half] = slot_fill && (s3_fill_half == 1'(half));
    end
    claim = claim_load | claim_fill;
  end

  always_comb begin
    // a beat that the S4 slot takes in the next cycle frees its entry before a beat issued now arrives
    late_credit = (3'(skid_count) + 3'(engine_late[0]) + 3'(engine_late[1]) - 3'(beat_valid) - 3'(skid_next_leaves))
                  < 3'd4;
    wide_credit = (3'(skid_wide_count) + 3'(engine_late[0]) + 3'(engine_late[1]) - 3'(skid_wide_leaving)) < 3'd2;
    line_go = line_request && !(|claim) && !(line_sweep && slot_fill);
    write_go = !line_go && write_valid && !claim[write_half] && !slot_fill;
  end

  always_comb begin
    if (line_go) begin
      engine_row = line_row;
    end else if (write_go) begin
      engine_row = write_row;
    end else begin
      engine_row = issue_row;
    end
    for (int half = 0; half < 2; half++) begin
      macro_enable[half] = claim[half] || line_go || (write_go && (write_half == 1'(half)))
                           || (entry_go && (issue_half == 1'(half)));
      macro_write[half] = claim_fill[half] || (write_go && (write_half == 1'(half)));
      if (claim_load[half]) begin
        macro_row[half] = {s3_addr[9:6], hit_way};
      end else if (claim_fill[half]) begin
        macro_row[half] = fill_row;
      end else begin
        macro_row[half] = engine_row;
      end
    end
    macro_data = slot_fill ? s3_fill_data : write_data;

    dirty_read_enable = line_go;
    dirty_read_row = line_row;
    dirty_write_enable = slot_fill || (line_go && line_sweep) || write_go;
    if (slot_fill) begin
      dirty_write_row = fill_row;
    end else if (write_go) begin
      dirty_write_row = write_row;
    end else begin
      dirty_write_row = line_row;
    end
    dirty_write_data = write_go ? '1 : '0;
    dirty_write_mask = write_go ? write_dirty : '1;

    if (issue_load) begin
      issue_align = {issue_op[1:0], issue_word};
    end else if ((issue_op == OP_SWAP64) || (issue_op[4:3] == 2'b11)) begin
      issue_align = {2'd1, issue_word};
    end else begin
      issue_align = {2'd0, issue_word};
    end
  end

  scache_data_ram u_data_ram0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .row        (macro_row[0]),
    .write_data (macro_data),
    .read_data  (read_data[0])
  );

  scache_data_ram u_data_ram1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .row        (macro_row[1]),
    .write_data (macro_data),
    .read_data  (read_data[1])
  );

  scache_dirty_ram u_dirty_ram (
    .clk          (clk),
    .read_enable  (dirty_read_enable),
    .read_row     (dirty_read_row),
    .read_data    (dirty_read_data),
    .write_enable (dirty_write_enable),
    .write_row    (dirty_write_row),
    .write_data   (dirty_write_data),
    .write_mask   (dirty_write_mask)
  );

  scache_bank_rmw #(
    .INDEX_BITS (INDEX_BITS)
  ) u_rmw (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (entry_go && !issue_load),
    .issue_row    (issue_row),
    .issue_half   (issue_half),
    .issue_entry  (issue_index),
    .issue_op     (issue_op),
    .issue_word   (issue_word),
    .issue_data   (issue_data),
    .issue_bytes  (issue_bytes),
    .issue_wave   (issue_wave),
    .buffer_free  (buffer_free),
    .read_row0    (s5_row[0]),
    .read_row1    (s5_row[1]),
    .old_row      (old_row),
    .write_valid  (write_valid),
    .write_half   (write_half),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_entry  (write_entry),
    .write_wave   (write_wave),
    .write_dirty  (write_dirty),
    .write        (write_go),
    .busy         (rmw_busy)
  );

  scache_bank_writeback u_writeback (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sweep_push        (slot_sweep && query_dirty),
    .sweep_row         ({s3_addr[9:6], s3_way}),
    .sweep_tag         (query_tag),
    .sweep_invalidate  (s3_invalidate),
    .sweep_count       (sweep_count),
    .victim_valid      (writeback_valid),
    .victim_row        (writeback_row),
    .victim_line       (writeback_line),
    .victim_index      (writeback_index),
    .line_request      (line_request),
    .line_sweep        (line_sweep),
    .line_invalidate   (line_invalidate),
    .line_row          (line_row),
    .line_grant        (line_go),
    .read_data0        (read_data[0]),
    .read_data1        (read_data[1]),
    .read_dirty        (dirty_read_data),
    .victim_sent       (victim_sent),
    .victim_sent_index (victim_sent_index),
    .request_valid     (request_valid),
    .request_line      (request_line),
    .request_index     (request_index),
    .request_blocked   (writeback_pending),
    .request_taken     (request_taken),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_write          (wb_write),
    .wb_line           (wb_line),
    .wb_half           (wb_half),
    .wb_part           (wb_part),
    .wb_data           (wb_data),
    .wb_mask           (wb_mask),
    .wb_entry          (wb_entry),
    .busy              (writeback_busy)
  );

  // Return slots on their way to S5: the S4 slot's next, and the S3 slot's once it has been decided. A
  // request that takes a queue entry leaves its return slot free, so it carries a late beat of its port.
  logic [1:0] slot_in_s4;
  logic [1:0] slot_in_s3;
  logic [1:0] covered_one;
  logic [1:0] covered_two;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      slot_in_s4[port] = s4_grant && (s4_port == 1'(port));
    end
    // A shared store or atomic slot (req_share) may take a beat of either port, since the top knows that the
    // other port's return slot of the same cycle is free. It takes its own port's beat while one is left over
    // from the S4 slot, else the other port's.
    carry_port = s3_port;
    if (slot_request && !slot_load && s3_share
        && (skid_beats[s3_port] <= 3'(slot_in_s4[s3_port])) && (skid_beats[!s3_port] > 3'(slot_in_s4[!s3_port]))) begin
      carry_port = !s3_port;
    end
    for (int port = 0; port < 2; port++) begin
      slot_in_s3[port] = (slot_grant || enqueue) && (carry_port == 1'(port));
    end
    covered_one = slot_in_s4 ^ slot_in_s3;
    covered_two = slot_in_s4 & slot_in_s3;
  end

  // late beat of the engine, inserted in the skid from its S5 row (a load) or its old row (an atomic)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_late <= '0;
      engine_load <= '0;
    end else begin
      engine_late <= {engine_late[0], entry_go && (issue_load || issue_atomic)};
      engine_load <= {engine_load[0], entry_go && issue_load};
    end
  end

  always_ff @(posedge clk) begin
    if (entry_go) begin
      engine_half[0] <= issue_half;
      engine_port[0] <= issue_port;
      engine_wave[0] <= issue_wave;
      engine_dest[0] <= issue_dest;
      engine_align[0] <= issue_align;
    end
    if (engine_late[0]) begin
      engine_half[1] <= engine_half[0];
      engine_port[1] <= engine_port[0];
      engine_wave[1] <= engine_wave[0];
      engine_dest[1] <= engine_dest[0];
      engine_align[1] <= engine_align[0];
    end
  end

  scache_bank_late_skid u_late_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert       (engine_late[1]),
    .insert_port  (engine_port[1]),
    .insert_wave  (engine_wave[1]),
    .insert_dest  (engine_dest[1]),
    .insert_align (engine_align[1]),
    .insert_data  (engine_load[1] ? s5_row[engine_half[1]] : old_row),
    .grant        (s5_grant),
    .grant_port   (s5_port),
    .next_grant   (s4_grant),
    .next_port    (s4_port),
    .next_leaves  (skid_next_leaves),
    .covered_one  (covered_one),
    .covered_two  (covered_two),
    .beat_valid   (beat_valid),
    .beat_wave    (beat_wave),
    .beat_dest    (beat_dest),
    .beat_align   (beat_align),
    .beat_data    (beat_data),
    .count        (skid_count),
    .wide_count   (skid_wide_count),
    .wide_leaving (skid_wide_leaving),
    .late_valid   (late_valid),
    .beats        (skid_beats)
  );

  // S4 and S5 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_on_time <= 1'b0;
      s4_grant <= 1'b0;
      s5_on_time <= 1'b0;
      s5_grant <= 1'b0;
    end else begin
      s4_on_time <= on_time;
      // a request that enqueues returns nothing on time, so its slot takes a late beat
      s4_grant <= slot_grant || enqueue;
      s5_on_time <= s4_on_time;
      s5_grant <= s4_grant;
    end
  end

  always_ff @(posedge clk) begin
    s4_port <= carry_port;
    s4_wave <= s3_wave;
    s4_dest <= s3_dest;
    s4_align <= slot_align;
    s4_half <= s3_addr[5];
    s5_port <= s4_port;
    s5_wave <= s4_wave;
    s5_dest <= s4_dest;
    s5_align <= s4_align;
    s5_half <= s4_half;
  end

  // S5 row of each macro, taken in the cycle after every read of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_before <= '0;
    end else begin
      read_before <= macro_enable & ~macro_write;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_s5
    logic         row_clk;
    logic [255:0] row;

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_before[half]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= read_data[half];
    end

    assign s5_row[half] = row;
  end

  // S6: an on-time load, or the late beat named by a grant
  always_comb begin
    rsp_next = s5_on_time || beat_valid;
    align_row = s5_on_time ? s5_row[s5_half] : beat_data;
    align_code = s5_on_time ? s5_align : beat_align;
  end

  scache_bank_align u_align (
    .row  (align_row),
    .size (align_code[4:3]),
    .word (align_code[2:0]),
    .data (aligned)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_port <= 1'b0;
      rsp_wave <= '0;
      rsp_dest <= '0;
      done_valid <= 1'b0;
      done_wave <= '0;
      stat_hit <= 1'b0;
      stat_miss <= 1'b0;
    end else begin
      rsp_valid <= rsp_next;
      if (rsp_next) begin
        rsp_port <= s5_port;
        rsp_wave <= s5_on_time ? s5_wave : beat_wave;
        rsp_dest <= s5_on_time ? s5_dest : beat_dest;
      end
      done_valid <= write_go;
      if (write_go) begin
        done_wave <= write_wave;
      end
      stat_hit <= slot_request && line_hit;
      stat_miss <= slot_request && !line_hit;
    end
  end

  logic rsp_clk;

  scache_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (rsp_next),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= aligned;
  end

  // Ready: room in the store queue and the sweep queue for every slot that can still take an entry: the S3
  // slot if it enqueues, the one in the top's S2 register, the launch that the present ready allows and the
  // next one, less the entries that leave in this cycle. An S3 load that hits takes no entry, so it reserves
  // none. The S3 decision and the S2 slot only select between compares of a sum taken from flops, to keep
  // the tag compare and the input path short. Ready is also dropped for one cycle when the engine has been
  // kept from the macros for HOLE_WAIT cycles, so that a steady load stream cannot starve stores, replays,
  // evictions and retries (a retry only takes a slot after a low ready).
  always_comb begin
    engine_wants = line_request || write_valid || queue_wants || (retry_valid && !miss_full);
    engine_moved = line_go || write_go || entry_go || retry_load;
    hole = hole_count == 2'(HOLE_WAIT);
    queue_need = (INDEX_BITS + 2)'(queue_count) + (INDEX_BITS + 2)'(req_ready)
                 + 1'b1 - (INDEX_BITS + 2)'(write_go) - (INDEX_BITS + 2)'(entry_go && issue_load);
    sweep_need = 3'(sweep_count) + 3'(slot_sweep) + 3'(req_ready) + 1'b1;
    if (enqueue) begin
      queue_room = int'(queue_need) < STORE_QUEUE_DEPTH;
      queue_room_less = int'(queue_need) < STORE_QUEUE_DEPTH - 1;
    end else begin
      queue_room = int'(queue_need) <= STORE_QUEUE_DEPTH;
      queue_room_less = int'(queue_need) < STORE_QUEUE_DEPTH;
    end
    sweep_room = sweep_need <= 3'd2;
    sweep_room_less = sweep_need < 3'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      ready_before <= 1'b0;
      hole_count <= '0;
      idle <= 1'b1;
    end else begin
      if (req_valid && (req_kind == KIND_REQUEST)) begin
        req_ready <= queue_room_less && sweep_room && !hole;
      end else if (req_valid && (req_kind == KIND_SWEEP)) begin
        req_ready <= queue_room && sweep_room_less && !hole;
      end else begin
        req_ready <= queue_room && sweep_room && !hole;
      end
      ready_before <= req_ready;
      if (!engine_wants || engine_moved || hole) begin
        hole_count <= '0;
      end else begin
        hole_count <= hole_count + 1'b1;
      end
      idle <= !(req_valid || s3_valid || s3_retry || s4_on_time || s4_grant || s5_on_time || s5_grant
                || (|engine_late) || rsp_valid || done_valid || (queue_count != '0) || miss_busy
                || (skid_count != '0) || writeback_busy || rmw_busy);
    end
  end

endmodule
