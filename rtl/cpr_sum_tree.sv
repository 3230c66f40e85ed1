module cpr_sum_tree #(
  parameter int WIDTH = 20
) (
  input  logic [8*WIDTH-1:0] operands,
  output logic [WIDTH-1:0] total
);

  logic [7:0][WIDTH-1:0] term;
  logic [WIDTH-1:0] sum_1a;
  logic [WIDTH-1:0] carry_1a;
  logic [WIDTH-1:0] sum_1b;
  logic [WIDTH-1:0] carry_1b;
  logic [WIDTH-1:0] sum_2a;
  logic [WIDTH-1:0] carry_2a;
  logic [WIDTH-1:0] sum_2b;
  logic [WIDTH-1:0] carry_2b;
  logic [WIDTH-1:0] sum_3;
  logic [WIDTH-1:0] carry_3;
  logic [WIDTH-1:0] sum_4;
  logic [WIDTH-1:0] carry_4;

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  assign term = operands;

  // carry-save levels, 8 to 6 to 4 to 3 to 2
  assign {carry_1a, sum_1a} = compress(term[0], term[1], term[2]);
  assign {carry_1b, sum_1b} = compress(term[3], term[4], term[5]);
  assign {carry_2a, sum_2a} = compress(sum_1a, carry_1a, sum_1b);
  assign {carry_2b, sum_2b} = compress(carry_1b, term[6], term[7]);
  assign {carry_3, sum_3} = compress(sum_2a, carry_2a, sum_2b);
  assign {carry_4, sum_4} = compress(sum_3, carry_3, carry_2b);

  // final adder
  assign total = sum_4 + carry_4;

endmodule
