// 32-bit event counter with a synchronous clear, for the per-bank hit and miss counts
module scache_event_counter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        count,
  input  logic        clear,
  output logic [31:0] value
);

  logic counter_clk;

  scache_clock_gate u_gate (
    .clk       (clk),
    .enable    (count | clear),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (clear) begin
      value <= 32'd0;
    end else begin
      value <= value + 32'd1;
    end
  end

endmodule
