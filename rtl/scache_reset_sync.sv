// Reset synchronizer: two flops that assert asynchronously and release after two edges of clk, then two plain
// flops, so that the domain sees the reset assert at an edge too. The synchronous resets and the ready gating of
// the domain take the last stage. Assertion reaches them two edges after the reset input falls, and release four
// edges after it rises. rst_early_n is the first plain stage, one edge ahead of the last in both directions.
// The first two are reset flops of the kit and stay off the scan chains, since the kit's scan flops have no reset
// pin; the last two are ordinary flops.
module scache_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n,
  output logic rst_early_n
);

  logic stage1_qn;
  logic stage2_qn;
  logic [1:0] hold;

  // The cell's output is inverted. The first stage presets to one and the second clears to zero, so the
  // two connect directly with no gate between them.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_async_n),
    .QN     (stage2_qn)
  );

  // Synchronous assertion
  always_ff @(posedge clk) begin
    hold <= {hold[0], stage2_qn};
  end

  assign rst_sync_n = hold[1];
  assign rst_early_n = hold[0];

endmodule
