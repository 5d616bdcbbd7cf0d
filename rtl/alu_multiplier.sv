// Booth multiplier
module alu_multiplier (
  input  logic        clock,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        negate,
  input  logic        zero,
  output logic [31:0] product,
  output logic [31:0] product_term
);

  // Rows carry {~sign, magnitude} in place of a sign extension, so the
  // constant row adds -(2^16 + 2^18 + ... + 2^30) to cancel the borrowed ones.
  localparam logic [31:0] SIGN_CORRECTION = 32'hAAAB_0000;

  logic [16:0]       window;
  logic [7:0]        single;
  logic [7:0]        double;
  logic [7:0]        invert;
  logic [7:0][16:0]  partial;
  logic [8:0][31:0]  rows;
  logic [5:0][31:0]  level_one;
  logic [3:0][31:0]  level_two;
  logic [1:0][31:0]  level_three;
  logic [31:0]       reduced_sum;
  logic [31:0]       reduced_carry;
  logic [31:0]       sum_row;
  logic [31:0]       carry_row;
  logic [31:0]       total;
  logic [31:0]       signed_total;

  // Recode multiplier in radix 4
  assign window = {multiplier, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic [2:0]  triplet;
    logic [16:0] magnitude;

    // Decode digit
    assign triplet = window[2*i+2:2*i];
    assign single[i] = triplet[1] ^ triplet[0];
    assign double[i] = (triplet == 3'b011) | (triplet == 3'b100);
    assign invert[i] = triplet[2];

    // Select multiple of multiplicand
    assign magnitude = ({17{single[i]}} & {multiplicand[15], multiplicand})
                     | ({17{double[i]}} & {multiplicand, 1'b0});
    assign partial[i] = magnitude ^ {17{invert[i]}};
  end

  // Place partial product rows
  assign rows[0] = 32'({~partial[0][16], partial[0][15:0]});

  for (genvar i = 1; i < 8; i++) begin : g_row
    assign rows[i] = (32'({~partial[i][16], partial[i][15:0]}) << (2 * i))
                   | (32'(invert[i-1]) << (2 * i - 2));
  end

  assign rows[8] = SIGN_CORRECTION | (32'(invert[7]) << 14);

  // Reduce nine rows to six
  carry_save_adder u_compress_1a (.first(rows[0]), .second(rows[1]), .third(rows[2]),
                                  .sum(level_one[0]), .carry(level_one[1]));
  carry_save_adder u_compress_1b (.first(rows[3]), .second(rows[4]), .third(rows[5]),
                                  .sum(level_one[2]), .carry(level_one[3]));
  carry_save_adder u_compress_1c (.first(rows[6]), .second(rows[7]), .third(rows[8]),
                                  .sum(level_one[4]), .carry(level_one[5]));

  // Reduce six rows to four
  carry_save_adder u_compress_2a (.first(level_one[0]), .second(level_one[1]), .third(level_one[2]),
                                  .sum(level_two[0]), .carry(level_two[1]));
  carry_save_adder u_compress_2b (.first(level_one[3]), .second(level_one[4]), .third(level_one[5]),
                                  .sum(level_two[2]), .carry(level_two[3]));

  // Reduce four rows to two
  carry_save_adder u_compress_3 (.first(level_two[0]), .second(level_two[1]), .third(level_two[2]),
                                 .sum(level_three[0]), .carry(level_three[1]));
  carry_save_adder u_compress_4 (.first(level_three[0]), .second(level_three[1]), .third(level_two[3]),
                                 .sum(reduced_sum), .carry(reduced_carry));

  // Register carry-save pair at the end of EX2
  always_ff @(posedge clock) begin
    sum_row <= reduced_sum;
    carry_row <= reduced_carry;
  end

  // Add pair in EX3
  assign total = sum_row + carry_row;

  // Apply p_neg and p_zero ahead of the accumulator loop
  // The product register keeps X * Y for the east link, so the signed term has its own register.
  assign signed_total = negate ? -total : total;

  always_ff @(posedge clock) begin
    product <= total;
    product_term <= signed_total & {32{~zero}};
  end

endmodule
