// Formal stand-ins for the blocks around the control clock domain
// Each output is left undriven and becomes a free input shared by both copies.

/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module slice #(
  parameter int SLICE = 0,
  parameter int TABLE_DEPTH = 8
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              core_reset,
  input  logic              run,
  input  logic              flush,
  input  logic              issue_valid,
  input  logic [3:0]        alu_index,
  input  logic [3:0]        rf_index,
  input  logic [3:0]        xbar_index,
  input  logic [3:0]        agu_index,
  input  logic              loop_step,
  input  logic              agu_restart,
  input  logic              config_write,
  input  logic [15:0]       config_address,
  input  logic [31:0]       config_data,
  input  logic [16:0][31:0] sources,
  output logic [1:0][31:0]  memory_data,
  output logic [31:0]       result,
  input  logic [31:0]       link_product_in,
  input  logic [15:0]       link_narrow_in,
  input  logic [31:0]       link_word_in,
  output logic [31:0]       link_product_out,
  output logic              link_pass,
  output logic [15:0]       narrow,
  output logic [1:0]        lane_take_next,
  output logic [1:0]        lane_take,
  output logic              index_error,
  output logic [1:0]        collision,
  output logic              in_flight,
  output logic              busy
);
endmodule

module alu_link (
  input  logic             clock,
  input  logic             run,
  input  logic [3:0]       pass,
  input  logic [3:0][15:0] narrow,
  input  logic [3:0][31:0] result,
  output logic [4:0][15:0] link_narrow,
  output logic [4:0][31:0] link_word
);
endmodule

module lane_input (
  input  logic        clock,
  input  logic        core_reset,
  input  logic [31:0] lane_data,
  input  logic        lane_valid,
  output logic        lane_ready,
  input  logic        pop,
  output logic [31:0] head_word,
  output logic        holds_word,
  output logic        empty_next
);
endmodule

module lane_output (
  input  logic        clock,
  input  logic        core_reset,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic [31:0] lane_data,
  output logic        lane_valid,
  input  logic        lane_ready,
  output logic        has_room,
  output logic        full_next
);
endmodule

module config_port #(
  parameter int TABLE_DEPTH = 8
) (
  input  logic        clock,
  input  logic        config_reset,
  input  logic        core_reset,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic [1:0]  request_extension,
  output logic        acknowledge,
  output logic        answer_done,
  output logic [31:0] answer_data,
  input  logic        running,
  input  logic        frozen,
  input  logic        done,
  input  logic        waiting,
  input  logic [7:0]  pc,
  input  logic [9:0]  collision,
  input  logic        index_error,
  output logic        config_write,
  output logic [15:0] config_address,
  output logic [31:0] config_data,
  output logic [1:0]  config_extension,
  output logic        stop,
  output logic        start,
  output logic [7:0]  start_address
);
endmodule

module program_memory (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);
endmodule
