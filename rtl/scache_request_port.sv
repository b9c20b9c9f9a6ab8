// Request port (S1): a two-entry skid whose head is offered to the request crossbar
//
// An accepted request is written into the skid at the accepting edge and can leave for its bank's S2 register at
// the next edge. ready is a flop that stays high while the skid has room for one more request. Unknown opcodes
// and misaligned loads and atomics are marked bad on entry and dropped when they reach the head. Each entry
// counts the other port's older requests that still wait, so the crossbar can keep acceptance order between ports.
module scache_request_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [39:0] req_addr,
  input  logic [63:0] req_data,
  input  logic [7:0]  req_be,
  input  logic [4:0]  req_op,
  input  logic [4:0]  req_wave,
  input  logic [6:0]  req_dest,

  input  logic        close_next,
  input  logic        withhold,

  output logic        store_accept,

  output logic        bad_taken,
  output logic [39:0] bad_addr,
  output logic [4:0]  bad_wave,
  output logic [4:0]  bad_op,

  output logic        head_valid,
  output logic        head_bad,
  output logic [39:0] head_addr,
  output logic [63:0] head_data,
  output logic [7:0]  head_be,
  output logic [4:0]  head_op,
  output logic [4:0]  head_wave,
  output logic [6:0]  head_dest,
  output logic [1:0]  head_older,
  input  logic        head_launch,

  output logic        second_bad,
  output logic [2:0]  second_bank,

  output logic        leave,
  output logic [1:0]  count,
  input  logic        other_leave,
  input  logic [1:0]  other_count
);

  // Decode at the port
  logic       unknown_op;
  logic       update_op;
  logic [4:0] align_mask;
  logic       misaligned;
  logic       bad;
  logic       accept;

  always_comb begin
    unknown_op = (req_op[4:3] == 2'b01);
    update_op = req_op[4] | (req_op[4:2] == 3'b001);
    if (req_op[4]) begin
      align_mask = req_op[3] ? 5'b00111 : 5'b00011;
    end else begin
      case (req_op[2:0])
        3'd0: align_mask = 5'b00011;
        3'd1: align_mask = 5'b00111;
        3'd2: align_mask = 5'b01111;
        3'd3: align_mask = 5'b11111;
        3'd4: align_mask = 5'b00000;
        3'd5: align_mask = 5'b00011;
        3'd6: align_mask = 5'b00111;
        default: align_mask = 5'b00011;
      endcase
    end
    misaligned = |(req_addr[4:0] & align_mask);
    bad = unknown_op | misaligned;
  end

  logic ready_q;

  assign req_ready = ready_q & rst_n;
  assign accept = req_valid & req_ready;
  assign store_accept = accept & update_op & ~bad;

  // Skid
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count_kept;

  // head_launch follows a bank's req_ready and arrives late, so leave is kept to the last gates before the
  // count and ready flops.
  assign head_valid = (count != 2'd0);
  assign leave = head_valid & (head_launch | head_bad);
  assign count_kept = count + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      ready_q <= ((count_kept != 2'd2) | leave) & ~close_next & ~withhold;
      count <= count_kept - {1'b0, leave};
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (leave) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Older requests of the other port
  // A new entry takes the other port's count from before the edge. The other port's departures are registered
  // and taken off one edge late, which keeps them out of the crossbar's critical path. That port leaves in its
  // own order, so each departure while the count is above zero is one of the older requests.
  logic       other_left_q;
  logic [1:0] entry_older [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_left_q <= 1'b0;
    end else begin
      other_left_q <= other_leave;
    end
  end

  function automatic logic [1:0] settle_older(input logic [1:0] older, input logic left);
    if (left && older != 2'd0) begin
      settle_older = older - 2'd1;
    end else begin
      settle_older = older;
    end
  endfunction

  // Entries
  logic        entry_bad [2];
  logic [39:0] entry_addr [2];
  logic [63:0] entry_data [2];
  logic [7:0]  entry_be [2];
  logic [4:0]  entry_op [2];
  logic [4:0]  entry_wave [2];
  logic [6:0]  entry_dest [2];

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic        entry_write;
    logic        entry_clk;
    logic [1:0]  older;
    logic        bad_q;
    logic [39:0] addr_q;
    logic [63:0] data_q;
    logic [7:0]  be_q;
    logic [4:0]  op_q;
    logic [4:0]  wave_q;
    logic [6:0]  dest_q;

    assign entry_write = accept & (write_pointer == 1'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older <= 2'd0;
      end else if (entry_write) begin
        older <= other_count;
      end else begin
        older <= settle_older(older, other_left_q);
      end
    end

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bad_q <= bad;
      addr_q <= req_addr;
      data_q <= req_data;
      be_q <= req_be;
      op_q <= req_op;
      wave_q <= req_wave;
      dest_q <= req_dest;
    end

    assign entry_older[entry] = settle_older(older, other_left_q);
    assign entry_bad[entry] = bad_q;
    assign entry_addr[entry] = addr_q;
    assign entry_data[entry] = data_q;
    assign entry_be[entry] = be_q;
    assign entry_op[entry] = op_q;
    assign entry_wave[entry] = wave_q;
    assign entry_dest[entry] = dest_q;
  end

  // Head
  assign head_older = entry_older[read_pointer];
  assign head_bad = entry_bad[read_pointer];
  assign head_addr = entry_addr[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign head_be = entry_be[read_pointer];
  assign head_op = entry_op[read_pointer];
  assign head_wave = entry_wave[read_pointer];
  assign head_dest = entry_dest[read_pointer];

  // The entry behind the head, for the other port's order check
  assign second_bad = entry_bad[~read_pointer];
  assign second_bank = entry_addr[~read_pointer][8:6];

  // The entry written last, for the error capture in the cycle after a bad request was accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_taken <= 1'b0;
    end else begin
      bad_taken <= accept & bad;
    end
  end

  assign bad_addr = entry_addr[~write_pointer];
  assign bad_wave = entry_wave[~write_pointer];
  assign bad_op = entry_op[~write_pointer];

endmodule
