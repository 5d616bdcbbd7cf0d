// Reset synchronizer
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic released;

  // Synchronize both edges
  sync_cell u_sync (
    .clock    (clock),
    .data_in  (reset_n),
    .data_out (released)
  );

  assign reset = !released;

endmodule
