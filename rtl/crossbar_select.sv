// Crossbar destination select
module crossbar_select (
  input  logic              clock,
  input  logic [4:0]        code,
  input  logic [16:0][31:0] sources,
  output logic [1:0]        lane_select,
  output logic              active,
  output logic [31:0]       data
);

  logic [16:0] decoded;
  logic [16:0] select;

  // Decode source code; codes 0 and 18 to 31 select nothing
  always_comb begin
    for (int s = 0; s < 17; s++) begin
      decoded[s] = code == 5'(s + 1);
    end
  end

  // Register one-hot select
  always_ff @(posedge clock) begin
    select <= decoded;
    active <= |decoded;
  end

  assign lane_select = select[16:15];

  // Combine selected source
  always_comb begin
    data = 32'd0;
    for (int s = 0; s < 17; s++) begin
      data = data | (sources[s] & {32{select[s]}});
    end
  end

endmodule
