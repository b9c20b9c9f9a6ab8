// Sticky error flag and the address, wave and opcode of the first bad request accepted after it was last clear
module scache_error_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       bad_valid,
  input  logic [1:0][39:0] bad_addr,
  input  logic [1:0][4:0]  bad_wave,
  input  logic [1:0][4:0]  bad_op,

  input  logic             clear_toggle,
  output logic             clear_seen,

  output logic             error,
  output logic [39:0]      error_addr,
  output logic [4:0]       error_wave,
  output logic [4:0]       error_op
);

  logic clear;
  logic capture;
  logic from_port1;
  logic capture_clk;

  // A request is captured one edge after it was accepted, from its port's skid, and port 0 goes first. A clear
  // and a new bad request at one edge leave the flag set with the new request captured.
  assign clear = (clear_toggle != clear_seen);
  assign capture = (bad_valid != 2'b00) & (~error | clear);
  assign from_port1 = ~bad_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= clear_toggle;
      error <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
      error <= (bad_valid != 2'b00) | (error & ~clear);
    end
  end

  scache_clock_gate u_gate (
    .clk       (clk),
    .enable    (capture | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      error_addr <= '0;
      error_wave <= '0;
      error_op <= '0;
    end else begin
      error_addr <= bad_addr[from_port1];
      error_wave <= bad_wave[from_port1];
      error_op <= bad_op[from_port1];
    end
  end

endmodule
