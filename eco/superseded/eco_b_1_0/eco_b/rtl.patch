--- a/rtl/alu.sv
+++ b/rtl/alu.sv
@@ -12,10 +12,13 @@
   input  logic [31:0] link_product_in,
   input  logic [15:0] link_narrow_in,
   input  logic [31:0] link_word_in,
+  input  logic        loaded_east,
   output logic [31:0] link_product_out,
   output logic        pass,
   output logic [15:0] narrow,
-  output logic [31:0] result
+  output logic [31:0] result,
+  output logic        link_loaded,
+  output logic        saturated
 );
 
   logic [15:0] x_next;
@@ -47,6 +50,8 @@
   logic        accumulate_enable;
   logic [39:0] accumulator;
   logic        pack_enable;
+  logic        narrow_clamp;
+  logic        pack_saturated;
 
   // Select multiplier inputs in EX1
   alu_operand u_operand_x (
@@ -138,23 +143,30 @@
   alu_narrowing u_narrowing (
     .accumulator (accumulator),
     .shift       (ex5_shift),
-    .narrow      (narrow)
+    .narrow      (narrow),
+    .clamp       (narrow_clamp)
   );
 
   assign pack_enable = advance & pack_valid & (ex5_pack != 3'd0);
 
   alu_pack u_pack (
-    .clock       (clock),
-    .scan_en     (scan_en),
-    .enable      (pack_enable),
-    .code        (ex5_pack),
-    .narrow      (narrow),
-    .link_narrow (link_narrow_in),
-    .operand     (ex5_operand),
-    .link_word   (link_word_in),
-    .result      (result)
+    .clock        (clock),
+    .scan_en      (scan_en),
+    .enable       (pack_enable),
+    .code         (ex5_pack),
+    .narrow       (narrow),
+    .link_narrow  (link_narrow_in),
+    .operand      (ex5_operand),
+    .link_word    (link_word_in),
+    .narrow_clamp (narrow_clamp),
+    .result       (result),
+    .link_loaded  (link_loaded),
+    .saturated    (pack_saturated)
   );
 
+  // Flag a clamp loaded here or by an east ALU
+  assign saturated = pack_saturated | (narrow_clamp & loaded_east);
+
   // Drive east link
   // The tile selects the narrowed value and result word of the link from the pass bit in EX4.
   assign link_product_out = ex4_pass ? link_product_in : product;
--- a/rtl/alu_link.sv
+++ b/rtl/alu_link.sv
@@ -5,10 +5,14 @@
   input  logic [3:0]       pass,
   input  logic [3:0][15:0] narrow,
   input  logic [3:0][31:0] result,
+  input  logic [4:1]       link_loaded,
   output logic [4:0][15:0] link_narrow,
-  output logic [4:0][31:0] link_word
+  output logic [4:0][31:0] link_word,
+  output logic [3:0]       loaded_east
 );
 
+  logic [4:1][3:0] loaded_from;
+
   // Tie west link of ALU 0
   assign link_narrow[0] = 16'd0;
   assign link_word[0] = 32'd0;
@@ -50,6 +54,17 @@
 
     assign link_narrow[k] = narrow_taken;
     assign link_word[k] = word_taken;
+
+    // Mark the selected ALU when this one loads its narrowed value
+    assign loaded_from[k] = 4'(select & {k{link_loaded[k]}});
+  end
+
+  // Merge loads from every east ALU
+  always_comb begin
+    loaded_east = 4'd0;
+    for (int k = 1; k < 5; k++) begin
+      loaded_east = loaded_east | loaded_from[k];
+    end
   end
 
 endmodule
--- a/rtl/alu_narrowing.sv
+++ b/rtl/alu_narrowing.sv
@@ -2,7 +2,8 @@
 module alu_narrowing (
   input  logic [39:0] accumulator,
   input  logic [3:0]  shift,
-  output logic [15:0] narrow
+  output logic [15:0] narrow,
+  output logic        clamp
 );
 
   logic [16:0] shifted;
@@ -64,4 +65,6 @@
     .result (narrow)
   );
 
+  assign clamp = saturate;
+
 endmodule
--- a/rtl/alu_pack.sv
+++ b/rtl/alu_pack.sv
@@ -8,12 +8,17 @@
   input  logic [15:0] link_narrow,
   input  logic [31:0] operand,
   input  logic [31:0] link_word,
-  output logic [31:0] result
+  input  logic        narrow_clamp,
+  output logic [31:0] result,
+  output logic        link_loaded,
+  output logic        saturated
 );
 
   logic        subtract;
   logic [31:0] lane_result;
   logic [31:0] packed_result;
+  logic [1:0]  lane_overflow;
+  logic        own_narrow;
   logic        result_clock;
 
   // Decode lane operation
@@ -36,6 +41,7 @@
     assign right = link_word[16*l+15:16*l] ^ {16{subtract}};
     assign total = {left[15], left, 1'b1} + {right[15], right, subtract};
     assign overflow = total[17] ^ total[16];
+    assign lane_overflow[l] = overflow;
 
     alu_saturate u_saturate (
       .value  (total[16:1]),
@@ -55,6 +61,12 @@
     endcase
   end
 
+  // Flag a clamp of the loaded value
+  // A clamped link value is flagged by the west ALU that narrowed it, from link_loaded.
+  assign own_narrow = (code == 3'd1) | (code == 3'd2) | (code == 3'd7);
+  assign link_loaded = enable & ((code == 3'd1) | (code == 3'd2));
+  assign saturated = enable & (own_narrow ? narrow_clamp : |lane_overflow);
+
   // Load result through its own gate
   clock_gate u_gate (
     .clock       (clock),
--- a/rtl/alu_tile.sv
+++ b/rtl/alu_tile.sv
@@ -87,6 +87,12 @@
   /* verilator lint_on UNUSEDSIGNAL */
   logic [4:0][15:0]       link_narrow;
   logic [4:0][31:0]       link_word;
+  // ALU 0 has no west link to load
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [4:0]             link_loaded;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [4:0]             loaded_east;
+  logic [4:0]             saturated;
   logic [4:0][1:0]        slice_take_next;
   logic [4:0][1:0]        slice_take;
   logic [4:0]             slice_index_error;
@@ -222,6 +228,7 @@
     .pc                (pc),
     .collision         (slice_collision),
     .index_error       (|slice_index_error),
+    .saturated         (saturated),
     .config_write      (config_write),
     .config_address    (config_address),
     .config_data       (config_data),
@@ -251,10 +258,15 @@
     .pass        (link_pass[3:0]),
     .narrow      (narrow[3:0]),
     .result      (result[3:0]),
+    .link_loaded (link_loaded[4:1]),
     .link_narrow (link_narrow),
-    .link_word   (link_word)
+    .link_word   (link_word),
+    .loaded_east (loaded_east[3:0])
   );
 
+  // Tie east link of slice 4
+  assign loaded_east[4] = 1'b0;
+
   // Instantiate datapath slices
   for (genvar k = 0; k < 5; k++) begin : g_slice
     slice #(
@@ -282,9 +294,12 @@
       .link_product_in  (link_product[k]),
       .link_narrow_in   (link_narrow[k]),
       .link_word_in     (link_word[k]),
+      .loaded_east      (loaded_east[k]),
       .link_product_out (link_product[k + 1]),
       .link_pass        (link_pass[k]),
       .narrow           (narrow[k]),
+      .link_loaded      (link_loaded[k]),
+      .saturated        (saturated[k]),
       .lane_take_next   (slice_take_next[k]),
       .lane_take        (slice_take[k]),
       .index_error      (slice_index_error[k]),
--- a/rtl/config_port.sv
+++ b/rtl/config_port.sv
@@ -20,6 +20,7 @@
   input  logic [7:0]  pc,
   input  logic [9:0]  collision,
   input  logic        index_error,
+  input  logic [4:0]  saturated,
   output logic        config_write,
   output logic [15:0] config_address,
   output logic [31:0] config_data,
@@ -43,6 +44,7 @@
   logic [9:0] collision_flags;
   logic       index_error_flag;
   logic       refused_flag;
+  logic [4:0] saturation_flags;
 
   logic        is_program;
   logic        is_table;
@@ -51,6 +53,7 @@
   logic        is_status;
   logic        is_collisions;
   logic        is_parameters;
+  logic        is_saturations;
   logic        guarded;
   logic        start_refused;
   logic        write_refused;
@@ -95,6 +98,7 @@
   assign is_status = (config_address == 16'h0401);
   assign is_collisions = (config_address == 16'h0402);
   assign is_parameters = (config_address == 16'h0403);
+  assign is_saturations = (config_address == 16'h0404);
   assign guarded = is_program || is_table || is_agu_config;
 
   // Apply refusal rules
@@ -102,16 +106,18 @@
   assign write_flagged = (guarded && running) || start_refused;
   assign write_refused = core_reset || write_flagged || !(guarded || is_control);
   assign write_done = write_held && !write_refused;
-  assign read_done = !write_held && !core_reset && (is_status || is_collisions || is_parameters);
+  assign read_done = !write_held && !core_reset && (is_status || is_collisions || is_parameters || is_saturations);
 
   // Assemble readable registers
-  assign status_word = {16'd0, pc, 1'b0, waiting, refused_flag, index_error_flag, |collision_flags, done, frozen, running};
+  assign status_word = {16'd0, pc, |saturation_flags, waiting, refused_flag, index_error_flag, |collision_flags, done, frozen, running};
 
   always_comb begin
     if (is_status) begin
       read_data = status_word;
     end else if (is_collisions) begin
       read_data = {22'd0, collision_flags};
+    end else if (is_saturations) begin
+      read_data = {27'd0, saturation_flags};
     end else begin
       read_data = 32'(TABLE_DEPTH);
     end
@@ -170,15 +176,18 @@
   assign start_address = config_data[7:0];
 
   // Keep sticky flags
+  // A flag set in the cycle of a clear stays set, so no event is lost.
   always_ff @(posedge clock) begin
     if (core_reset) begin
       collision_flags <= '0;
       index_error_flag <= 1'b0;
       refused_flag <= 1'b0;
+      saturation_flags <= '0;
     end else begin
       collision_flags <= (clear ? 10'd0 : collision_flags) | collision;
       index_error_flag <= (!clear && index_error_flag) || index_error;
       refused_flag <= (!clear && refused_flag) || ((state == DECIDE) && write_held && !core_reset && write_flagged);
+      saturation_flags <= (clear ? 5'd0 : saturation_flags) | saturated;
     end
   end
 
--- a/rtl/slice.sv
+++ b/rtl/slice.sv
@@ -26,9 +26,12 @@
   input  logic [31:0]       link_product_in,
   input  logic [15:0]       link_narrow_in,
   input  logic [31:0]       link_word_in,
+  input  logic              loaded_east,
   output logic [31:0]       link_product_out,
   output logic              link_pass,
   output logic [15:0]       narrow,
+  output logic              link_loaded,
+  output logic              saturated,
   output logic [1:0]        lane_take_next,
   output logic [1:0]        lane_take,
   output logic              index_error,
@@ -240,10 +243,13 @@
     .link_product_in  (link_product_in),
     .link_narrow_in   (link_narrow_in),
     .link_word_in     (link_word_in),
+    .loaded_east      (loaded_east),
     .link_product_out (link_product_out),
     .pass             (link_pass),
     .narrow           (narrow),
-    .result           (result)
+    .result           (result),
+    .link_loaded      (link_loaded),
+    .saturated        (saturated)
   );
 
   // Select memory write data in WB
