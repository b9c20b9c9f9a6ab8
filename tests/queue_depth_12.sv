// The testbench with STORE_QUEUE_DEPTH 12 in every bank, for the runs of make bench-queue-depth
`timescale 1ns / 1ps

module queue_depth_12;
  scache_tb bench ();

  defparam bench.dut.u_bank0.STORE_QUEUE_DEPTH = 12;
  defparam bench.dut.u_bank1.STORE_QUEUE_DEPTH = 12;
  defparam bench.dut.u_bank2.STORE_QUEUE_DEPTH = 12;
  defparam bench.dut.u_bank3.STORE_QUEUE_DEPTH = 12;
  defparam bench.dut.u_bank4.STORE_QUEUE_DEPTH = 12;
  defparam bench.dut.u_bank5.STORE_QUEUE_DEPTH = 12;
  defparam bench.dut.u_bank6.STORE_QUEUE_DEPTH = 12;
  defparam bench.dut.u_bank7.STORE_QUEUE_DEPTH = 12;
endmodule
