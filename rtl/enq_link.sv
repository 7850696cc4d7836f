// ============================================================================
// enq_link.sv  West enqueue link with FIFO and due test
// ============================================================================

module enq_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_level,
  input  logic [15:0] ts_corner,

  input  logic        enq_valid,
  input  logic [43:0] enq_data,
  output logic        enq_ready,

  output logic        tile_enq_valid,
  output logic [43:0] tile_enq_data,
  output logic        tile_enq_due,
  input  logic        tile_enq_ready
);

  // Descriptor fields
  localparam int SEND_LOW  = 12;
  localparam int SEND_HIGH = 27;

  // Send time reached within half the stamp range
  function automatic logic is_due(input logic [15:0] now, input logic [15:0] send);
    return 16'(now - send) < 16'h8000;
  endfunction

  logic             input_valid;
  logic [43:0]      input_data;
  logic             input_due;

  logic [3:0][43:0] slot_data;
  logic [3:0]       slot_due;
  logic [3:0]       slot_due_next;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [1:0]       read_index;
  logic [1:0]       write_index;
  logic             push;
  logic             pop;
  logic             tile_ready;

  // West input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= enq_valid & enq_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= enq_data;
  end

  assign input_due = is_due(ts_corner, input_data[SEND_HIGH:SEND_LOW]);

  // FIFO control
  assign push        = input_valid;
  assign pop         = (count != 3'd0) & ready_level & tile_ready;
  assign count_next  = count + {2'b00, push} - {2'b00, pop};
  assign write_index = read_index + count[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 3'd0;
      read_index <= 2'd0;
    end else begin
      count      <= count_next;
      read_index <= read_index + {1'b0, pop};
    end
  end

  // FIFO slots with sticky due bits
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_due_next[k] = slot_due[k] | is_due(ts_corner, slot_data[k][SEND_HIGH:SEND_LOW]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push && write_index == 2'(k)) begin
        slot_data[k] <= input_data;
        slot_due[k]  <= input_due;
      end else begin
        slot_due[k]  <= slot_due_next[k];
      end
    end
  end

  // West ready
  always_ff @(posedge clk) begin
    enq_ready <= ready_level & (count_next <= 3'd2);
  end

  // Transport and return registers
  always_ff @(posedge clk) begin
    tile_enq_valid <= pop;
    tile_enq_data  <= slot_data[read_index];
    tile_enq_due   <= slot_due_next[read_index];
    tile_ready     <= tile_enq_ready;
  end

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> count <= 3'd3);

endmodule
