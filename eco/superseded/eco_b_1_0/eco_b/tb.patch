--- a/tb/alu_tile_tb.sv
+++ b/tb/alu_tile_tb.sv
@@ -363,6 +363,13 @@
     collisions = value[9:0];
   endtask
 
+  task automatic read_saturations(output logic [4:0] saturations);
+    logic [31:0] value;
+    read_done(ADDR_SATURATIONS, value);
+    check(value[31:5] == 27'h0, $sformatf("saturations reads %h, bits above 4 set", value));
+    saturations = value[4:0];
+  endtask
+
   task automatic control(input logic [7:0] start_address, input logic start, input logic stop,
                          input logic clear, output logic [2:0] answer);
     ring_write(ADDR_CONTROL, control_word(start_address, start, stop, clear), answer);
--- a/tb/alu_tile_tb_tests.svh
+++ b/tb/alu_tile_tb_tests.svh
@@ -4,8 +4,9 @@
   task automatic set_watchdog();
     case (test_name)
       "crossbar": watchdog_us = 300.0;
-      "alu", "agu": watchdog_us = 200.0;
-      "fft_workload", "kernels", "backpressure", "resets": watchdog_us = 100.0;
+      "alu": watchdog_us = 250.0;
+      "agu", "resets", "ring": watchdog_us = 200.0;
+      "fft_workload", "kernels", "backpressure": watchdog_us = 100.0;
       default: watchdog_us = 80.0;
     endcase
   endtask
@@ -463,7 +464,7 @@
   endtask
 
   logic [15:0] unreadable_addresses[] = '{16'h0000, 16'h00FF, 16'h0100, 16'h0180, 16'h0200,
-                                          16'h0280, 16'h0300, 16'h0400, 16'h0404, 16'h0500,
+                                          16'h0280, 16'h0300, 16'h0400, 16'h0405, 16'h0500,
                                           16'h8401, 16'hFFFF};
   logic [15:0] unwritable_addresses[] = '{16'h0105, 16'h0187, 16'h0206, 16'h0285, 16'h0314,
                                           16'h0401, 16'h0402, 16'h0403, 16'h0404, 16'h0800,
@@ -674,18 +675,21 @@
 
     // Status read in the first cycle after a core reset ends
     progress("status read across the end of a core reset");
-    status_after_reset_sweep();
+    read_after_reset_sweep(ADDR_STATUS, 1'b0);
+
+    // Saturation flags read in the first cycle after each reset ends
+    saturation_across_resets();
   endtask
 
-  // Read status while a core reset starts offset core cycles after a falling ring edge
+  // Read a register while a core reset starts offset core cycles after a falling ring edge
   // The ring edge is taken at a phase between phase_ns and phase_ns + 0.2 ns after a
   // falling core edge, so the READ reaches the core on the same core cycle in every call
   // unless a core edge falls inside that window.
   localparam int SWEEP_RESET_CYCLES = 8;
 
-  task automatic status_read_across_reset(input real phase_ns, input int offset,
-                                          output logic [2:0] status,
-                                          output logic [15:0] value);
+  task automatic read_across_reset(input logic [15:0] address, input real phase_ns,
+                                   input int offset, output logic [2:0] status,
+                                   output logic [15:0] value);
     logic [31:0] word;
     longint unsigned fall_edge;
     longint unsigned rise_edge;
@@ -696,7 +700,7 @@
       phase = $realtime - core_fall_time;
     end
     fork
-      ring_read(ADDR_STATUS, word, status);
+      ring_read(address, word, status);
       begin
         repeat (offset) @(negedge clk);
         core_reset(SWEEP_RESET_CYCLES, fall_edge, rise_edge);
@@ -710,7 +714,9 @@
   // pass then starts inside the reset and moves it one cycle earlier per step, so the
   // first READ answered DONE is decided in the first cycle after the reset ends. The two
   // phase windows are disjoint, so at least one pass has no core edge in its window.
-  task automatic status_after_reset_sweep();
+  // With saturate set, every READ follows a run that sets all five saturation flags, so a
+  // READ answered DONE shows that the reset cleared them.
+  task automatic read_after_reset_sweep(input logic [15:0] address, input bit saturate);
     logic [2:0] status;
     logic [15:0] value;
     real phases[2] = '{0.1, 0.6};
@@ -720,12 +726,14 @@
     // Find the first offset whose reset covers the READ
     covered = -1;
     for (int offset = 0; offset <= 200 && covered < 0; offset += 4) begin
-      status_read_across_reset(phases[0], offset, status, value);
+      if (saturate)
+        set_all_flags();
+      read_across_reset(address, phases[0], offset, status, value);
       if (status == ST_REFUSED)
         covered = offset;
       else
         check(status == ST_DONE && value == 16'h0,
-              $sformatf("status READ %0d cycles before a core reset: %s, %h", offset,
+              $sformatf("READ of %h %0d cycles before a core reset: %s, %h", address, offset,
                         status_text(status), value));
     end
     check(covered > 0, $sformatf("no READ decided inside a core reset (offset %0d)", covered));
@@ -736,14 +744,16 @@
     foreach (phases[p]) begin
       first_done = -1;
       for (int offset = covered + 1; offset >= covered - 8 && first_done < 0; offset--) begin
-        status_read_across_reset(phases[p], offset, status, value);
+        if (saturate)
+          set_all_flags();
+        read_across_reset(address, phases[p], offset, status, value);
         if (status == ST_DONE) begin
           first_done = offset;
-          check(value == 16'h0, $sformatf("status %h in the first cycle after a core reset",
-                                          value));
+          check(value == 16'h0, $sformatf("%h reads %h in the first cycle after a core reset",
+                                          address, value));
         end
         else begin
-          check(status == ST_REFUSED, $sformatf("status READ under reset ended %s",
+          check(status == ST_REFUSED, $sformatf("READ of %h under reset ended %s", address,
                                                 status_text(status)));
         end
       end
@@ -1240,6 +1250,7 @@
   bit case_loopback;
   logic [7:0] run_status[64];
   logic [9:0] run_collisions[64];
+  logic [4:0] run_saturations[64];
   int run_out0[64];
   int run_out1[64];
   int run_cycles[64];
@@ -1262,6 +1273,7 @@
     int out1;
     logic [7:0] status;
     logic [9:0] collisions;
+    logic [4:0] saturations;
     folder = {case_folder, "/", name, "/"};
     loaded = 0;
     case_count_writes = -1;
@@ -1284,8 +1296,8 @@
     while ($fgets(line, fd) != 0) begin
       if (line.len() < 2 || line.substr(0, 1) == "//")
         continue;
-      if ($sscanf(line, "run %d cycles %d status %h collisions %h lane_out0 %d lane_out1 %d", run,
-                  cycles, status, collisions, out0, out1) == 6) begin
+      if ($sscanf(line, "run %d cycles %d status %h collisions %h saturations %h lane_out0 %d lane_out1 %d",
+                  run, cycles, status, collisions, saturations, out0, out1) == 7) begin
         if (run < 0 || run >= 64) begin
           fail($sformatf("%s: run %0d out of range", name, run));
           continue;
@@ -1293,6 +1305,7 @@
         run_cycles[run] = cycles;
         run_status[run] = status;
         run_collisions[run] = collisions;
+        run_saturations[run] = saturations;
         run_out0[run] = out0;
         run_out1[run] = out1;
       end
@@ -1378,6 +1391,7 @@
     logic [33:0] data;
     logic [15:0] tile_status;
     logic [9:0] collisions;
+    logic [4:0] saturations;
     logic [31:0] expected0[$];
     logic [31:0] expected1[$];
     int run;
@@ -1432,6 +1446,7 @@
       if (address == ADDR_CONTROL && data[8]) begin
         wait_done(2000, tile_status);
         read_collisions(collisions);
+        read_saturations(saturations);
         if (collisions != 10'h0)
           case_collision_runs.push_back(run);
         if (run < case_runs) begin
@@ -1441,15 +1456,19 @@
           check(collisions == run_collisions[run],
                 $sformatf("%s run %0d: collisions %h, expected %h", name, run, collisions,
                           run_collisions[run]));
+          check(saturations == run_saturations[run],
+                $sformatf("%s run %0d: saturations %h, expected %h", name, run, saturations,
+                          run_saturations[run]));
           wait_words("lane_out0", sink0.words, run_out0[run], 20000);
           wait_words("lane_out1", sink1.words, run_out1[run], 20000);
           repeat (40) @(negedge clk);
           check(sink0.words.size() == run_out0[run] && sink1.words.size() == run_out1[run],
                 $sformatf("%s run %0d: %0d and %0d lane words, expected %0d and %0d", name, run,
                           sink0.words.size(), sink1.words.size(), run_out0[run], run_out1[run]));
-          progress($sformatf("%s run %0d done: status %h, collisions %h, lane words %0d and %0d",
-                             name, run, tile_status, collisions, sink0.words.size(),
-                             sink1.words.size()));
+          progress($sformatf("%s run %0d done: status %h, collisions %h, saturations %h, %s",
+                             name, run, tile_status, collisions, saturations,
+                             $sformatf("lane words %0d and %0d", sink0.words.size(),
+                                       sink1.words.size())));
           progress($sformatf("%s run %0d takes %0d cycles in the model", name, run,
                              run_cycles[run]));
         end
@@ -1634,6 +1653,238 @@
     collision_run(1, 32'h0002_1111, 32'h0002_3333);
   endtask
 
+  //
+  // Saturation flags
+  //
+
+  // ALU entries for the flag programs
+  // Both square the I lane of operands that hold -32768. With a shift of 0 the product
+  // 2^30 clamps to 32767. Negated with a shift of 15 it gives -32768 exactly, no clamp.
+  localparam logic [31:0] ALU_SQUARE = 32'h000E_0040;
+  localparam logic [31:0] ALU_LIMIT = 32'h000F_E0C0;
+
+  // Program addresses
+  localparam logic [7:0] PROGRAM_ALONE = 8'd2;
+  localparam logic [7:0] PROGRAM_ALL = 8'd12;
+  localparam logic [7:0] PROGRAM_NONE = 8'd14;
+  localparam logic [7:0] PROGRAM_MEET = 8'd32;
+
+  // Ring cycles from the start to the control write of a timed pair
+  // A multiple of six ring cycles ends within 0.01 ns of the core clock phase at which it began.
+  localparam int MEET_GAP = 18;
+
+  // Load the operands and the flag programs
+  // ALU entry 1 + k saturates ALU k alone, entry 6 all five and entry 7 none. The program
+  // at 2 + 2k runs entry 1 + k, at 12 entry 6 and at 14 entry 7, each followed by STOP.
+  // The program at 32 pushes RES0 on lane_out0 from every instruction, and its first
+  // instruction and the one after the REPEAT at 33 saturate all five ALUs.
+  task automatic load_flag_programs();
+    logic [15:0] tile_status;
+    logic [31:0] words[5];
+    fresh_lanes();
+    load_empty_entries(0);
+    xbar_entry(1, '{default: SRC_LANE0}, '{default: SRC_LANE0}, '{default: SRC_NONE}, SRC_NONE,
+               SRC_NONE);
+    xbar_entry(2, '{default: SRC_NONE}, '{default: SRC_NONE}, '{default: SRC_NONE}, SRC_RESULT,
+               SRC_NONE);
+    for (int k = 0; k < 5; k++) begin
+      words = '{default: 32'h0};
+      words[k] = ALU_SQUARE;
+      alu_entry(1 + k, words);
+      program_write(int'(PROGRAM_ALONE) + 2 * k, instruction(OP_NEXT, 8'd0, 4'(1 + k), 4'd0, 4'd0,
+                                                              4'd0));
+      program_write(int'(PROGRAM_ALONE) + 2 * k + 1, instruction(OP_STOP, 8'd0, 4'd0, 4'd0, 4'd0,
+                                                                  4'd0));
+    end
+    alu_entry(6, '{default: ALU_SQUARE});
+    alu_entry(7, '{default: ALU_LIMIT});
+    program_write(0, instruction(OP_NEXT, 8'd0, 4'd0, 4'd0, 4'd1, 4'd0));
+    program_write(1, instruction(OP_STOP, 8'd0, 4'd0, 4'd0, 4'd0, 4'd0));
+    program_write(PROGRAM_ALL, instruction(OP_NEXT, 8'd0, 4'd6, 4'd0, 4'd0, 4'd0));
+    program_write(PROGRAM_ALL + 1, instruction(OP_STOP, 8'd0, 4'd0, 4'd0, 4'd0, 4'd0));
+    program_write(PROGRAM_NONE, instruction(OP_NEXT, 8'd0, 4'd7, 4'd0, 4'd0, 4'd0));
+    program_write(PROGRAM_NONE + 1, instruction(OP_STOP, 8'd0, 4'd0, 4'd0, 4'd0, 4'd0));
+    program_write(PROGRAM_MEET, instruction(OP_NEXT, 8'd0, 4'd6, 4'd0, 4'd2, 4'd0));
+    program_write(PROGRAM_MEET + 2, instruction(OP_NEXT, 8'd0, 4'd6, 4'd0, 4'd2, 4'd0));
+    program_write(PROGRAM_MEET + 3, instruction(OP_REPEAT, 8'd255, 4'd0, 4'd0, 4'd2, 4'd0));
+    program_write(PROGRAM_MEET + 4, instruction(OP_STOP, 8'd0, 4'd0, 4'd0, 4'd0, 4'd0));
+
+    // Broadcast -32768 in both lanes to every register file
+    source0.push(32'h8000_8000);
+    start_program(8'd0);
+    wait_done(50, tile_status);
+    check(source0.words.size() == 0, "the operand word was not taken");
+  endtask
+
+  // Run a flag program without a clear and return the status after it
+  task automatic run_flag_program(input logic [7:0] address, output logic [15:0] tile_status);
+    start_program(address);
+    wait_done(50, tile_status);
+  endtask
+
+  task automatic set_all_flags();
+    logic [15:0] tile_status;
+    run_flag_program(PROGRAM_ALL, tile_status);
+    check(tile_status[S_SATURATION], $sformatf("status %h after saturating all ALUs", tile_status));
+  endtask
+
+  task automatic expect_flags(input logic [4:0] expected, input string where);
+    logic [4:0] flags;
+    logic [15:0] tile_status;
+    read_saturations(flags);
+    read_status(tile_status);
+    check(flags == expected && tile_status[S_SATURATION] == (expected != 5'h0),
+          $sformatf("%s: saturations %h and status %h, expected flags %h", where, flags,
+                    tile_status, expected));
+  endtask
+
+  // Start the program at 32 at a fixed core clock phase, and send a second control write
+  // exactly MEET_GAP ring cycles after the start
+  task automatic timed_start_and_control(input logic [33:0] second, output logic [2:0] answer);
+    logic [2:0] status;
+    logic [31:0] value;
+    longint unsigned first;
+    real phase;
+    flush_writes();
+    phase = -1.0;
+    while (!(phase >= 0.10 && phase < 0.16)) begin
+      @(negedge ring_clk);
+      phase = $realtime - core_fall_time;
+    end
+    ring_request(CMD_WRITE, ADDR_CONTROL, control_word(PROGRAM_MEET, 1'b1, 1'b0, 1'b0), status,
+                 value);
+    check(status == ST_ACCEPTED, $sformatf("timed start answered %s", status_text(status)));
+    first = ring.last_sent_cycle;
+    while (ring.cycle + 1 < first + MEET_GAP)
+      @(negedge ring_clk);
+    ring_request(CMD_WRITE, ADDR_CONTROL, second, status, value);
+    check(status == ST_ACCEPTED && ring.last_sent_cycle == first + MEET_GAP,
+          $sformatf("timed control write answered %s, sent %0d ring cycles after the start",
+                    status_text(status), ring.last_sent_cycle - first));
+    ring_wait_answer(answer, value);
+    check(answer == ST_DONE, $sformatf("timed control write ended %s", status_text(answer)));
+
+    // The answer of the start was replaced by that of the control write, so count it here
+    ring.done++;
+  endtask
+
+  // Stop the timed program and count its lane words
+  // A stop discards the instruction in WB, so the words are those whose WB came before it.
+  task automatic meet_stop_run(output int words);
+    logic [2:0] answer;
+    logic [15:0] tile_status;
+    sink0.flush();
+    timed_start_and_control(control_word(8'h0, 1'b0, 1'b1, 1'b0), answer);
+    repeat (40) @(negedge clk);
+    read_status(tile_status);
+    expect_status(tile_status, 7'b0000111, 7'b0000000, "after the timed stop");
+    words = sink0.words.size();
+  endtask
+
+  // Meet a saturation with a clear
+  // A stop and a clear sent the same way act in the same cycle c. The stop run leaves n words,
+  // from the instructions whose WB came before c, so instruction n is in WB in c and
+  // instruction n + 1 in EX5. With a REPEAT count of r - 1 at 33, instruction r + 1 is the
+  // second that saturates, and it meets the clear for r = n. It must set every flag then and
+  // for a larger r, and leave them clear for a smaller one, since the clear also empties the
+  // flags of the first instruction.
+  task automatic clear_meets_saturation();
+    logic [2:0] answer;
+    logic [15:0] tile_status;
+    logic [4:0] flags;
+    int meet;
+    int words;
+    progress("clear and saturation in one cycle");
+    program_write(int'(PROGRAM_MEET) + 1, instruction(OP_REPEAT, 8'd199, 4'd0, 4'd0, 4'd2, 4'd0));
+    meet_stop_run(meet);
+    progress($sformatf("a timed stop leaves %0d lane words", meet));
+    check(meet > 2 && meet < 250, $sformatf("timed stop after %0d lane words", meet));
+    if (meet <= 2 || meet >= 250)
+      return;
+    for (int r = meet - 2; r <= meet + 2; r++) begin
+      program_write(int'(PROGRAM_MEET) + 1, instruction(OP_REPEAT, 8'(r - 1), 4'd0, 4'd0, 4'd2,
+                                                         4'd0));
+      meet_stop_run(words);
+      check(words == meet, $sformatf("r %0d: timed stop after %0d lane words, not %0d", r, words,
+                                     meet));
+      sink0.flush();
+      timed_start_and_control(control_word(8'h0, 1'b0, 1'b0, 1'b1), answer);
+      wait_done(50, tile_status);
+      read_saturations(flags);
+      progress($sformatf("saturation %0d cycles after the clear: saturations %h", r - meet, flags));
+      check(flags == (r >= meet ? 5'h1F : 5'h00),
+            $sformatf("saturation %0d cycles after the clear left saturations %h", r - meet,
+                      flags));
+      wait_words("lane_out0", sink0.words, r + 258, 100);
+    end
+  endtask
+
+  task automatic test_saturation_flags();
+    logic [15:0] tile_status;
+    logic [4:0] expected;
+    load_flag_programs();
+
+    // Set each flag alone, and hold it through a run that saturates nothing
+    progress("each saturation flag alone");
+    for (int k = 0; k < 5; k++) begin
+      clear_flags();
+      expect_flags(5'h00, $sformatf("clear before ALU%0d", k));
+      run_flag_program(PROGRAM_ALONE + 8'(2 * k), tile_status);
+      expect_flags(5'(1 << k), $sformatf("ALU%0d saturated", k));
+      run_flag_program(PROGRAM_NONE, tile_status);
+      expect_flags(5'(1 << k), $sformatf("ALU%0d flag after a run without saturation", k));
+    end
+
+    // Run results at the limits without a saturation
+    progress("run that saturates nothing");
+    clear_flags();
+    run_flag_program(PROGRAM_NONE, tile_status);
+    expect_flags(5'h00, "run at the limits");
+
+    // Gather the flags without a clear and keep them through reads and idle cycles
+    progress("sticky flags, reads and a clear");
+    expected = 5'h00;
+    for (int k = 4; k >= 0; k--) begin
+      run_flag_program(PROGRAM_ALONE + 8'(2 * k), tile_status);
+      expected[k] = 1'b1;
+      expect_flags(expected, $sformatf("flags gathered down to ALU%0d", k));
+    end
+    repeat (500) @(negedge clk);
+    expect_flags(5'h1F, "all flags after 500 idle cycles");
+    expect_flags(5'h1F, "all flags read again");
+    clear_flags();
+    expect_flags(5'h00, "after a clear");
+    set_all_flags();
+    expect_flags(5'h1F, "all five ALUs in one instruction");
+
+    clear_meets_saturation();
+  endtask
+
+  // Keep the flags through a ring reset and clear them with a core reset
+  task automatic saturation_across_resets();
+    logic [2:0] status;
+    logic [31:0] value;
+    longint unsigned fall_edge;
+    longint unsigned rise_edge;
+    progress("saturation flags across a ring reset");
+    load_flag_programs();
+    set_all_flags();
+    ring_reset(4, fall_edge, rise_edge);
+    ring_request(CMD_READ, ADDR_SATURATIONS, 34'h0, status, value);
+    check(ring.last_sent_cycle == rise_edge + 2,
+          $sformatf("READ header sampled at ring edge %0d, not %0d", ring.last_sent_cycle + 1,
+                    rise_edge + 3));
+    check(status == ST_ACCEPTED, $sformatf("READ after ring reset answered %s",
+                                           status_text(status)));
+    ring_wait_answer(status, value);
+    check(status == ST_DONE && value == 32'h1F,
+          $sformatf("saturations READ after a ring reset ended %s with %h", status_text(status),
+                    value));
+
+    progress("saturation flags read across the end of a core reset");
+    read_after_reset_sweep(ADDR_SATURATIONS, 1'b1);
+  endtask
+
   // Case server
   // Cases are replayed by one process, so that run_case is expanded only once.
   string case_request_name = "";
@@ -1685,6 +1936,7 @@
       replay_case("alu_narrow", 1'b0);
       replay_case("alu_round_ties", 1'b0);
       replay_case("alu_pack", 1'b0);
+      replay_case("alu_saturation", 1'b0);
       replay_case("alu_accumulate", 1'b0);
       replay_case("index_error", 1'b0);
       replay_case("table_sweep", 1'b0);
@@ -1754,6 +2006,7 @@
     wait (test_go);
     if (test_name == "ring") begin
       test_ring();
+      test_saturation_flags();
       test_over = 1;
     end
   end
--- a/tb/tile_tb_pkg.sv
+++ b/tb/tile_tb_pkg.sv
@@ -31,6 +31,7 @@
   localparam logic [15:0] ADDR_STATUS = 16'h0401;
   localparam logic [15:0] ADDR_COLLISIONS = 16'h0402;
   localparam logic [15:0] ADDR_PARAMETERS = 16'h0403;
+  localparam logic [15:0] ADDR_SATURATIONS = 16'h0404;
 
   // Status bits
   localparam int S_RUNNING = 0;
@@ -38,6 +39,7 @@
   localparam int S_DONE = 2;
   localparam int S_COLLISION = 3;
   localparam int S_CONFIG_REFUSED = 5;
+  localparam int S_SATURATION = 7;
 
   // Sequencer operations
   localparam logic [3:0] OP_NEXT = 4'd0;
