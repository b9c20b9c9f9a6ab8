// Tags, valid and dirty summary bits of the 64 lines, and a three-bit tree pseudo-LRU per set. The four ways of
// the S3 set are compared at once; the same read gives the victim of a miss and the line of a sweep slot.
module scache_bank_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lookup of the S3 slot
  input  logic [26:0] lookup_tag,
  input  logic [3:0]  lookup_set,
  input  logic [15:0] lookup_select,
  output logic [3:0]  hit_ways,

  // victim choice
  input  logic [3:0]  busy_ways,
  output logic        victim_available,
  output logic [1:0]  victim_way,
  output logic        victim_dirty,
  output logic [26:0] victim_tag,

  // sweep line in the lookup set
  input  logic [1:0]  query_way,
  output logic        query_dirty,
  output logic [26:0] query_tag,

  // updates in the lookup set
  input  logic        touch,
  input  logic [1:0]  touch_way,
  input  logic        allocate,
  input  logic        query_invalidate,

  // updates by row
  input  logic        fill_complete,
  input  logic [5:0]  fill_row,
  input  logic [26:0] fill_tag,
  input  logic        mark_dirty,
  input  logic [5:0]  mark_row,
  input  logic        clean,
  input  logic        clean_invalidate,
  input  logic [5:0]  clean_row
);

  logic [63:0] line_valid;
  logic [63:0] line_dirty;
  logic [2:0]  set_lru [16];
  logic [26:0] line_tag [64];

  logic [26:0] way_tag [4];
  logic [3:0]  way_valid;
  logic [3:0]  way_dirty;
  logic [2:0]  lru;
  logic [3:0]  available;
  logic [3:0]  empty;
  logic        right_side;
  logic [5:0]  victim_row;
  logic [5:0]  query_row;
  logic [63:0] valid_next;
  logic [63:0] dirty_next;
  logic [2:0]  lru_next;

  // Read of the lookup set, as an AND-OR over a one-hot set select that S3 registers beside the set, so that
  // no decode stands between the S3 register and the tag compare.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_tag[way] = '0;
      way_valid[way] = 1'b0;
      way_dirty[way] = 1'b0;
      for (int set = 0; set < 16; set++) begin
        way_tag[way] = way_tag[way] | ({27{lookup_select[set]}} & line_tag[4*set + way]);
        way_valid[way] = way_valid[way] | (lookup_select[set] && line_valid[4*set + way]);
        way_dirty[way] = way_dirty[way] | (lookup_select[set] && line_dirty[4*set + way]);
      end
      hit_ways[way] = way_valid[way] && (way_tag[way] == lookup_tag);
    end
    lru = set_lru[lookup_set];
  end

  // Victim: an invalid way first, else the pseudo-LRU way, stepping around ways that are busy at each level
  // of the tree.
  always_comb begin
    available = ~busy_ways;
    empty = available & ~way_valid;
    victim_available = |available;
    right_side = (available[2] || available[3]) && (lru[0] || !(available[0] || available[1]));
    if (|empty) begin
      victim_way = empty[0] ? 2'd0 : empty[1] ? 2'd1 : empty[2] ? 2'd2 : 2'd3;
    end else if (right_side) begin
      victim_way = (available[3] && (lru[2] || !available[2])) ? 2'd3 : 2'd2;
    end else begin
      victim_way = (available[1] && (lru[1] || !available[0])) ? 2'd1 : 2'd0;
    end
    victim_dirty = way_valid[victim_way] && way_dirty[victim_way];
    victim_tag = way_tag[victim_way];
    victim_row = {lookup_set, victim_way};
    query_dirty = way_valid[query_way] && way_dirty[query_way];
    query_tag = way_tag[query_way];
    query_row = {lookup_set, query_way};
  end

  // Each tree bit points at the side to replace next, so a touch points it away from the touched way.
  always_comb begin
    lru_next = lru;
    lru_next[0] = !touch_way[1];
    if (touch_way[1]) begin
      lru_next[2] = !touch_way[0];
    end else begin
      lru_next[1] = !touch_way[0];
    end
  end

  always_comb begin
    valid_next = line_valid;
    dirty_next = line_dirty;
    if (allocate) begin
      valid_next[victim_row] = 1'b0;
      dirty_next[victim_row] = 1'b0;
    end
    if (query_invalidate) begin
      valid_next[query_row] = 1'b0;
    end
    if (clean) begin
      dirty_next[clean_row] = 1'b0;
    end
    if (clean && clean_invalidate) begin
      valid_next[clean_row] = 1'b0;
    end
    if (mark_dirty) begin
      dirty_next[mark_row] = 1'b1;
    end
    if (fill_complete) begin
      valid_next[fill_row] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_dirty <= '0;
      for (int set = 0; set < 16; set++) begin
        set_lru[set] <= '0;
      end
    end else begin
      line_valid <= valid_next;
      line_dirty <= dirty_next;
      if (touch) begin
        set_lru[lookup_set] <= lru_next;
      end
    end
  end

  // tag of each line, written when its fill completes
  for (genvar line = 0; line < 64; line++) begin : g_line
    logic        line_clk;
    logic [26:0] tag;

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_complete && (fill_row == 6'(line))),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      tag <= fill_tag;
    end

    assign line_tag[line] = tag;
  end

endmodule
