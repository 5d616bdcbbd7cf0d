// Miter of the control clock domain of alu_tile against mutant 94
module control_miter #(
  parameter int RESET_CYCLES = 3,
  parameter int TABLE_DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic [31:0] lane_in0_data,
  input  logic        lane_in0_valid,
  input  logic [31:0] lane_in1_data,
  input  logic        lane_in1_valid,
  input  logic        lane_out0_ready,
  input  logic        lane_out1_ready,
  input  logic        scan_en,
  input  logic [15:0] scan_in
);

  // Compare a register of both copies, after the first reset only while a valid bit of the original is set
  `define SAME(path) (original.path == mutant.path)
  `define SAME_IF(valid, path) ((cleared && !(original.valid)) || (original.path == mutant.path))

  logic [1:0]        in_ready_original;
  logic [1:0]        in_ready_mutant;
  logic [1:0]        out_valid_original;
  logic [1:0]        out_valid_mutant;
  logic [1:0][31:0]  out_data_original;
  logic [1:0][31:0]  out_data_mutant;
  logic [15:0]       scan_out_original;
  logic [15:0]       scan_out_mutant;

  // Run both copies on the same inputs
  // The part kept is every register on control_clock (sequencer, lane slice) with the
  // logic that decides its gate: the freeze register, the reset synchronizers and the
  // glue in alu_tile. The slices, link, lane FIFOs, configuration port, program memory
  // and ring node are stand-ins whose outputs are free and shared by both copies in the
  // build script. That boundary assumes the rest of the tile feeds both control domains
  // alike, which this proof does not show. It shows the other half: the domain's own
  // registers are related after a reset, and what it drives differs only in the one
  // cycle after the skipped edge, which lies inside the core reset.
  alu_tile #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) original (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (),
    .ring_out_valid  (),
    .lane_in0_data   (lane_in0_data),
    .lane_in0_valid  (lane_in0_valid),
    .lane_in0_ready  (in_ready_original[0]),
    .lane_in1_data   (lane_in1_data),
    .lane_in1_valid  (lane_in1_valid),
    .lane_in1_ready  (in_ready_original[1]),
    .lane_out0_data  (out_data_original[0]),
    .lane_out0_valid (out_valid_original[0]),
    .lane_out0_ready (lane_out0_ready),
    .lane_out1_data  (out_data_original[1]),
    .lane_out1_valid (out_valid_original[1]),
    .lane_out1_ready (lane_out1_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out_original)
  );

  alu_tile_mutant #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (),
    .ring_out_valid  (),
    .lane_in0_data   (lane_in0_data),
    .lane_in0_valid  (lane_in0_valid),
    .lane_in0_ready  (in_ready_mutant[0]),
    .lane_in1_data   (lane_in1_data),
    .lane_in1_valid  (lane_in1_valid),
    .lane_in1_ready  (in_ready_mutant[1]),
    .lane_out0_data  (out_data_mutant[0]),
    .lane_out0_valid (out_valid_mutant[0]),
    .lane_out0_ready (lane_out0_ready),
    .lane_out1_data  (out_data_mutant[1]),
    .lane_out1_valid (out_valid_mutant[1]),
    .lane_out1_ready (lane_out1_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out_mutant)
  );

  // Count samples of a low reset port
  logic       started = 1'b0;
  logic [3:0] low_count = 4'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      low_count <= 4'd0;
    end else if (low_count != 4'd15) begin
      low_count <= low_count + 4'd1;
    end
  end

  // Mark the cycle after an edge at which only the original's control clock ran
  logic skipped = 1'b0;

  always_ff @(posedge clk) begin
    skipped <= original.u_control_gate.enable && !mutant.u_control_gate.enable;
  end

  // Note the first edge with the core reset applied
  // Both copies are identical up to that edge, and only related from it on.
  logic cleared = 1'b0;

  always_ff @(posedge clk) begin
    cleared <= cleared || original.core_reset;
  end

  // Registers behind the ungated clock
  logic                   core_related;
  logic [TABLE_DEPTH-1:0] lane_table_same;

  for (genvar e = 0; e < TABLE_DEPTH; e++) begin : g_lane_table
    assign lane_table_same[e] = `SAME(u_lane_slice.u_table.g_entry[e].word);
  end

  assign core_related = `SAME(u_core_reset.u_sync.first_stage) && `SAME(u_core_reset.u_sync.second_stage)
                     && `SAME(u_config_reset.u_sync.first_stage) && `SAME(u_config_reset.u_sync.second_stage)
                     && `SAME(u_ring_reset.u_sync.first_stage) && `SAME(u_ring_reset.u_sync.second_stage)
                     && `SAME(u_freeze.frozen)
                     && (&lane_table_same);

  // Registers behind the control clock
  logic control_related;

  always_comb begin
    control_related = 1'b1;

    // Sequencer; the repeat count is read only while a repeat is active
    control_related &= `SAME(u_sequencer.fetching) && `SAME(u_sequencer.pc);
    control_related &= `SAME(u_sequencer.repeat_active) && `SAME(u_sequencer.waiting);
    control_related &= `SAME_IF(u_sequencer.repeat_active, u_sequencer.repeat_count);
    control_related &= `SAME_IF(u_sequencer.repeat_active, u_sequencer.repeat_last);
    control_related &= `SAME(u_sequencer.counter) && `SAME(u_sequencer.reload);
    control_related &= `SAME(u_sequencer.counter_zero) && `SAME(u_sequencer.reload_zero);
    control_related &= `SAME(u_sequencer.issue_valid) && `SAME(u_sequencer.loop_step);
    control_related &= `SAME(u_sequencer.agu_restart) && `SAME(u_sequencer.restart_pending);
    control_related &= `SAME(u_sequencer.stop_pending) && `SAME(u_sequencer.done);
    control_related &= `SAME(u_sequencer.alu_index) && `SAME(u_sequencer.rf_index);
    control_related &= `SAME(u_sequencer.xbar_index) && `SAME(u_sequencer.agu_index);

    // Lane writes from D2 to WB, codes and selects valid with their write bit
    control_related &= `SAME(u_lane_slice.stage_writes);
    for (int s = 0; s < 8; s++) begin
      control_related &= `SAME_IF(u_lane_slice.stage_writes[s], u_lane_slice.stage_codes[s]);
    end
    control_related &= `SAME_IF(u_lane_slice.stage_writes[8], u_lane_slice.g_lane[0].u_select.select);
    control_related &= `SAME_IF(u_lane_slice.stage_writes[8], u_lane_slice.g_lane[0].u_select.active);
    control_related &= `SAME_IF(u_lane_slice.stage_writes[8], u_lane_slice.g_lane[1].u_select.select);
    control_related &= `SAME_IF(u_lane_slice.stage_writes[8], u_lane_slice.g_lane[1].u_select.active);
  end

  // Outputs of the domain, the pushed words only with their push
  logic boundary_same;
  logic fetch_same;

  assign boundary_same = `SAME(issue_valid) && `SAME(loop_step) && `SAME(agu_restart)
                      && `SAME(alu_index) && `SAME(rf_index) && `SAME(xbar_index) && `SAME(agu_index)
                      && `SAME(fetching) && `SAME(waiting) && `SAME(done) && `SAME(pc) && `SAME(running)
                      && `SAME(push_next) && `SAME(push) && `SAME(take_next) && `SAME(take)
                      && (!original.push[0] || `SAME(push_data[0]))
                      && (!original.push[1] || `SAME(push_data[1]));

  assign fetch_same = `SAME(fetch_enable) && (!original.fetch_enable || `SAME(fetch_address))
                   && `SAME(run) && `SAME(frozen);

  // Hold the inputs to the reset protocol
  always_comb begin
    assume (!scan_en);
    if ((low_count != 4'd0) && (low_count < 4'(RESET_CYCLES))) begin
      assume (!rst_n);
    end
  end

  // Start both copies from any one state with no core reset on its way
  always_comb begin
    if (!started) begin
      assume (!skipped && !cleared && (low_count == 4'd0));
      assume (original.u_core_reset.u_sync.first_stage && original.u_core_reset.u_sync.second_stage);
      assume (core_related && control_related);
    end
  end

  // Check the domain outside the skipped cycle, which must lie inside the core reset
  always_comb begin
    if (started) begin
      assert (core_related);
      assert (fetch_same);
      assert (skipped || control_related);
      assert (skipped || boundary_same);
      assert (!skipped || original.core_reset);
    end
  end

  // Tie the synchronizer to the count of low samples
  always_comb begin
    if (started) begin
      assert (original.u_core_reset.u_sync.first_stage == (low_count == 4'd0));
      assert ((low_count < 4'd2) || !original.u_core_reset.u_sync.second_stage);
      assert ((low_count != 4'd1) || original.u_core_reset.u_sync.second_stage);
    end
  end

endmodule
