// Per-bank counts of port requests that found their line valid (hits) and that did not (misses)
module scache_statistics (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       bank_stat_hit,
  input  logic [7:0]       bank_stat_miss,

  input  logic             clear_toggle,
  output logic             clear_seen,

  output logic [7:0][31:0] bank_hits,
  output logic [7:0][31:0] bank_misses
);

  logic [7:0] hit_q;
  logic [7:0] miss_q;
  logic       clear;

  assign clear = (clear_toggle != clear_seen) | ~rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= clear_toggle;
      hit_q <= 8'd0;
      miss_q <= 8'd0;
    end else begin
      clear_seen <= clear_toggle;
      hit_q <= bank_stat_hit;
      miss_q <= bank_stat_miss;
    end
  end

  // A clear in the same cycle as a count wins
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    scache_event_counter u_hits (
      .clk     (clk),
      .scan_en (scan_en),
      .count   (hit_q[bank]),
      .clear   (clear),
      .value   (bank_hits[bank])
    );

    scache_event_counter u_misses (
      .clk     (clk),
      .scan_en (scan_en),
      .count   (miss_q[bank]),
      .clear   (clear),
      .value   (bank_misses[bank])
    );
  end

endmodule
