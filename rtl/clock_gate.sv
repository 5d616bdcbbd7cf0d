// Clock gate
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  // Instantiate kit cell
  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clock)
  );

endmodule
