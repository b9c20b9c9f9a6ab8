// Read-modify-write of half-line rows for stores and atomics, with three merge buffers. A read is issued into a
// free buffer; two cycles later its row, registered at S5, or the newest buffer of the same {set, way, half}
// that was still unwritten at the read, is merged with the store bytes or the atomic result and kept until it
// is written. A second atomic on the row thus takes the first one's result in the following cycle. Buffers are
// written in the order of their reads, so a row merged twice ends with the later merge.
module scache_bank_rmw #(
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // read issue
  input  logic                  issue,
  input  logic [5:0]            issue_row,
  input  logic                  issue_half,
  input  logic [INDEX_BITS-1:0] issue_entry,
  input  logic [4:0]            issue_op,
  input  logic [2:0]            issue_word,
  input  logic [63:0]           issue_data,
  input  logic [7:0]            issue_bytes,
  input  logic [4:0]            issue_wave,
  output logic                  buffer_free,

  // S5 rows of the two macros
  input  logic [255:0]          read_row0,
  input  logic [255:0]          read_row1,
  output logic [255:0]          old_row,

  // write of the oldest merged row
  output logic                  write_valid,
  output logic                  write_half,
  output logic [5:0]            write_row,
  output logic [255:0]          write_data,
  output logic [INDEX_BITS-1:0] write_entry,
  output logic [4:0]            write_wave,
  output logic [63:0]           write_dirty,
  input  logic                  write,

  output logic                  busy
);

  localparam int BUFFERS = 3;
  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_READ = 2'd1;
  localparam logic [1:0] BUFFER_MERGED = 2'd2;
  localparam logic [4:0] OP_STORE = 5'h04;

  // buffers
  logic [1:0]            buffer_state [BUFFERS];
  logic [BUFFERS-1:0]    buffer_newer [BUFFERS];
  logic [BUFFERS-2:0]    newer_stored [BUFFERS];
  logic [5:0]            buffer_row [BUFFERS];
  logic [BUFFERS-1:0]    buffer_half;
  logic [INDEX_BITS-1:0] buffer_entry [BUFFERS];
  logic [4:0]            buffer_wave [BUFFERS];
  logic [1:0]            buffer_dword [BUFFERS];
  logic [7:0]            buffer_bytes [BUFFERS];
  logic [255:0]          buffer_data [BUFFERS];

  // read in flight, then merge
  logic                  read_valid;
  logic [1:0]            read_buffer;
  logic                  read_forward;
  logic [1:0]            read_source;
  logic                  read_half;
  logic [4:0]            read_op;
  logic [2:0]            read_word;
  logic [63:0]           read_operand;
  logic [7:0]            read_bytes;
  logic                  merge_valid;
  logic [1:0]            merge_buffer;
  logic                  merge_forward;
  logic [1:0]            merge_source;
  logic                  merge_half;
  logic [4:0]            merge_op;
  logic [2:0]            merge_word;
  logic [63:0]           merge_operand;
  logic [7:0]            merge_bytes;

  logic [BUFFERS-1:0]    taken;
  logic [BUFFERS-1:0]    same_row;
  logic [1:0]            target;
  logic                  forward;
  logic [1:0]            source;
  logic [1:0]            oldest;
  logic [63:0]           old_dword;
  logic [63:0]           atomic_dword;
  logic [63:0]           byte_mask;
  logic [63:0]           new_dword;
  logic [255:0]          new_row;
  logic [5:0]            write_byte;

  // Read order of the buffers; a buffer is never newer than itself, so only the other buffers' bits are stored.
  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int other = 0; other < BUFFERS; other++) begin
        if (other == buffer) begin
          buffer_newer[buffer][other] = 1'b0;
        end else begin
          buffer_newer[buffer][other] = newer_stored[buffer][(other > buffer) ? other - 1 : other];
        end
      end
    end
  end

  // Issue into a free buffer. A buffer that is not free at the read has not been written before it, so the
  // newest such buffer of the same row holds a newer row than the macro.
  always_comb begin
    target = '0;
    oldest = '0;
    for (int buffer = BUFFERS - 1; buffer >= 0; buffer--) begin
      taken[buffer] = buffer_state[buffer] != BUFFER_FREE;
      if (!taken[buffer]) begin
        target = 2'(buffer);
      end
    end
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (taken[buffer] && !(|(taken & buffer_newer[buffer]))) begin
        oldest = 2'(buffer);
      end
    end
    buffer_free = !(&taken);
    busy = |taken;
  end

  always_comb begin
    source = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      same_row[buffer] = taken[buffer] && (buffer_row[buffer] == issue_row) && (buffer_half[buffer] == issue_half);
    end
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (same_row[buffer] && !(|(same_row & ~buffer_newer[buffer] & ~(BUFFERS'(1) << buffer)))) begin
        source = 2'(buffer);
      end
    end
    forward = |same_row;
  end

  // merge
  always_comb begin
    if (merge_forward) begin
      old_row = buffer_data[merge_source];
    end else if (merge_half) begin
      old_row = read_row1;
    end else begin
      old_row = read_row0;
    end
    old_dword = '0;
    for (int dword = 0; dword < 4; dword++) begin
      if (merge_word[2:1] == 2'(dword)) begin
        old_dword = old_row[64*dword +: 64];
      end
    end
  end

  scache_bank_atomic_alu u_alu (
    .op        (merge_op),
    .upper     (merge_word[0]),
    .old_dword (old_dword),
    .operand   (merge_operand),
    .new_dword (atomic_dword)
  );

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      byte_mask[8*byte_index +: 8] = {8{merge_bytes[byte_index]}};
    end
    if (merge_op == OP_STORE) begin
      new_dword = (merge_operand & byte_mask) | (old_dword & ~byte_mask);
    end else begin
      new_dword = atomic_dword;
    end
    // One select a doubleword, since Yosys turns a variable part-select on the left into shifts that simulate wrongly
    new_row = old_row;
    for (int dword = 0; dword < 4; dword++) begin
      if (merge_word[2:1] == 2'(dword)) begin
        new_row[64*dword +: 64] = new_dword;
      end
    end
  end

  // write of the oldest buffer
  always_comb begin
    write_valid = buffer_state[oldest] == BUFFER_MERGED;
    write_half = buffer_half[oldest];
    write_row = buffer_row[oldest];
    write_data = buffer_data[oldest];
    write_entry = buffer_entry[oldest];
    write_wave = buffer_wave[oldest];
    write_byte = {buffer_half[oldest], buffer_dword[oldest], 3'd0};
    write_dirty = 64'(buffer_bytes[oldest]) << write_byte;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        buffer_state[buffer] <= BUFFER_FREE;
        newer_stored[buffer] <= '0;
      end
    end else begin
      read_valid <= issue;
      merge_valid <= read_valid;
      if (issue) begin
        buffer_state[target] <= BUFFER_READ;
        for (int buffer = 0; buffer < BUFFERS; buffer++) begin
          for (int other = 0; other < BUFFERS - 1; other++) begin
            if (buffer == int'(target)) begin
              newer_stored[buffer][other] <= taken[(other >= buffer) ? other + 1 : other];
            end else if (((other >= buffer) ? other + 1 : other) == int'(target)) begin
              newer_stored[buffer][other] <= 1'b0;
            end
          end
        end
      end
      if (merge_valid) begin
        buffer_state[merge_buffer] <= BUFFER_MERGED;
      end
      if (write) begin
        buffer_state[oldest] <= BUFFER_FREE;
      end
    end
  end

  // merge operands and buffer fields, taken at issue
  always_ff @(posedge clk) begin
    if (issue) begin
      read_buffer <= target;
      read_forward <= forward;
      read_source <= source;
      read_half <= issue_half;
      read_op <= issue_op;
      read_word <= issue_word;
      read_operand <= issue_data;
      read_bytes <= issue_bytes;
      buffer_row[target] <= issue_row;
      buffer_half[target] <= issue_half;
      buffer_entry[target] <= issue_entry;
      buffer_wave[target] <= issue_wave;
      buffer_dword[target] <= issue_word[2:1];
      buffer_bytes[target] <= issue_bytes;
    end
    if (read_valid) begin
      merge_buffer <= read_buffer;
      merge_forward <= read_forward;
      merge_source <= read_source;
      merge_half <= read_half;
      merge_op <= read_op;
      merge_word <= read_word;
      merge_operand <= read_operand;
      merge_bytes <= read_bytes;
    end
  end

  // merged rows
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    logic         buffer_clk;
    logic [255:0] data;

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (merge_valid && (merge_buffer == 2'(buffer))),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data <= new_row;
    end

    assign buffer_data[buffer] = data;
  end

endmodule
