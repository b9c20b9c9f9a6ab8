// Reset synchronizer: asserts asynchronously, releases after two edges of clk.
// Built from reset flops of the kit and kept off the scan chains, since the kit's scan flops have no reset pin.
module scache_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1_qn;
  logic stage2_qn;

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

  assign rst_sync_n = stage2_qn;

endmodule
