// Decoder table fields
module decoder_table #(
  parameter int TABLE_DEPTH = 8,
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             scan_en,
  input  logic             write,
  input  logic [3:0]       write_entry,
  input  logic [WIDTH-1:0] write_data,
  input  logic [3:0]       index,
  output logic [WIDTH-1:0] fields
);

  logic [WIDTH-1:0] masked [TABLE_DEPTH];

  // Write each entry through its own gate
  for (genvar e = 0; e < TABLE_DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (write & (write_entry == 4'(e))),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= write_data;
    end

    // Mask entry unless indexed
    assign masked[e] = word & {WIDTH{index == 4'(e)}};
  end

  // Combine entries; an index past the depth gives all zeros
  always_comb begin
    fields = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      fields = fields | masked[e];
    end
  end

endmodule
