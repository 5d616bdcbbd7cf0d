// Accumulator add
module alu_accumulator (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] product_term,
  input  logic [31:0] link_product,
  input  logic [15:0] lane,
  input  logic        select_accumulator,
  input  logic        select_link,
  input  logic        select_lane,
  input  logic        negate,
  output logic [39:0] accumulator
);

  logic [39:0] addend;
  logic [39:0] total;
  logic        accumulator_clock;

  // Select addend with one-hot selects
  assign addend = ({40{select_accumulator}} & accumulator)
                | ({40{select_link}} & {{8{link_product[31]}}, link_product})
                | ({40{select_lane}} & {{9{lane[15]}}, lane, 15'd0});

  // Add product term and addend
  assign total = {{8{product_term[31]}}, product_term} + (addend ^ {40{negate}}) + {39'd0, negate};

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
