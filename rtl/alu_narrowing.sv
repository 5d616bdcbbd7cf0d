// Write-back narrowing
module alu_narrowing (
  input  logic [39:0] accumulator,
  input  logic [3:0]  shift,
  output logic [15:0] narrow
);

  logic [40:0] shifted;
  logic [39:0] truncated;
  logic        round;
  logic        fits;
  logic [16:0] rounded;
  logic        overflow;

  // Shift with one guard bit below
  assign shifted = $signed({accumulator, 1'b0}) >>> shift;
  assign truncated = shifted[40:1];

  // Round half up from the guard bit
  // A tie detect for round-half-to-even only changes this increment.
  assign round = shifted[0];
  assign rounded = {truncated[15], truncated[15:0]} + 17'(round);

  // Saturate to 16 bits
  assign fits = (&truncated[39:15]) | ~(|truncated[39:15]);
  assign overflow = rounded[16] ^ rounded[15];
  assign narrow = (fits & ~overflow) ? rounded[15:0] : {accumulator[39], {15{~accumulator[39]}}};

endmodule
