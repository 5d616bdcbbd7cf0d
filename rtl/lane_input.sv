// Stream input lane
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

  logic [31:0]      boundary_data;
  logic             boundary_full;
  logic             ready_register;
  logic [3:0][31:0] entries;
  logic [2:0]       count;

  logic       accept;
  logic       move;
  logic       boundary_full_next;
  logic [2:0] count_next;
  logic [2:0] write_index;

  // Gate ready with core reset
  assign lane_ready = ready_register && !core_reset;
  assign accept = lane_valid && lane_ready;

  // Move boundary word into FIFO
  assign move = boundary_full && ((count != 3'd4) || pop);
  assign write_index = count - {2'b00, pop};
  assign count_next = count + {2'b00, move} - {2'b00, pop};
  assign boundary_full_next = accept || (boundary_full && !move);

  // Capture at the boundary
  always_ff @(posedge clock) begin
    if (accept) begin
      boundary_data <= lane_data;
    end
  end

  // Shift FIFO entries
  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      if (move && (write_index == 3'(i))) begin
        entries[i] <= boundary_data;
      end else if (pop && (i < 3)) begin
        entries[i] <= entries[(i + 1) % 4];
      end
    end
  end

  // Update occupancy
  always_ff @(posedge clock) begin
    if (core_reset) begin
      boundary_full <= 1'b0;
      count <= 3'd0;
      ready_register <= 1'b1;
    end else begin
      boundary_full <= boundary_full_next;
      count <= count_next;
      ready_register <= !boundary_full_next || (count_next != 3'd4);
    end
  end

  assign head_word = entries[0];
  assign holds_word = (count != 3'd0);
  assign empty_next = (count_next == 3'd0);

endmodule
