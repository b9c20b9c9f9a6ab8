// Round-robin pick of one request, starting after the last winner
module scache_round_robin #(
  parameter int WIDTH = 8,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  input  logic [INDEX_WIDTH-1:0] last,
  output logic [WIDTH-1:0]       pick,
  output logic [INDEX_WIDTH-1:0] pick_index
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] candidates;

  always_comb begin
    after_last = request & ~((WIDTH'(2) << last) - WIDTH'(1));
    candidates = (after_last != '0) ? after_last : request;
    pick = candidates & (~candidates + WIDTH'(1));
  end

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (pick[i]) begin
        pick_index = INDEX_WIDTH'(i);
      end
    end
  end

endmodule
