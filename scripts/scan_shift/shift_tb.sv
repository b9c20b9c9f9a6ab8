// Scan shift through every chain of a routed netlist, with scan_en high and the resets released
`timescale 1ns / 1ps

module shift_tb;

  localparam int CHAINS = `SHIFT_CHAINS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SHIFT_TOP
  // The tester drives both clocks at the shift rate with their edges together.
  scache dut (
    .clk       (clk),
    .clk_axi   (clk),
    .rst_n     (rst_n),
    .rst_axi_n (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  scache_bank dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // 100 MHz shift clock
  always #5 clk = ~clk;

  int cycles;
  int seed;
  string trace_name;
  int trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "shift_tb: +cycles=N and +trace=FILE are required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "shift_tb: cannot write %s", trace_name);
    end

    // Reset pulse
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // One line a rising edge: the bits shifted in at that edge, then scan_out after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom_range(1));
      end
      @(negedge clk);
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
    end

    $fclose(trace);
    $finish;
  end

endmodule
