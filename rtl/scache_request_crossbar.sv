// Request crossbar (S2): one slot per bank and cycle into the bank's S2 register
//
// A bank's slot goes to the fill beat booked for an L2 response, else a late-beat grant, else a sweep line, else a
// port head, and heads and sweep lines only while the bank's req_ready is high. A grant gives way to a store or
// atomic head unless it is urgent, and such a slot may carry the other port's late beat. A head never enters a
// bank while the other port still holds an older request for that bank, so requests reach each bank in
// acceptance order. Two heads of the same age for one bank alternate, and a head that cannot go stays in its skid.
module scache_request_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       s1_valid,
  input  logic [1:0]       s1_bad,
  input  logic [1:0][39:0] s1_addr,
  input  logic [1:0][63:0] s1_data,
  input  logic [1:0][7:0]  s1_be,
  input  logic [1:0][4:0]  s1_op,
  input  logic [1:0][4:0]  s1_wave,
  input  logic [1:0][6:0]  s1_dest,
  input  logic [1:0][1:0]  s1_older,
  input  logic [1:0]       s1_second_bad,
  input  logic [1:0][2:0]  s1_second_bank,
  output logic [1:0]       s1_launch,

  input  logic [7:0]       fill_book,
  input  logic [7:0]       grant_valid,
  input  logic [7:0]       grant_port,
  input  logic [7:0]       grant_urgent,
  output logic [7:0]       grant_landed,
  input  logic [1:0]       hold,
  input  logic [7:0]       sweep_want,
  input  logic [7:0][5:0]  sweep_line,
  input  logic             sweep_invalidate,
  output logic [7:0]       sweep_launch,

  input  logic [7:0]       bank_req_ready,
  output logic [7:0]       bank_req_valid,
  output logic [7:0][1:0]  bank_req_kind,
  output logic [7:0]       bank_req_port,
  output logic [7:0]       bank_req_share,
  output logic [7:0][4:0]  bank_req_op,
  output logic [7:0][36:0] bank_req_addr,
  output logic [7:0][63:0] bank_req_data,
  output logic [7:0][7:0]  bank_req_be,
  output logic [7:0][4:0]  bank_req_wave,
  output logic [7:0][6:0]  bank_req_dest,
  output logic [7:0][5:0]  bank_req_line,
  output logic [7:0]       bank_req_invalidate,
  output logic [7:0]       bank_fill_valid,

  output logic             s2_empty
);

  localparam logic [1:0] KindRequest = 2'd0;
  localparam logic [1:0] KindFill = 2'd1;
  localparam logic [1:0] KindSweep = 2'd2;
  localparam logic [1:0] KindGrant = 2'd3;

  // Heads
  // Every term of the choice except req_ready comes from flops. req_ready arrives late over the array, so it
  // enters last, as a select by the head's own bank.
  logic [1:0][2:0] head_bank;
  logic [1:0]      eligible;
  logic            same_bank;
  logic            tie;
  logic            tie_turn;
  logic            port0_first;
  logic [7:0]      slot_open;
  logic [7:0]      slot_open_write;
  logic [1:0]      waits_for_older;
  logic [1:0]      go;
  logic [1:0]      bank_ready;
  logic [1:0][7:0] go_bank;
  logic [7:0]      port_slot;
  logic [7:0]      port1_slot;
  logic [1:0]      head_write;
  logic [1:0]      port_granted;
  logic [1:0][7:0] quiet;
  logic [7:0]      share;
  logic            tie_resolved;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      head_bank[port] = s1_addr[port][8:6];
      eligible[port] = s1_valid[port] & ~s1_bad[port] & ~hold[port];
      head_write[port] = s1_op[port][4:2] != 3'b000;
    end
    same_bank = (head_bank[0] == head_bank[1]);
    // A load may return on time, so only a store or atomic can take a slot from a grant: its own slot then
    // carries a late beat, and the grant, which only costs a cycle, comes again as urgent.
    slot_open = ~fill_book & ~grant_valid & ~sweep_want;
    slot_open_write = ~fill_book & ~grant_urgent & ~sweep_want;
  end

  // s1_older counts the other port's older requests still waiting, which are at most its head and the entry
  // behind that. A zero on both sides is a tie.
  assign tie = (s1_older[0] == 2'd0) & (s1_older[1] == 2'd0);
  assign port0_first = tie & ~tie_turn;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      waits_for_older[port] =
          ((s1_older[port] != 2'd0) & ~s1_bad[1 - port] & (head_bank[1 - port] == head_bank[port]))
        | ((s1_older[port] == 2'd2) & ~s1_second_bad[1 - port] & (s1_second_bank[1 - port] == head_bank[port]));
    end
    go[0] = eligible[0] & (head_write[0] ? slot_open_write[head_bank[0]] : slot_open[head_bank[0]])
          & ~waits_for_older[0] & (~eligible[1] | ~same_bank | ~tie | port0_first);
    go[1] = eligible[1] & (head_write[1] ? slot_open_write[head_bank[1]] : slot_open[head_bank[1]])
          & ~waits_for_older[1] & (~eligible[0] | ~same_bank | ~tie | ~port0_first);
    for (int port = 0; port < 2; port++) begin
      bank_ready[port] = bank_req_ready[head_bank[port]];
      s1_launch[port] = go[port] & bank_ready[port];
      for (int bank = 0; bank < 8; bank++) begin
        go_bank[port][bank] = go[port] & (head_bank[port] == 3'(bank));
      end
    end
    port_slot = (go_bank[0] | go_bank[1]) & bank_req_ready;
    port1_slot = go_bank[1];
    grant_landed = grant_valid & ~port_slot;
    sweep_launch = sweep_want & ~fill_book & ~grant_valid & bank_req_ready;
    tie_resolved = eligible[0] & eligible[1] & same_bank & tie & bank_ready[0]
                 & (head_write[0] ? slot_open_write[head_bank[0]] : slot_open[head_bank[0]]);
  end

  // A store or atomic returns nothing on time, so its slot may carry a late beat of the other port when that
  // port surely uses no return slot of this cycle: its head cannot launch (none, bad, held, or waiting on this
  // very bank) and no grant names it.
  always_comb begin
    port_granted[0] = |(grant_valid & ~grant_port);
    port_granted[1] = |(grant_valid & grant_port);
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 8; bank++) begin
        quiet[port][bank] = ~port_granted[port] & (~eligible[port] | (head_bank[port] == 3'(bank)));
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      share[bank] = port1_slot[bank] ? (head_write[1] & quiet[0][bank]) : (head_write[0] & quiet[1][bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_turn <= 1'b0;
    end else if (tie_resolved) begin
      tie_turn <= ~tie_turn;
    end
  end

  // S2 registers
  for (genvar bank = 0; bank < 8; bank++) begin : gen_s2
    logic        slot_valid;
    logic [1:0]  slot_kind;
    logic        slot_port;
    logic        data_clk;
    logic [4:0]  op_q;
    logic [36:0] addr_q;
    logic [63:0] data_q;
    logic [7:0]  be_q;
    logic [4:0]  wave_q;
    logic [6:0]  dest_q;

    // The kind follows sweep_want rather than sweep_launch to keep req_ready out of it. A sweep line never meets
    // a port request, since a sweep starts only with empty ports.
    always_comb begin
      slot_valid = fill_book[bank] | grant_landed[bank] | sweep_launch[bank] | port_slot[bank];
      if (fill_book[bank]) begin
        slot_kind = KindFill;
      end else if (grant_landed[bank]) begin
        slot_kind = KindGrant;
      end else if (sweep_want[bank]) begin
        slot_kind = KindSweep;
      end else begin
        slot_kind = KindRequest;
      end
      slot_port = grant_landed[bank] ? grant_port[bank] : port1_slot[bank];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_req_valid[bank] <= 1'b0;
        bank_req_kind[bank] <= KindRequest;
        bank_req_port[bank] <= 1'b0;
        bank_req_share[bank] <= 1'b0;
        bank_fill_valid[bank] <= 1'b0;
      end else begin
        bank_req_share[bank] <= port_slot[bank] & share[bank];
        bank_req_valid[bank] <= slot_valid;
        bank_req_kind[bank] <= slot_kind;
        bank_req_port[bank] <= slot_port;
        bank_fill_valid[bank] <= fill_book[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (sweep_launch[bank]) begin
        bank_req_line[bank] <= sweep_line[bank];
        bank_req_invalidate[bank] <= sweep_invalidate;
      end
    end

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (port_slot[bank]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    // The bank bits leave the address here
    always_ff @(posedge data_clk) begin
      if (port1_slot[bank]) begin
        op_q <= s1_op[1];
        addr_q <= {s1_addr[1][39:9], s1_addr[1][5:0]};
        data_q <= s1_data[1];
        be_q <= s1_be[1];
        wave_q <= s1_wave[1];
        dest_q <= s1_dest[1];
      end else begin
        op_q <= s1_op[0];
        addr_q <= {s1_addr[0][39:9], s1_addr[0][5:0]};
        data_q <= s1_data[0];
        be_q <= s1_be[0];
        wave_q <= s1_wave[0];
        dest_q <= s1_dest[0];
      end
    end

    assign bank_req_op[bank] = op_q;
    assign bank_req_addr[bank] = addr_q;
    assign bank_req_data[bank] = data_q;
    assign bank_req_be[bank] = be_q;
    assign bank_req_wave[bank] = wave_q;
    assign bank_req_dest[bank] = dest_q;
  end

  assign s2_empty = ~|bank_req_valid;

endmodule
