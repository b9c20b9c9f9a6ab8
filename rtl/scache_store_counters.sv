// Per-wave counts of stores and atomics accepted and not yet performed
//
// A count goes up one edge after a port accepted a store or atomic, and down one edge after a bank's done pulse
// was registered here, by up to eight a cycle. req_store_pending is the OR of two flops per wave, one set at the
// accepting edge straight from the port decode and one that follows the count from the next edge on.
module scache_store_counters #(
  // A bank holds at most STORE_QUEUE_DEPTH (up to 12) stores and atomics in its queue and three in its pipeline,
  // and the top at most 14 in its skids, S2 and done registers, so one wave can have 8 x 15 + 14 = 134 pending.
  parameter int COUNT_WIDTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [1:0]                   store_accept,
  input  logic [1:0][4:0]              store_wave,

  input  logic [7:0]                   bank_done_valid,
  input  logic [7:0][4:0]              bank_done_wave,

  output logic [31:0]                  store_pending,
  output logic [31:0][COUNT_WIDTH-1:0] wave_count
);

  // Registered events
  logic [1:0]      accept_q;
  logic [1:0][4:0] accept_wave_q;
  logic [7:0]      done_q;
  logic [7:0][4:0] done_wave_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 2'b00;
      done_q <= 8'd0;
    end else begin
      accept_q <= store_accept;
      done_q <= bank_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    accept_wave_q <= store_wave;
    done_wave_q <= bank_done_wave;
  end

  // Wave decode, once per source
  logic [1:0][31:0] accept_now_wave;
  logic [1:0][31:0] accept_wave;
  logic [7:0][31:0] done_wave;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      accept_now_wave[port] = store_accept[port] ? 32'd1 << store_wave[port] : 32'd0;
      accept_wave[port] = accept_q[port] ? 32'd1 << accept_wave_q[port] : 32'd0;
    end
    for (int bank = 0; bank < 8; bank++) begin
      done_wave[bank] = done_q[bank] ? 32'd1 << done_wave_q[bank] : 32'd0;
    end
  end

  // Counts
  for (genvar wave = 0; wave < 32; wave++) begin : gen_wave
    logic [1:0]             increment;
    logic [3:0]             decrement;
    logic [COUNT_WIDTH-1:0] count;
    logic [COUNT_WIDTH-1:0] count_next;
    logic                   count_change;
    logic                   count_clk;

    always_comb begin
      increment = {1'b0, accept_wave[0][wave]} + {1'b0, accept_wave[1][wave]};
      decrement = 4'd0;
      for (int bank = 0; bank < 8; bank++) begin
        decrement = decrement + {3'd0, done_wave[bank][wave]};
      end
      count_next = count + COUNT_WIDTH'(increment) - COUNT_WIDTH'(decrement);
      count_change = (increment != 2'd0) | (decrement != 4'd0);
    end

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_change | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    assign wave_count[wave] = count;

    // The fast flop only sees the port inputs, which arrive late in the cycle
    logic accepted_q;
    logic counted_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accepted_q <= 1'b0;
        counted_q <= 1'b0;
      end else begin
        accepted_q <= accept_now_wave[0][wave] | accept_now_wave[1][wave];
        counted_q <= (count_next != '0);
      end
    end

    assign store_pending[wave] = accepted_q | counted_q;
  end

endmodule
