// Write-back and invalidate engine
//
// A sweep command from the AXI block closes both request ports at once. The engine waits until nothing is left
// in the ports, S2, the wave counts or any bank, then sends each bank its 64 lines as sweep slots as fast as the
// bank's req_ready allows. The banks write dirty halves back through the L2 link. BUSY falls and the ports reopen
// once the link has handed L2 its last beat and every bank is idle again.
module scache_sweep_engine (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            command_toggle,
  input  logic            command_invalidate,
  output logic            command_seen,
  output logic            issue_start,
  output logic            close_next,
  output logic            busy,

  input  logic            store_pending_any,
  input  logic            ports_empty,
  input  logic            s2_empty,
  input  logic            link_empty,
  input  logic [7:0]      bank_idle,

  output logic [7:0]      sweep_want,
  output logic [7:0][5:0] sweep_line,
  output logic            sweep_invalidate,
  input  logic [7:0]      sweep_launch,

  input  logic            line_written,
  output logic [9:0]      sweep_lines
);

  typedef enum logic [1:0] {
    Idle,
    Quiesce,
    Issue,
    Drain
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       sweep_start;
  logic [7:0] idle_q;
  logic [1:0] settle;
  logic       quiet;
  logic       settled;
  logic [7:0] line_done;
  logic [7:0] last_line;
  logic       counting;

  // The command toggles once per accepted CTRL write. While the core domain is in reset the seen copy follows
  // it, so a command can never appear out of a reset.
  assign sweep_start = (command_toggle != command_seen) & (state == Idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 8'd0;
    end else begin
      idle_q <= bank_idle;
    end
  end

  // A bank's idle flag trails a slot that has just left S2 by up to three edges here, so the conditions
  // must hold for four cycles in a row.
  always_comb begin
    if (state == Quiesce) begin
      quiet = ~store_pending_any & ports_empty & s2_empty & (idle_q == 8'hff);
    end else begin
      quiet = s2_empty & link_empty & (idle_q == 8'hff);
    end
    settled = quiet & (settle == 2'd3);
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      last_line[bank] = (sweep_line[bank] == 6'd63);
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      Idle: begin
        if (sweep_start) begin
          state_next = Quiesce;
        end
      end
      Quiesce: begin
        if (settled) begin
          state_next = Issue;
        end
      end
      Issue: begin
        if (line_done == 8'hff) begin
          state_next = Drain;
        end
      end
      default: begin
        if (settled) begin
          state_next = Idle;
        end
      end
    endcase
  end

  assign busy = (state != Idle);
  assign issue_start = (state == Quiesce) & settled;
  assign close_next = (state_next != Idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      command_seen <= command_toggle;
      settle <= 2'd0;
      sweep_invalidate <= 1'b0;
    end else begin
      state <= state_next;
      if (sweep_start) begin
        command_seen <= command_toggle;
        sweep_invalidate <= command_invalidate;
      end
      if (state_next != state || !quiet) begin
        settle <= 2'd0;
      end else if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // Lines per bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n || state != Issue) begin
        sweep_line[bank] <= 6'd0;
        line_done[bank] <= 1'b0;
      end else if (sweep_launch[bank]) begin
        sweep_line[bank] <= sweep_line[bank] + 6'd1;
        line_done[bank] <= last_line[bank];
      end
    end
  end

  assign sweep_want = (state == Issue) ? ~line_done : 8'd0;

  // Dirty lines written back
  assign counting = (state == Issue) | (state == Drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_lines <= 10'd0;
    end else if (sweep_start) begin
      sweep_lines <= 10'd0;
    end else if (counting && line_written) begin
      sweep_lines <= sweep_lines + 10'd1;
    end
  end

endmodule
