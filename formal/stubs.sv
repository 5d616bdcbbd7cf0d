// Formal stand-ins for the kit cells, SRAM macros and ring node

// Keep the clock gate as a cell, for the clock enable rewrite
(* blackbox *)
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

// Leave read data undriven, so that it becomes a free input
/* verilator lint_off UNDRIVEN */
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

// Leave the ring side of the handshake undriven
module ring_node (
  input  logic        ring_clock,
  input  logic        ring_reset,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [1:0]  request_extension,
  input  logic        acknowledge,
  input  logic        answer_done,
  input  logic [31:0] answer_data
);
endmodule
