// Miss queue: up to four line fetches in flight, each holding its victim way. An entry first hands a dirty
// victim to the write-back buffer, then sends the read request of its line, then waits for both fill beats.
// The entry index is the L2 request ID of the read and names the entry in the fill beats.
module scache_bank_miss_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // line of the S3 slot
  input  logic [26:0] lookup_tag,
  input  logic [3:0]  lookup_set,
  output logic        lookup_hit,
  output logic [1:0]  lookup_index,
  output logic [1:0]  lookup_way,
  output logic [3:0]  busy_ways,
  output logic        full,
  output logic [1:0]  free_index,

  // allocation
  input  logic        prepare,
  input  logic        allocate,
  input  logic [1:0]  victim_way,
  input  logic [26:0] victim_tag,
  input  logic        victim_dirty,

  // fill beat
  input  logic        fill,
  input  logic [1:0]  fill_index,
  input  logic        fill_half,
  output logic [5:0]  fill_row,
  output logic [26:0] fill_tag,
  output logic        fill_complete,

  // victim write-back
  output logic        writeback_valid,
  output logic [1:0]  writeback_index,
  output logic [5:0]  writeback_row,
  output logic [30:0] writeback_line,
  input  logic        writeback_read,
  input  logic        writeback_sent,
  input  logic [1:0]  writeback_sent_index,
  output logic        writeback_pending,

  // L2 read request
  output logic        request_valid,
  output logic [1:0]  request_index,
  output logic [30:0] request_line,
  input  logic        request_taken,

  output logic        busy
);

  localparam logic [1:0] STATE_WRITEBACK = 2'd0;
  localparam logic [1:0] STATE_SENDING = 2'd1;
  localparam logic [1:0] STATE_REQUEST = 2'd2;
  localparam logic [1:0] STATE_FILL = 2'd3;

  logic [3:0]  entry_valid;
  logic [1:0]  entry_state [4];
  logic [1:0]  entry_received [4];
  logic [26:0] entry_tag [4];
  logic [3:0]  entry_set [4];
  logic [1:0]  entry_way [4];
  logic [26:0] entry_victim_tag [4];

  logic [3:0]  line_match;
  logic [3:0]  writeback_wait;
  logic [3:0]  request_wait;

  // lookup
  always_comb begin
    busy_ways = '0;
    lookup_index = '0;
    free_index = '0;
    writeback_index = '0;
    request_index = '0;
    for (int entry = 3; entry >= 0; entry--) begin
      line_match[entry] = entry_valid[entry] && (entry_tag[entry] == lookup_tag) && (entry_set[entry] == lookup_set);
      writeback_wait[entry] = entry_valid[entry] && (entry_state[entry] == STATE_WRITEBACK);
      request_wait[entry] = entry_valid[entry] && (entry_state[entry] == STATE_REQUEST);
      if (entry_valid[entry] && (entry_set[entry] == lookup_set)) begin
        busy_ways[entry_way[entry]] = 1'b1;
      end
      if (line_match[entry]) begin
        lookup_index = 2'(entry);
      end
      if (!entry_valid[entry]) begin
        free_index = 2'(entry);
      end
      if (writeback_wait[entry]) begin
        writeback_index = 2'(entry);
      end
      if (request_wait[entry]) begin
        request_index = 2'(entry);
      end
    end
    lookup_hit = |line_match;
    lookup_way = entry_way[lookup_index];
    full = &entry_valid;
    busy = |entry_valid;
  end

  // fill beat, write-back and read request
  always_comb begin
    fill_row = {entry_set[fill_index], entry_way[fill_index]};
    fill_tag = entry_tag[fill_index];
    fill_complete = fill && entry_received[fill_index][!fill_half];
    writeback_valid = |writeback_wait;
    writeback_row = {entry_set[writeback_index], entry_way[writeback_index]};
    writeback_line = {entry_victim_tag[writeback_index], entry_set[writeback_index]};
    writeback_pending = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      if (entry_valid[entry] && ((entry_state[entry] == STATE_WRITEBACK) || (entry_state[entry] == STATE_SENDING))) begin
        writeback_pending = 1'b1;
      end
    end
    request_valid = |request_wait;
    request_line = {entry_tag[request_index], entry_set[request_index]};
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int entry = 0; entry < 4; entry++) begin
        entry_state[entry] <= STATE_WRITEBACK;
        entry_received[entry] <= '0;
      end
    end else begin
      if (allocate) begin
        entry_valid[free_index] <= 1'b1;
        entry_state[free_index] <= victim_dirty ? STATE_WRITEBACK : STATE_REQUEST;
        entry_received[free_index] <= '0;
      end
      if (writeback_read) begin
        entry_state[writeback_index] <= STATE_SENDING;
      end
      if (writeback_sent) begin
        entry_state[writeback_sent_index] <= STATE_REQUEST;
      end
      if (request_taken) begin
        entry_state[request_index] <= STATE_FILL;
      end
      if (fill) begin
        entry_received[fill_index][fill_half] <= 1'b1;
      end
      if (fill_complete) begin
        entry_valid[fill_index] <= 1'b0;
      end
    end
  end

  // line and victim of a new entry, written into the free entry at every lookup
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [26:0] tag;
    logic [3:0]  set;
    logic [1:0]  way;
    logic [26:0] old_tag;

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (prepare && !full && (free_index == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= lookup_tag;
      set <= lookup_set;
      way <= victim_way;
      old_tag <= victim_tag;
    end

    assign entry_tag[entry] = tag;
    assign entry_set[entry] = set;
    assign entry_way[entry] = way;
    assign entry_victim_tag[entry] = old_tag;
  end

endmodule
