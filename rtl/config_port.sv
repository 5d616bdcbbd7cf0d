// Configuration port, core half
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

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    ANSWER
  } state_type;

  state_type state;

  logic       request_seen;
  logic       write_held;
  logic       clear;
  logic [9:0] collision_flags;
  logic       index_error_flag;
  logic       refused_flag;

  logic        is_program;
  logic        is_table;
  logic        is_agu_config;
  logic        is_control;
  logic        is_status;
  logic        is_collisions;
  logic        is_parameters;
  logic        guarded;
  logic        start_refused;
  logic        write_refused;
  logic        write_flagged;
  logic        write_done;
  logic        read_done;
  logic [31:0] read_data;
  logic [31:0] status_word;
  logic [2:0]  table_kind;
  logic [3:0]  table_entry;
  logic [2:0]  table_slice;

  // Synchronize request level
  sync_cell u_request_sync (
    .clock    (clock),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Take held request fields
  always_ff @(posedge clock) begin
    if ((state == IDLE) && request_seen) begin
      write_held <= request_write;
      config_address <= request_address;
      config_data <= request_data;
      config_extension <= request_extension;
    end
  end

  // Decode address
  assign table_kind = config_address[9:7];
  assign table_entry = config_address[6:3];
  assign table_slice = config_address[2:0];
  assign is_program = (config_address[15:8] == 8'h00);
  assign is_table = (config_address[15:10] == 6'd0)
                    && (table_kind >= 3'd2)
                    && (table_kind <= 3'd5)
                    && (32'(table_entry) < TABLE_DEPTH)
                    && ((table_slice <= 3'd4) || ((table_kind == 3'd4) && (table_slice == 3'd5)));
  assign is_agu_config = (config_address[15:5] == 11'h018) && (config_address[4:0] < 5'd20);
  assign is_control = (config_address == 16'h0400);
  assign is_status = (config_address == 16'h0401);
  assign is_collisions = (config_address == 16'h0402);
  assign is_parameters = (config_address == 16'h0403);
  assign guarded = is_program || is_table || is_agu_config;

  // Apply refusal rules
  assign start_refused = is_control && config_data[8] && !config_data[9] && running;
  assign write_flagged = (guarded && running) || start_refused;
  assign write_refused = core_reset || write_flagged || !(guarded || is_control);
  assign write_done = write_held && !write_refused;
  assign read_done = !write_held && !core_reset && (is_status || is_collisions || is_parameters);

  // Assemble readable registers
  assign status_word = {16'd0, pc, 1'b0, waiting, refused_flag, index_error_flag, |collision_flags, done, frozen, running};

  always_comb begin
    if (is_status) begin
      read_data = status_word;
    end else if (is_collisions) begin
      read_data = {22'd0, collision_flags};
    end else begin
      read_data = 32'(TABLE_DEPTH);
    end
  end

  // Step handshake
  // A ring reset clears the node's request before the reset port rises, so this half never sees a request from before the reset.
  always_ff @(posedge clock) begin
    if (config_reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= ANSWER;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold answer while acknowledged
  always_ff @(posedge clock) begin
    if (state == DECIDE) begin
      answer_done <= write_done || read_done;
      answer_data <= read_done ? read_data : 32'd0;
    end
  end

  // Perform accepted write
  always_ff @(posedge clock) begin
    if (config_reset) begin
      config_write <= 1'b0;
      stop <= 1'b0;
      clear <= 1'b0;
      start <= 1'b0;
    end else begin
      config_write <= (state == DECIDE) && write_done && guarded;
      stop <= (state == DECIDE) && write_done && is_control && config_data[9];
      clear <= (state == DECIDE) && write_done && is_control && config_data[10];
      start <= (state == DECIDE) && write_done && is_control && config_data[8];
    end
  end

  assign start_address = config_data[7:0];

  // Keep sticky flags
  always_ff @(posedge clock) begin
    if (core_reset) begin
      collision_flags <= '0;
      index_error_flag <= 1'b0;
      refused_flag <= 1'b0;
    end else begin
      collision_flags <= (clear ? 10'd0 : collision_flags) | collision;
      index_error_flag <= (!clear && index_error_flag) || index_error;
      refused_flag <= (!clear && refused_flag) || ((state == DECIDE) && write_held && !core_reset && write_flagged);
    end
  end

endmodule
