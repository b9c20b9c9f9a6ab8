// Return crossbar (S7): eight bank responses into the two return registers
//
// At most one beat per port arrives in a cycle, so each output is a plain AND-OR over the eight banks, with
// no priority. The data registers load only when a beat for their port arrives.
module scache_return_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0]        bank_rsp_valid,
  input  logic [7:0]        bank_rsp_port,
  input  logic [7:0][4:0]   bank_rsp_wave,
  input  logic [7:0][6:0]   bank_rsp_dest,
  input  logic [7:0][255:0] bank_rsp_data,

  output logic [1:0]        ret_valid,
  output logic [1:0][4:0]   ret_wave,
  output logic [1:0][6:0]   ret_dest,
  output logic [1:0][255:0] ret_data
);

  for (genvar port = 0; port < 2; port++) begin : gen_port
    logic [7:0]   select;
    logic         beat;
    logic [4:0]   wave;
    logic [6:0]   dest;
    logic [255:0] data;
    logic         data_clk;

    always_comb begin
      for (int bank = 0; bank < 8; bank++) begin
        select[bank] = bank_rsp_valid[bank] & (bank_rsp_port[bank] == 1'(port));
      end
      beat = |select;
      wave = '0;
      dest = '0;
      data = '0;
      for (int bank = 0; bank < 8; bank++) begin
        wave = wave | (bank_rsp_wave[bank] & {5{select[bank]}});
        dest = dest | (bank_rsp_dest[bank] & {7{select[bank]}});
        data = data | (bank_rsp_data[bank] & {256{select[bank]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ret_valid[port] <= 1'b0;
      end else begin
        ret_valid[port] <= beat;
      end
    end

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    logic [4:0]   wave_q;
    logic [6:0]   dest_q;
    logic [255:0] data_q;

    always_ff @(posedge data_clk) begin
      wave_q <= wave;
      dest_q <= dest;
      data_q <= data;
    end

    assign ret_wave[port] = wave_q;
    assign ret_dest[port] = dest_q;
    assign ret_data[port] = data_q;
  end

endmodule
