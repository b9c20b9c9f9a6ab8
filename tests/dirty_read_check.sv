// Dirty macro read rule, checked at the macro pins and the L2 port. Built with the testbench by bench-dirty-reads.
`timescale 1ns / 1ps

package dirty_read_counts;
  int macros;
  int reads;
endpackage

// An unknown read enable counts as a read
module dirty_read_monitor (
  input logic rclk,
  input logic ren_in
);
  initial dirty_read_counts::macros++;

  always @(posedge rclk) if (ren_in !== 1'b0) dirty_read_counts::reads++;
endmodule

// A line read-out reads its dirty row once and sends one L2 write beat for each half with a dirty byte, so
// the reads must lie between half the write beats and all of them. A core reset removes the transfers that
// L2 has not taken, so both counts start again at the fourth edge after rst_n rises, when the domain has
// left reset. They are cleared at the falling edge to stay clear of the counting at the rising one.
module dirty_read_check (
  input logic clk,
  input logic rst_n,
  input logic l2_req_valid,
  input logic l2_req_ready,
  input logic l2_req_write
);
  localparam int ReleaseEdges = 4;

  int beats = 0;
  int high_edges = 0;
  bit restart = 1'b1;

  always @(posedge clk) begin
    high_edges = rst_n ? high_edges + int'(high_edges <= ReleaseEdges) : 0;
    restart = high_edges <= ReleaseEdges;
    if (!restart && l2_req_valid === 1'b1 && l2_req_ready === 1'b1 && l2_req_write === 1'b1) beats++;
  end

  always @(negedge clk) begin
    if (restart) begin
      beats = 0;
      dirty_read_counts::reads = 0;
    end
  end

  // The run has drained and swept by its end, so every read-out has sent its beats
  final begin
    int reads;
    reads = dirty_read_counts::reads;
    if (dirty_read_counts::macros != 8 || reads > beats || 2 * reads < beats) begin
      $display("ERROR: %0d dirty macros watched, read %0d times for %0d L2 write beats since the last core reset",
               dirty_read_counts::macros, reads, beats);
      $display("BENCH FAIL");
      $error("dirty macro reads");
    end
  end
endmodule

bind fakeregfile_64x64 dirty_read_monitor u_dirty_read_monitor (.rclk(rclk), .ren_in(ren_in));

bind scache dirty_read_check u_dirty_read_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .l2_req_valid (l2_req_valid),
  .l2_req_ready (l2_req_ready),
  .l2_req_write (l2_req_write)
);
