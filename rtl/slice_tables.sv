// Slice decoder tables
module slice_tables #(
  parameter int SLICE = 0,
  parameter int TABLE_DEPTH = 8
) (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        config_write,
  input  logic [15:0] config_address,
  input  logic [20:0] config_data,
  input  logic [3:0]  alu_index,
  input  logic [3:0]  rf_index,
  input  logic [3:0]  xbar_index,
  input  logic [3:0]  agu_index,
  output logic [20:0] alu_fields,
  output logic [7:0]  rf_fields,
  output logic [19:0] xbar_fields,
  output logic [7:0]  agu_fields,
  output logic        index_error
);

  localparam logic [4:0] DEPTH = 5'(TABLE_DEPTH);

  logic       slice_word;
  logic [2:0] table_code;
  logic [3:0] entry;

  // Match a table word of this slice
  // Table words sit at 0x0100 to 0x02FF with the table in bits 9..7.
  assign slice_word = config_write & (config_address[15:10] == 6'd0) & (config_address[2:0] == 3'(SLICE));
  assign table_code = config_address[9:7];
  assign entry = config_address[6:3];

  // Hold the four tables
  decoder_table #(.TABLE_DEPTH(TABLE_DEPTH), .WIDTH(21)) u_alu (
    .clock       (clock),
    .scan_en     (scan_en),
    .write       (slice_word & (table_code == 3'd2)),
    .write_entry (entry),
    .write_data  (config_data[20:0]),
    .index       (alu_index),
    .fields      (alu_fields)
  );

  decoder_table #(.TABLE_DEPTH(TABLE_DEPTH), .WIDTH(8)) u_rf (
    .clock       (clock),
    .scan_en     (scan_en),
    .write       (slice_word & (table_code == 3'd3)),
    .write_entry (entry),
    .write_data  (config_data[7:0]),
    .index       (rf_index),
    .fields      (rf_fields)
  );

  decoder_table #(.TABLE_DEPTH(TABLE_DEPTH), .WIDTH(20)) u_xbar (
    .clock       (clock),
    .scan_en     (scan_en),
    .write       (slice_word & (table_code == 3'd4)),
    .write_entry (entry),
    .write_data  (config_data[19:0]),
    .index       (xbar_index),
    .fields      (xbar_fields)
  );

  decoder_table #(.TABLE_DEPTH(TABLE_DEPTH), .WIDTH(8)) u_agu (
    .clock       (clock),
    .scan_en     (scan_en),
    .write       (slice_word & (table_code == 3'd5)),
    .write_entry (entry),
    .write_data  (config_data[7:0]),
    .index       (agu_index),
    .fields      (agu_fields)
  );

  // Flag an index past the depth
  assign index_error = ({1'b0, alu_index} >= DEPTH)
                     | ({1'b0, rf_index} >= DEPTH)
                     | ({1'b0, xbar_index} >= DEPTH)
                     | ({1'b0, agu_index} >= DEPTH);

endmodule
