// Two-entry skid of late beats at S6. A grant takes the oldest beat of its port.
module scache_bank_late_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         insert,
  input  logic         insert_port,
  input  logic [4:0]   insert_wave,
  input  logic [6:0]   insert_dest,
  input  logic [4:0]   insert_align,
  input  logic [255:0] insert_data,

  input  logic         grant,
  input  logic         grant_port,
  output logic         beat_valid,
  output logic [4:0]   beat_wave,
  output logic [6:0]   beat_dest,
  output logic [4:0]   beat_align,
  output logic [255:0] beat_data,

  output logic [1:0]   count,
  output logic [1:0]   late_valid
);

  logic [1:0]   entry_valid;
  logic [1:0]   entry_port;
  logic         older;
  logic [4:0]   entry_wave [2];
  logic [6:0]   entry_dest [2];
  logic [4:0]   entry_align [2];
  logic [255:0] entry_data [2];

  logic [1:0]   match;
  logic         chosen;
  logic [1:0]   remove;
  logic         target;
  logic [1:0]   valid_next;
  logic [1:0]   port_next;
  logic         older_next;

  // grant choice
  always_comb begin
    match[0] = entry_valid[0] && (entry_port[0] == grant_port);
    match[1] = entry_valid[1] && (entry_port[1] == grant_port);
    chosen = match[older] ? older : !older;
    beat_valid = grant && (|match);
    beat_wave = entry_wave[chosen];
    beat_dest = entry_dest[chosen];
    beat_align = entry_align[chosen];
    beat_data = entry_data[chosen];
    remove = '0;
    if (beat_valid) begin
      remove[chosen] = 1'b1;
    end
  end

  // The credit check at issue keeps one entry free for every beat in flight, so an insert never waits for
  // the removal in the same cycle.
  always_comb begin
    target = entry_valid[0];
    valid_next = entry_valid & ~remove;
    port_next = entry_port;
    if (insert) begin
      valid_next[target] = 1'b1;
      port_next[target] = insert_port;
    end
    older_next = older;
    if (insert) begin
      older_next = valid_next[!target] ? !target : target;
    end else if (remove[older]) begin
      older_next = !older;
    end
    count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_port <= '0;
      older <= 1'b0;
      late_valid <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_port <= port_next;
      older <= older_next;
      late_valid[0] <= (valid_next[0] && !port_next[0]) || (valid_next[1] && !port_next[1]);
      late_valid[1] <= (valid_next[0] && port_next[0]) || (valid_next[1] && port_next[1]);
    end
  end

  // beat payload
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [4:0]   wave;
    logic [6:0]   dest;
    logic [4:0]   align;
    logic [255:0] data;

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (insert && (target == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      wave <= insert_wave;
      dest <= insert_dest;
      align <= insert_align;
      data <= insert_data;
    end

    assign entry_wave[entry] = wave;
    assign entry_dest[entry] = dest;
    assign entry_align[entry] = align;
    assign entry_data[entry] = data;
  end

endmodule
