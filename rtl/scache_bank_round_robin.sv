// Round-robin choice of one requester, searching upwards from a start index
module scache_bank_round_robin #(
  parameter int WIDTH = 8,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] start,
  output logic                  valid,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0]      upper;
  logic [INDEX_BITS-1:0] upper_index;
  logic [INDEX_BITS-1:0] lower_index;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      upper[bit_index] = request[bit_index] && (bit_index >= int'(start));
    end
    upper_index = '0;
    lower_index = '0;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (upper[bit_index]) begin
        upper_index = INDEX_BITS'(bit_index);
      end
      if (request[bit_index]) begin
        lower_index = INDEX_BITS'(bit_index);
      end
    end
    valid = |request;
    index = (|upper) ? upper_index : lower_index;
  end

endmodule
