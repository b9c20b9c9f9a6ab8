// Late-beat throttle: makes room at S7 for the beats that banks hold back
//
// A late beat for port P can only come back in a cycle where port P sends nothing from S1, because its grant
// reaches S7 together with the port's own slots of that cycle. While a bank shows late_valid[P] we withhold one
// acceptance on port P, and when port P's skid is empty, or its head waits on that very bank, we send the bank a
// grant. A grant gives way to a store or atomic that takes the bank's slot, and the next grant to the same bank
// and port then goes first. A head that stalled in the last cycle may also be held one cycle more for a grant to
// another bank, so a port stuck on a full bank cannot keep that bank's late beats from leaving.
module scache_late_throttle (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0][1:0] bank_late_valid,
  input  logic [7:0]      fill_book,

  input  logic [1:0]      s1_valid,
  input  logic [1:0]      s1_bad,
  input  logic [1:0]      s1_leave,
  input  logic [1:0][2:0] s1_bank,
  input  logic [7:0]      grant_landed,

  output logic [1:0]      withhold,
  output logic [1:0]      hold,
  output logic [7:0]      grant_valid,
  output logic [7:0]      grant_port,
  output logic [7:0]      grant_urgent
);

  // A grant reaches S3 one edge after S2 and its beat leaves the bank's skid three edges later. late_valid is
  // registered here once more, so the sixth edge after a grant is the first whose choice sees the result.
  localparam logic [2:0] GrantSpacing = 3'd5;

  // A withheld acceptance leaves the skid empty, and so the port free for a grant, three edges later
  localparam logic [1:0] WithholdSpacing = 2'd2;

  logic [1:0][7:0]      late_q;
  logic [1:0][7:0][2:0] holdoff;
  logic [1:0][7:0]      ready_to_grant;
  logic [1:0][7:0]      candidates;
  logic [1:0][7:0]      pick;
  logic [1:0][2:0]      pick_index;
  logic [1:0][7:0]      granted;
  logic [1:0][2:0]      last;
  logic [1:0][1:0]      withhold_wait;
  logic [1:0]           stalled_q;
  logic [1:0]           head_live;
  logic [1:0]           port_free;
  logic [1:0][7:0]      yielded_q;
  logic [1:0][7:0]      head_at;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 2; port++) begin
        if (!rst_n) begin
          late_q[port][bank] <= 1'b0;
        end else begin
          late_q[port][bank] <= bank_late_valid[bank][port];
        end
      end
    end
  end

  // A port is free for a grant when its skid is empty, when its head is bad and leaves anyway, or, by holding the
  // head, when the head stalled in the last cycle for a reason other than a grant.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      head_live[port] = s1_valid[port] & ~s1_bad[port];
      port_free[port] = ~head_live[port] | stalled_q[port];
      for (int bank = 0; bank < 8; bank++) begin
        ready_to_grant[port][bank] = late_q[port][bank] & (holdoff[port][bank] == 3'd0);
      end
      // a head waiting on the bank itself launches nothing elsewhere, and it beats the grant if it goes
      head_at[port] = head_live[port] ? (8'd1 << s1_bank[port]) : 8'd0;
      candidates[port] = (port_free[port] ? ready_to_grant[port] : (ready_to_grant[port] & head_at[port])) & ~fill_book;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : gen_pick
    scache_round_robin #(
      .WIDTH (8)
    ) u_pick (
      .request    (candidates[port]),
      .last       (last[port]),
      .pick       (pick[port]),
      .pick_index (pick_index[port])
    );
  end

  // Both ports pick at once. When they pick the same bank, port 1 tries again in the next cycle.
  always_comb begin
    granted[0] = pick[0];
    granted[1] = pick[1] & ~pick[0];
    for (int port = 0; port < 2; port++) begin
      hold[port] = head_live[port] & ((granted[port] & ~head_at[port]) != 8'd0);
    end
    grant_urgent = (granted[0] & yielded_q[0]) | (granted[1] & yielded_q[1]);
  end

  assign grant_valid = granted[0] | granted[1];
  assign grant_port = granted[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled_q <= 2'b00;
    end else begin
      stalled_q <= head_live & ~s1_leave & ~hold;
    end
  end

  // Only a grant that took its slot counts for the spacing and the round-robin. One that gave way makes the
  // next grant to its bank and port urgent, ahead of every head, so a store stream cannot starve it.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!rst_n) begin
        last[port] <= 3'd7;
      end else if ((granted[port] & grant_landed) != 8'd0) begin
        last[port] <= pick_index[port];
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (!rst_n) begin
          yielded_q[port][bank] <= 1'b0;
        end else if (granted[port][bank]) begin
          yielded_q[port][bank] <= ~grant_landed[bank];
        end else if (!late_q[port][bank]) begin
          yielded_q[port][bank] <= 1'b0;
        end
        if (!rst_n) begin
          holdoff[port][bank] <= 3'd0;
        end else if (granted[port][bank] & grant_landed[bank]) begin
          holdoff[port][bank] <= GrantSpacing;
        end else if (holdoff[port][bank] != 3'd0) begin
          holdoff[port][bank] <= holdoff[port][bank] - 3'd1;
        end
      end
    end
  end

  // Withheld acceptances
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      withhold[port] = (ready_to_grant[port] != 8'd0) & (withhold_wait[port] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!rst_n) begin
        withhold_wait[port] <= 2'd0;
      end else if (withhold[port]) begin
        withhold_wait[port] <= WithholdSpacing;
      end else if (withhold_wait[port] != 2'd0) begin
        withhold_wait[port] <= withhold_wait[port] - 2'd1;
      end
    end
  end

endmodule
