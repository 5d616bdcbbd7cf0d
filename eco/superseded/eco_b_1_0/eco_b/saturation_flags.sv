// Sticky saturation flags of the five ALUs and their read (ECO B patch)
//
// The ECO script copies the synthesized cells of this module into the routed
// revision A database. Each port is a net that exists there: the clamp and
// lane overflow nets of each ALU, the EX5 pack codes, the pack enables, the
// inverted outputs of the link select, configuration address, state and
// request registers, and the old D inputs of the answer registers, whose new
// D inputs this module drives. Together with the registers that revision A
// already has, the logic is that of the ECO B RTL (eco/eco_b/rtl.patch).
module saturation_flags (
  input  logic        clock,
  input  logic [4:0]  clamp,
  input  logic [9:0]  overflow,
  input  logic [14:0] code,
  input  logic [4:0]  enable,
  input  logic [9:0]  select_n,
  input  logic        core_reset,
  input  logic        clear_n,
  input  logic        decide_n,
  input  logic        write_held_n,
  input  logic [15:0] address_n,
  input  logic [5:0]  answer_data_old,
  input  logic        answer_done_old,
  output logic [5:0]  answer_data_new,
  output logic        answer_done_new
);

  logic [4:0]      link_loaded;
  logic [4:0]      loaded_east;
  logic [4:0]      saturated;
  logic [4:0]      saturation_flags;
  logic [4:1][3:0] select;
  logic [15:0]     address;
  logic            reading;

  // Flag a clamp in each ALU
  // A pack code of 1 or 2 loads the west link's narrowed value, so the clamp
  // of the ALU that drives the link is flagged; codes 1, 2 and 7 write the
  // own narrowed value, the others the lane sums.
  for (genvar k = 0; k < 5; k++) begin : g_alu
    logic [2:0] alu_code;
    logic       own_narrow;
    logic       pack_saturated;

    assign alu_code = code[3*k+2:3*k];
    assign own_narrow = (alu_code == 3'd1) | (alu_code == 3'd2) | (alu_code == 3'd7);
    assign link_loaded[k] = enable[k] & ((alu_code == 3'd1) | (alu_code == 3'd2));
    assign pack_saturated = enable[k] & (own_narrow ? clamp[k] : |overflow[2*k+1:2*k]);
    assign saturated[k] = pack_saturated | (clamp[k] & loaded_east[k]);
  end

  // Link selects of ALUs 1 to 4, from their registers' inverted outputs
  assign select[1] = {3'd0, ~select_n[0]};
  assign select[2] = {2'd0, ~select_n[2:1]};
  assign select[3] = {1'd0, ~select_n[5:3]};
  assign select[4] = ~select_n[9:6];

  // Mark the ALU whose narrowed value an east ALU loads
  always_comb begin
    loaded_east = 5'd0;
    for (int j = 1; j < 5; j++) begin
      loaded_east[3:0] = loaded_east[3:0] | (select[j] & {4{link_loaded[j]}});
    end
  end

  // Keep sticky flags
  // A flag set in the cycle of a clear stays set, so no event is lost.
  always_ff @(posedge clock) begin
    if (core_reset) begin
      saturation_flags <= '0;
    end else begin
      saturation_flags <= (clear_n ? saturation_flags : 5'd0) | saturated;
    end
  end

  // Answer a read of 0x0404, and status bit 7
  // The answer registers load in the DECIDE state. A read is done there when
  // the request is no write and the core is out of reset; revision A answered
  // 0x0404 as undone, with zero data, and status bit 7 as zero.
  assign address = ~address_n;
  assign reading = ~decide_n & write_held_n & ~core_reset;
  assign answer_data_new[4:0] = answer_data_old[4:0]
                                | ({5{reading & (address == 16'h0404)}} & saturation_flags);
  assign answer_data_new[5] = answer_data_old[5] | (reading & (address == 16'h0401) & |saturation_flags);
  assign answer_done_new = answer_done_old | (reading & (address == 16'h0404));

endmodule
