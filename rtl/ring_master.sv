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

  // The core-ready level stays low for READY_HOLD + 1 core cycles after every
  // core reset (18.5 ns at 769 ps). A running ring side then sees each core
  // reset and ends an access left open, or one taken while it still saw the
  // level high, before the core may start one. A reset of 20 cycles or more
  // holds the level low for longer anyway.
  localparam int READY_HOLD = 23;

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
  logic        outcome;
  logic        late_valid;
  logic        late_write;
  logic [2:0]  late_tile;
  logic [3:0]  late_address;
  logic [15:0] late_data;
  logic        reply_valid;
  logic        reply_write;
  logic [2:0]  reply_tile;
  logic [3:0]  reply_address;
  logic        reply_executed;
  logic [15:0] reply_data;

  // Core clock side
  logic        request_seen;
  logic        request_armed;
  logic [READY_HOLD-1:0] ready_hold;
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
  // leaves in the ring cycle after its word. The outcome of the open access
  // takes the reply register as soon as it is known, and a word refused in
  // that cycle waits one cycle in the late register, as does every refused
  // word after it until a ring cycle brings no refusal.
  assign accept   = ring_in_valid & core_ready_seen & !request & (&request_low) & !acknowledge_seen;
  assign refuse   = ring_in_valid & !accept;
  assign complete = request & acknowledge_seen;
  assign abandon  = request & !acknowledge_seen & !core_ready_seen;
  assign outcome  = complete | abandon;

  // Request level
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (outcome) begin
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

  // Late register
  // A word that starts an access is not refused, so the register is empty
  // from then until that access's outcome and never has to hold two words.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= refuse & (outcome | late_valid);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (refuse) begin
      late_write   <= ring_in_data[31];
      late_tile    <= ring_in_data[30:28];
      late_address <= ring_in_data[27:24];
      late_data    <= ring_in_data[15:0];
    end
  end

  // Reply register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= outcome | late_valid | refuse;
    end
  end

  always_ff @(posedge ring_clk) begin
    reply_executed <= complete;
    if (outcome) begin
      reply_write   <= held_write;
      reply_tile    <= ring_place(held_hops);
      reply_address <= held_address;
      reply_data    <= complete ? acknowledge_data : held_data;
    end else if (late_valid) begin
      reply_write   <= late_write;
      reply_tile    <= late_tile;
      reply_address <= late_address;
      reply_data    <= late_data;
    end else begin
      reply_write   <= ring_in_data[31];
      reply_tile    <= ring_in_data[30:28];
      reply_address <= ring_in_data[27:24];
      reply_data    <= ring_in_data[15:0];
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

  assign start  = core_ready & request_armed & request_seen & !acknowledge & !in_flight;
  assign finish = rst_n & return_valid & in_flight & request_kept;

  // Request armed
  // After a core reset the request must be seen low once before an access
  // starts, so that a request left in the ring side from power-up, before
  // the ring side was reset with its clock running, is never taken for one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
    end else if (!request_seen) begin
      request_armed <= 1'b1;
    end
  end

  // Core-ready level
  always_ff @(posedge clk) begin
    if (core_ready) begin
      ready_hold <= '0;
    end else begin
      ready_hold <= {ready_hold[READY_HOLD-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    core_ready <= ready_level & (core_ready | ready_hold[READY_HOLD-1]);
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
