// Saturation flag block testbench

`timescale 1ns / 1ps

module saturation_flags_tb;

  localparam int VECTOR_BITS = 268;
  localparam int DEPTH = 16384;
  localparam int SHOWN_MISMATCHES = 10;
  localparam int PROGRESS_CYCLES = 500;
  localparam logic [15:0] SATURATIONS = 16'h0404;
  localparam logic [15:0] STATUS = 16'h0401;

  logic clock = 1'b0;
  logic [4:0] saturate;
  logic [4:0] truncated_msb;
  logic [4:0] rounded_msb;
  logic [119:0] accumulator_high;
  logic [19:0] shift;
  logic [9:0] overflow;
  logic [14:0] code;
  logic [4:0] enable;
  logic [9:0] select_n;
  logic core_reset;
  logic clear_n;
  logic decide_n;
  logic write_held_n;
  logic [15:0] address_n;
  logic [5:0] answer_data_old;
  logic answer_done_old;
  logic [5:0] answer_data_new;
  logic answer_done_new;

  logic [5:0] expected_data;
  logic expected_done;
  logic [VECTOR_BITS-1:0] vectors [0:DEPTH];

  saturation_flags dut (
    .clock(clock),
    .saturate(saturate),
    .truncated_msb(truncated_msb),
    .rounded_msb(rounded_msb),
    .accumulator_high(accumulator_high),
    .shift(shift),
    .overflow(overflow),
    .code(code),
    .enable(enable),
    .select_n(select_n),
    .core_reset(core_reset),
    .clear_n(clear_n),
    .decide_n(decide_n),
    .write_held_n(write_held_n),
    .address_n(address_n),
    .answer_data_old(answer_data_old),
    .answer_done_old(answer_done_old),
    .answer_data_new(answer_data_new),
    .answer_done_new(answer_done_new)
  );

  always #5 clock = ~clock;

  task automatic fail(input string reason);
    $display("saturation_flags_tb: FAIL, %s", reason);
    $fatal(1);
  endtask

  // Unpack one line, nibble-aligned fields
  task automatic apply(input logic [VECTOR_BITS-1:0] vector);
    core_reset = vector[264];
    clear_n = vector[260];
    decide_n = vector[256];
    write_held_n = vector[252];
    address_n = vector[251:236];
    answer_data_old = vector[233:228];
    answer_done_old = vector[224];
    enable = vector[220:216];
    code = vector[214:200];
    select_n = vector[197:188];
    overflow = vector[185:176];
    saturate = vector[172:168];
    truncated_msb = vector[164:160];
    rounded_msb = vector[156:152];
    shift = vector[151:132];
    accumulator_high = vector[131:12];
    expected_data = vector[9:4];
    expected_done = vector[0];
  endtask

  initial begin
    string path;
    string line;
    int file;
    int count;
    int lines;
    int cycle;
    int reads;
    int mismatches;

    // Open the vector file
    if (!$value$plusargs("vectors=%s", path))
      fail("no vector file, give +vectors=PATH");
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));

    // Count its data lines
    count = -1;
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "/" || line == "\n")
        continue;
      if (lines == 0 && $sscanf(line, "%h", count) != 1)
        fail($sformatf("%s has no count line", path));
      lines++;
    end
    $fclose(file);
    if (lines == 0)
      fail($sformatf("%s holds no count line", path));
    if (count <= 0 || count > DEPTH)
      fail($sformatf("%s gives %0d vectors, outside 1..%0d", path, count, DEPTH));
    if (lines != count + 1)
      fail($sformatf("%s holds %0d vectors, its count line says %0d", path, lines - 1, count));

    // Load and check every vector
    $readmemh(path, vectors, 0, count);
    for (int i = 1; i <= count; i++)
      if ($isunknown(vectors[i]))
        fail($sformatf("vector %0d of %s is not readable", i - 1, path));
    $display("saturation_flags_tb: %0d vectors from %s", count, path);

    // Drive at the falling edge, compare before the rising edge
    reads = 0;
    mismatches = 0;
    for (cycle = 0; cycle < count; cycle++) begin
      @(negedge clock);
      apply(vectors[cycle + 1]);
      #4;
      if (!decide_n && write_held_n && !core_reset && (~address_n == SATURATIONS || ~address_n == STATUS))
        reads++;
      if (answer_data_new !== expected_data || answer_done_new !== expected_done) begin
        mismatches++;
        if (mismatches <= SHOWN_MISMATCHES)
          $display("saturation_flags_tb: cycle %0d, address %h, expected data %b done %b, got data %b done %b",
                   cycle, ~address_n, expected_data, expected_done, answer_data_new, answer_done_new);
      end
      if ((cycle + 1) % PROGRESS_CYCLES == 0)
        $display("saturation_flags_tb: %0d of %0d cycles checked, %0d mismatched", cycle + 1, count, mismatches);
    end

    // Report
    if (mismatches != 0)
      fail($sformatf("%0d of %0d cycles mismatched", mismatches, count));
    $display("saturation_flags_tb: PASS, %0d cycles, %0d reads checked", count, reads);
    $finish;
  end

endmodule
