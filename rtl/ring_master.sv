// ============================================================================
// ring_master.sv  Register ring port, clock crossing and tile ring master
// ============================================================================

module ring_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_level,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  // Reserved request bits 23:16 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ring_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        frame_out_valid,
  output logic [31:0] frame_out_data,
  input  logic        frame_in_valid,
  input  logic [15:0] frame_in_data
);

  // Ring order 0, 1, 2, 3, 7, 6, 5, 4 maps a tile to its hop count and back
  function automatic logic [2:0] ring_place(input logic [2:0] index);
    return {index[2], index[1:0] ^ {2{index[2]}}};
  endfunction

  // Ring clock side
  logic        request;
  logic [1:0]  request_low;
  logic        held_write;
  logic [2:0]  held_hops;
  logic [3:0]  held_address;
  logic [15:0] held_data;
  logic        acknowledge_seen;
  logic        core_ready_seen;
  logic        accept;
  logic        refuse;
  logic        complete;
  logic        abandon;
  logic        reply_valid;
  logic        reply_write;
  logic [2:0]  reply_tile;
  logic [3:0]  reply_address;
  logic        reply_executed;
  logic [15:0] reply_data;

  // Core clock side
  logic        request_seen;
  logic        core_ready;
  logic        start;
  logic        finish;
  logic        in_flight;
  logic        request_kept;
  logic        acknowledge;
  logic [15:0] acknowledge_data;
  logic        return_valid;
  logic        launch_write;
  logic [2:0]  launch_hops;
  logic [3:0]  launch_address;
  logic [15:0] launch_data;

  // --------------------------------------------------------------------------
  // Ring clock side
  // --------------------------------------------------------------------------

  // Word decision
  // Words go straight into the held and reply registers, so that a refusal
  // leaves in the ring cycle after its word. A refused word owns the reply
  // register in its cycle, and the reply of the held access waits for a cycle
  // without a new word.
  assign accept   = ring_in_valid & core_ready_seen & !request & (&request_low) & !acknowledge_seen;
  assign refuse   = ring_in_valid & !accept;
  assign complete = !ring_in_valid & request & acknowledge_seen;
  assign abandon  = !ring_in_valid & request & !acknowledge_seen & !core_ready_seen;

  // Request level
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (complete | abandon) begin
      request <= 1'b0;
    end
  end

  // Request quiet time
  // A new access waits until the request has been low for two ring cycles.
  // An acknowledge raised before the core saw the request fall is gone within
  // four core cycles, so the synchronized acknowledge is then up to date.
  always_ff @(posedge ring_clk) begin
    request_low <= {request_low[0], !request};
  end

  // Held request word
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_write   <= ring_in_data[31];
      held_hops    <= ring_place(ring_in_data[30:28]);
      held_address <= ring_in_data[27:24];
      held_data    <= ring_in_data[15:0];
    end
  end

  // Reply register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= refuse | complete | abandon;
    end
  end

  always_ff @(posedge ring_clk) begin
    reply_executed <= complete;
    if (refuse) begin
      reply_write   <= ring_in_data[31];
      reply_tile    <= ring_in_data[30:28];
      reply_address <= ring_in_data[27:24];
      reply_data    <= ring_in_data[15:0];
    end else begin
      reply_write   <= held_write;
      reply_tile    <= ring_place(held_hops);
      reply_address <= held_address;
      reply_data    <= complete ? acknowledge_data : held_data;
    end
  end

  assign ring_out_valid = reply_valid;
  assign ring_out_data  = {reply_write, reply_tile, reply_address, !reply_executed, reply_executed, 6'b000000, reply_data};

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  cell_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  cell_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  cell_sync u_core_ready_sync (
    .clk      (ring_clk),
    .data_in  (core_ready),
    .data_out (core_ready_seen)
  );

  // --------------------------------------------------------------------------
  // Core clock side
  // --------------------------------------------------------------------------

  assign start  = ready_level & request_seen & !acknowledge & !in_flight;
  assign finish = rst_n & return_valid & in_flight & request_kept;

  always_ff @(posedge clk) begin
    core_ready <= ready_level;
  end

  // Access state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else if (start) begin
      in_flight <= 1'b1;
    end else if (return_valid) begin
      in_flight <= 1'b0;
    end
  end

  // Acknowledge level
  // Neither register has a reset. The request must stay up for the whole trip
  // or the result is dropped, and the acknowledge falls only with the request,
  // so a core reset cannot take back an acknowledge the ring side may have seen.
  always_ff @(posedge clk) begin
    request_kept <= request_seen & (start | request_kept);
    acknowledge  <= request_seen & (acknowledge | finish);
  end

  // Frame launch
  always_ff @(posedge clk) begin
    frame_out_valid <= start;
    if (start) begin
      launch_write   <= held_write;
      launch_hops    <= held_hops;
      launch_address <= held_address;
      launch_data    <= held_data;
    end
  end

  assign frame_out_data = {launch_write, launch_hops, launch_address, 2'b00, 6'b000000, launch_data};

  // Frame return
  // The data register doubles as the acknowledge data. It loads only while a
  // frame is out, when the acknowledge is low, so it is stable whenever the
  // ring side reads it.
  always_ff @(posedge clk) begin
    return_valid <= frame_in_valid;
    if (frame_in_valid & in_flight) begin
      acknowledge_data <= frame_in_data;
    end
  end

endmodule
