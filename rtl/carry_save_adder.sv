// Carry-save adder
module carry_save_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  // Compress three rows into two
  assign sum = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);
  assign carry = majority << 1;

endmodule
