// Freeze control
module freeze_control (
  input  logic       clock,
  input  logic       core_reset,
  input  logic       flush,
  input  logic [1:0] take_next,
  input  logic [1:0] take,
  input  logic [1:0] push_next,
  input  logic [1:0] push,
  input  logic [1:0] input_empty_next,
  input  logic [1:0] output_full_next,
  output logic       run,
  output logic       frozen
);

  logic [1:0] take_coming;
  logic [1:0] push_coming;
  logic       starved;

  // Find next cycle's lane accesses
  assign take_coming = run ? take_next : take;
  assign push_coming = run ? push_next : push;

  // A frozen cycle keeps the same instructions in RD and WB, so their accesses are tried again.
  assign starved = |((take_coming & input_empty_next) | (push_coming & output_full_next));

  // Decide one cycle ahead
  always_ff @(posedge clock) begin
    if (core_reset || flush) begin
      frozen <= 1'b0;
    end else begin
      frozen <= starved;
    end
  end

  assign run = !frozen;

endmodule
