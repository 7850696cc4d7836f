// ============================================================================
// tile_ring_node.sv  Register ring node and tile registers
// ============================================================================

module tile_ring_node #(
  parameter int ENTRIES = 160
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         frame_valid,
  input  logic [31:0]                  frame,
  input  logic [$clog2(ENTRIES+1)-1:0] occupancy,
  input  logic [5:0]                   credits,
  input  logic                         overflow,
  input  logic                         inserted,
  input  logic                         extract,
  output logic                         ring_out_valid,
  output logic [31:0]                  ring_out_data
);

  localparam logic [3:0] OCCUPANCY_ADDRESS = 4'h0;
  localparam logic [3:0] CREDITS_ADDRESS   = 4'h1;
  localparam logic [3:0] ENQ_COUNT_ADDRESS = 4'h2;
  localparam logic [3:0] DEQ_COUNT_ADDRESS = 4'h3;
  localparam logic [3:0] SCRATCH_ADDRESS   = 4'h4;
  localparam logic [3:0] ENTRIES_ADDRESS   = 4'h5;
  localparam logic [3:0] ERRORS_ADDRESS    = 4'h6;

  localparam logic [1:0] PENDING  = 2'b00;
  localparam logic [1:0] EXECUTED = 2'b01;

  logic        write;
  logic [2:0]  hops;
  logic [3:0]  address;
  logic [1:0]  status;
  logic [15:0] data;
  logic        here;
  logic        onward;
  logic        store;
  logic [15:0] read_value;
  logic [31:0] frame_out;
  logic [15:0] enq_count;
  logic [15:0] deq_count;
  logic [15:0] scratch;
  logic        credit_overflow;

  // Frame fields
  assign write   = frame[31];
  assign hops    = frame[30:28];
  assign address = frame[27:24];
  assign status  = frame[23:22];
  assign data    = frame[15:0];

  assign here   = frame_valid & (status == PENDING) & (hops == 3'd0);
  assign onward = frame_valid & (status == PENDING) & (hops != 3'd0);
  assign store  = here & write;

  // Register read
  always_comb begin
    case (address)
      OCCUPANCY_ADDRESS: read_value = 16'(occupancy);
      CREDITS_ADDRESS:   read_value = 16'(credits);
      ENQ_COUNT_ADDRESS: read_value = enq_count;
      DEQ_COUNT_ADDRESS: read_value = deq_count;
      SCRATCH_ADDRESS:   read_value = scratch;
      ENTRIES_ADDRESS:   read_value = 16'(ENTRIES);
      ERRORS_ADDRESS:    read_value = {15'd0, credit_overflow};
      default:           read_value = 16'd0;
    endcase
  end

  // Frame update
  always_comb begin
    frame_out = frame;
    if (here) begin
      frame_out[23:22] = EXECUTED;
      if (!write)
        frame_out[15:0] = read_value;
    end else if (onward) begin
      frame_out[30:28] = hops - 3'd1;
    end
  end

  // Registers, where a ring write wins over a count step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_count <= 16'd0;
      deq_count <= 16'd0;
      scratch   <= 16'd0;
    end else begin
      if (store && address == ENQ_COUNT_ADDRESS)
        enq_count <= data;
      else if (inserted)
        enq_count <= enq_count + 16'd1;
      if (store && address == DEQ_COUNT_ADDRESS)
        deq_count <= data;
      else if (extract)
        deq_count <= deq_count + 16'd1;
      if (store && address == SCRATCH_ADDRESS)
        scratch <= data;
    end
  end

  // Overflow flag, where an overflow wins over a clearing write
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_overflow <= 1'b0;
    else if (overflow)
      credit_overflow <= 1'b1;
    else if (store && address == ERRORS_ADDRESS && data[0])
      credit_overflow <= 1'b0;
  end

  // Output register, zero between frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 32'd0;
    end else begin
      ring_out_valid <= frame_valid;
      ring_out_data  <= frame_out & {32{frame_valid}};
    end
  end

endmodule
