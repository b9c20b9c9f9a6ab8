// Load alignment: the addressed bytes of a half-line row moved down to bit 0, the rest cleared
module scache_bank_align (
  input  logic [255:0] row,
  input  logic [1:0]   size,
  input  logic [2:0]   word,
  output logic [255:0] data
);

  logic [31:0]  word_data;
  logic [63:0]  dword_data;
  logic [127:0] qword_data;

  always_comb begin
    word_data = row[32*word +: 32];
    dword_data = row[64*word[2:1] +: 64];
    qword_data = row[128*word[2] +: 128];
    case (size)
      2'd0: data = {224'd0, word_data};
      2'd1: data = {192'd0, dword_data};
      2'd2: data = {128'd0, qword_data};
      default: data = row;
    endcase
  end

endmodule
