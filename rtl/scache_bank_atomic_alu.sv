// Near-bank atomic unit: the new value of the addressed doubleword from its old value and the operand
module scache_bank_atomic_alu (
  input  logic [4:0]  op,
  input  logic        upper,
  input  logic [63:0] old_dword,
  input  logic [63:0] operand,
  output logic [63:0] new_dword
);

  localparam logic [4:0] OP_SWAP64 = 5'h06;
  localparam logic [4:0] OP_CAS32 = 5'h07;

  logic        wide;
  logic        signed_compare;
  logic [31:0] old_word;
  logic [63:0] first;
  logic [63:0] second;
  logic [63:0] sum;
  logic        less;
  logic [63:0] result;

  // 32-bit operations run on operands extended to 64 bits, so one adder and one comparator serve both sizes
  always_comb begin
    wide = (op == OP_SWAP64) || (op[4] && op[3]);
    signed_compare = op[4] && (op[2:1] == 2'b10);
    old_word = upper ? old_dword[63:32] : old_dword[31:0];
    if (wide) begin
      first = old_dword;
      second = operand;
    end else begin
      first = {{32{signed_compare && old_word[31]}}, old_word};
      second = {{32{signed_compare && operand[31]}}, operand[31:0]};
    end
    sum = first + second;
    less = {first[63] ^ signed_compare, first[62:0]} < {second[63] ^ signed_compare, second[62:0]};

    if (op[4]) begin
      case (op[2:0])
        3'd0: result = sum;
        3'd1: result = first & second;
        3'd2: result = first | second;
        3'd3: result = first ^ second;
        3'd4: result = less ? first : second;
        3'd5: result = less ? second : first;
        3'd6: result = less ? first : second;
        default: result = less ? second : first;
      endcase
    end else if (op == OP_CAS32) begin
      result = {32'd0, (old_word == operand[31:0]) ? operand[63:32] : old_word};
    end else begin
      result = second;
    end

    if (wide) begin
      new_dword = result;
    end else if (upper) begin
      new_dword = {result[31:0], old_dword[31:0]};
    end else begin
      new_dword = {old_dword[63:32], result[31:0]};
    end
  end

endmodule
