// Two-stage synchronizer
module sync_cell (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // Sample foreign signal
  always_ff @(posedge clock) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
