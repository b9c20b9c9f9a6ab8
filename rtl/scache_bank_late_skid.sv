// Skid of late beats at S6, shared by both ports. Entries 0 and 1 hold a whole half-line row, and entries 2
// and 3 only the doubleword that a beat of 4 or 8 bytes returns, which is every atomic's. A grant takes the
// oldest beat of its port, which an age matrix finds. A new beat takes an entry that is free after this
// cycle's grant, a narrow one first when the beat fits. The beat counts of each port go back to the bank,
// which uses them to pick the port whose beat a shared slot takes.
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
  input  logic         next_grant,
  input  logic         next_port,
  output logic         next_leaves,
  input  logic [1:0]   covered_one,
  input  logic [1:0]   covered_two,
  output logic         beat_valid,
  output logic [4:0]   beat_wave,
  output logic [6:0]   beat_dest,
  output logic [4:0]   beat_align,
  output logic [255:0] beat_data,

  output logic [2:0]   count,
  output logic [1:0]   wide_count,
  output logic         wide_leaving,
  output logic [1:0]   late_valid,
  output logic [1:0][2:0] beats
);

  localparam int ENTRIES = 4;
  localparam int WIDE = 2;

  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              entry_port;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_before;
  logic [4:0]                      entry_wave [ENTRIES];
  logic [6:0]                      entry_dest [ENTRIES];
  logic [4:0]                      entry_align [ENTRIES];
  logic [255:0]                    entry_data [ENTRIES];

  logic [ENTRIES-1:0]              match;
  logic [ENTRIES-1:0]              oldest;
  logic [ENTRIES-1:0]              remove;
  logic [ENTRIES-1:0]              free;
  logic [ENTRIES-1:0]              valid_next;
  logic [ENTRIES-1:0]              port_next;
  logic [ENTRIES-1:0]              target;
  logic                            insert_narrow;
  logic [4:0]                      narrow_align;
  logic [63:0]                     narrow_data;
  logic [1:0][2:0]                 port_beats;
  logic [1:0]                      show_next;

  // grant choice
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = entry_valid[entry] && (entry_port[entry] == grant_port);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest[entry] = match[entry] && !(|(match & entry_before[entry]));
    end
    beat_valid = grant && (|match);
    remove = beat_valid ? oldest : '0;
    beat_wave = '0;
    beat_dest = '0;
    beat_align = '0;
    beat_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      beat_wave = beat_wave | (entry_wave[entry] & {5{oldest[entry]}});
      beat_dest = beat_dest | (entry_dest[entry] & {7{oldest[entry]}});
      beat_align = beat_align | (entry_align[entry] & {5{oldest[entry]}});
      beat_data = beat_data | (entry_data[entry] & {256{oldest[entry]}});
    end
    wide_leaving = |remove[WIDE-1:0];
    next_leaves = next_grant && (|(entry_valid & ~remove & (next_port ? entry_port : ~entry_port)));
  end

  // The credit checks at issue keep an entry free for every beat in flight, and a wide one for every beat in
  // flight ahead of a wide beat, counting a beat that leaves in the cycle of the check. An insert may
  // therefore take the entry that a grant frees in the same cycle.
  always_comb begin
    free = entry_valid & ~remove;
    free = ~free;
    insert_narrow = !insert_align[4];
    target = '0;
    for (int entry = WIDE - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        target = ENTRIES'(1) << entry;
      end
    end
    if (insert_narrow) begin
      for (int entry = ENTRIES - 1; entry >= WIDE; entry--) begin
        if (free[entry]) begin
          target = ENTRIES'(1) << entry;
        end
      end
    end
    if (!insert) begin
      target = '0;
    end
    valid_next = (entry_valid & ~remove) | target;
    port_next = entry_port;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (target[entry]) begin
        port_next[entry] = insert_port;
      end
    end
    count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      count = count + 3'(entry_valid[entry]);
    end
    wide_count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  end

  // A narrow entry keeps the doubleword that the beat's word falls in, so its word moves to doubleword 0
  always_comb begin
    narrow_data = insert_data[64*insert_align[2:1] +: 64];
    narrow_align = {insert_align[4:3], 2'd0, insert_align[0]};
  end

  // A port's beats are shown to the top only beyond those that slots already in the bank will take
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      port_beats[port] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        port_beats[port] = port_beats[port] + 3'(valid_next[entry] && (port_next[entry] == 1'(port)));
      end
      show_next[port] = port_beats[port] > (3'(covered_one[port]) + 3'({covered_two[port], 1'b0}));
    end
  end

  assign beats = port_beats;

  // A new entry is younger than every entry still valid after this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_port <= '0;
      entry_before <= '0;
      late_valid <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_port <= port_next;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (target[entry]) begin
          entry_before[entry] <= entry_valid & ~remove;
        end else begin
          entry_before[entry] <= entry_before[entry] & ~target;
        end
      end
      late_valid <= show_next;
    end
  end

  // beat payload
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       entry_clk;
    logic [4:0] wave;
    logic [6:0] dest;
    logic [4:0] align;

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (target[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (entry < WIDE) begin : g_wide
      logic [255:0] data;

      always_ff @(posedge entry_clk) begin
        wave <= insert_wave;
        dest <= insert_dest;
        align <= insert_align;
        data <= insert_data;
      end

      assign entry_data[entry] = data;
    end else begin : g_narrow
      logic [63:0] data;

      always_ff @(posedge entry_clk) begin
        wave <= insert_wave;
        dest <= insert_dest;
        align <= narrow_align;
        data <= narrow_data;
      end

      assign entry_data[entry] = {192'd0, data};
    end

    assign entry_wave[entry] = wave;
    assign entry_dest[entry] = dest;
    assign entry_align[entry] = align;
  end

endmodule
