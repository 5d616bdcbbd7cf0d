// Accumulator add
module alu_accumulator (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] product,
  input  logic        product_keep,
  input  logic        product_negate,
  input  logic [31:0] link_product,
  input  logic [15:0] lane,
  input  logic        select_accumulator,
  input  logic        select_link,
  input  logic        select_lane,
  input  logic        negate,
  output logic [39:0] accumulator
);

  logic [39:0] product_term;
  logic [39:0] addend;
  logic [1:0]  carry;
  logic [39:0] total;
  logic        accumulator_clock;

  // Select addend with one-hot selects
  assign addend = ({40{select_accumulator}} & accumulator)
                | ({40{select_link}} & {{8{link_product[31]}}, link_product})
                | ({40{select_lane}} & {{9{lane[15]}}, lane, 15'd0});

  // Complement product and addend
  assign product_term = {{8{product[31]}}, product} & {40{product_keep}};

  // Add with both two's complement carries
  // Negating both terms needs a carry of 2, which one adder carry input can't take.
  assign carry = {product_negate & negate, product_negate ^ negate};
  assign total = (product_term ^ {40{product_negate}}) + (addend ^ {40{negate}}) + 40'(carry);

  // Load accumulator through its own gate
  clock_gate u_gate (
    .clock       (clock),
    .enable      (enable),
    .scan_en     (scan_en),
    .gated_clock (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= total;
  end

endmodule
