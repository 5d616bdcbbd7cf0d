// Operand register file
module register_file (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [1:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [1:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] words [4];

  // Write each entry through its own gate
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clock;
    logic [31:0] word;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (write_enable & (write_address == 2'(e))),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= write_data;
    end

    assign words[e] = word;
  end

  // Read one entry
  assign read_data = words[read_address];

endmodule
