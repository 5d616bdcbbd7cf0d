// Address generator
module agu (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        advance,
  input  logic [1:0]  config_write,
  input  logic [23:0] config_data,
  input  logic        restart,
  input  logic        step,
  input  logic        read,
  input  logic [1:0]  read_mode,
  input  logic        write,
  input  logic [1:0]  write_mode,
  output logic [7:0]  address
);

  localparam logic [1:0] LINEAR = 2'd0;
  localparam logic [1:0] MODULO = 2'd1;
  localparam logic [1:0] BIT_REVERSED = 2'd2;

  logic       base_clock;
  logic       step_clock;
  logic [7:0] base;
  logic [7:0] start_stride;
  logic [7:0] start_length;
  logic [7:0] step_size;
  logic       double;
  logic [8:0] initial_length;
  logic [7:0] offset;
  logic [7:0] stride;
  logic [8:0] length;
  logic [7:0] current_offset;
  logic [7:0] current_stride;
  logic [8:0] current_length;
  logic       access;
  logic [1:0] mode;
  logic [7:0] reversed;
  logic [7:0] mapped;
  logic [7:0] advanced;
  // Only the sign and the low byte of the reduced sum are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] reduced;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] wrapped;
  logic [7:0] next_offset;
  logic [7:0] next_stride;
  logic [8:0] next_length;

  // Hold configuration words
  clock_gate u_base_gate (
    .clock       (clock),
    .enable      (config_write[0]),
    .scan_en     (scan_en),
    .gated_clock (base_clock)
  );

  always_ff @(posedge base_clock) begin
    base <= config_data[7:0];
    start_stride <= config_data[15:8];
    start_length <= config_data[23:16];
  end

  clock_gate u_step_gate (
    .clock       (clock),
    .enable      (config_write[1]),
    .scan_en     (scan_en),
    .gated_clock (step_clock)
  );

  always_ff @(posedge step_clock) begin
    step_size <= config_data[7:0];
    double <= config_data[8];
  end

  // Read a length of 0 as 256
  assign initial_length = {start_length == 8'd0, start_length};

  // Apply restart ahead of the access
  assign current_offset = restart ? 8'd0 : offset;
  assign current_stride = restart ? start_stride : stride;
  assign current_length = restart ? initial_length : length;

  // Form address; a write in WB takes the port from a read in AG
  // Restart, read and write come straight from stage registers, and only the
  // state update waits for advance, so the address path stays short.
  assign access = read | write;
  assign mode = write ? write_mode : read_mode;

  for (genvar b = 0; b < 8; b++) begin : g_reverse
    assign reversed[b] = current_offset[7-b];
  end

  assign mapped = (mode == BIT_REVERSED) ? reversed : current_offset;
  assign address = base + mapped;

  // Advance offset once per cycle; wrap by the sign of the reduced sum
  assign advanced = current_offset + current_stride;
  assign reduced = {2'b0, current_offset} + {2'b0, current_stride} - {1'b0, current_length};
  assign wrapped = reduced[9] ? advanced : reduced[7:0];

  always_comb begin
    case (mode)
      LINEAR: next_offset = advanced;
      MODULO, BIT_REVERSED: next_offset = wrapped;
      default: next_offset = current_offset;
    endcase
  end

  // Step stride and length after the access
  assign next_stride = step ? current_stride + step_size : current_stride;

  always_comb begin
    if (step & double) begin
      next_length = (current_length >= 9'd128) ? 9'd256 : current_length << 1;
    end else begin
      next_length = current_length;
    end
  end

  // Update working state
  always_ff @(posedge clock) begin
    if (core_reset) begin
      offset <= 8'd0;
      stride <= start_stride;
      length <= initial_length;
    end else if (advance & (restart | access | step)) begin
      offset <= access ? next_offset : current_offset;
      stride <= next_stride;
      length <= next_length;
    end
  end

endmodule
