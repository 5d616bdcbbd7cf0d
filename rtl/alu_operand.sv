// Multiplier operand select
module alu_operand (
  input  logic [31:0] word,
  input  logic [2:0]  code,
  output logic [15:0] operand
);

  logic [16:0] lane_i;
  logic [16:0] lane_q;
  logic [16:0] left;
  logic [16:0] right;
  logic        carry;
  logic [16:0] total;
  logic [15:0] halved;

  // Extend lanes to 17 bits
  assign lane_i = {word[31], word[31:16]};
  assign lane_q = {word[15], word[15:0]};

  // Form sum or difference of lanes
  assign left = (code == 3'd4) ? ~lane_i : lane_i;
  assign right = (code == 3'd3) ? ~lane_q : lane_q;
  assign carry = (code == 3'd3) | (code == 3'd4);
  assign total = left + right + 17'(carry);
  assign halved = 16'(total >> 1);

  // Pick lane or halved total
  always_comb begin
    case (code)
      3'd0: operand = word[31:16];
      3'd1: operand = word[15:0];
      3'd2, 3'd3, 3'd4: operand = halved;
      default: operand = 16'd0;
    endcase
  end

endmodule
