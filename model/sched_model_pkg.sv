// ============================================================================
// sched_model_pkg.sv  Cycle model of one scheduler tile
// ============================================================================

package sched_model_pkg;

  // --------------------------------------------------------------------------
  // Constants and port structs
  // --------------------------------------------------------------------------

  localparam int          CREDIT_MAX      = 63;
  localparam int          READY_MARGIN    = 4;

  localparam logic [1:0]  STATUS_PENDING  = 2'b00;
  localparam logic [1:0]  STATUS_EXECUTED = 2'b01;

  localparam logic [3:0]  REG_OCCUPANCY   = 4'h0;
  localparam logic [3:0]  REG_CREDITS     = 4'h1;
  localparam logic [3:0]  REG_ENQ_COUNT   = 4'h2;
  localparam logic [3:0]  REG_DEQ_COUNT   = 4'h3;
  localparam logic [3:0]  REG_SCRATCH     = 4'h4;
  localparam logic [3:0]  REG_ENTRIES     = 4'h5;
  localparam logic [3:0]  REG_ERRORS      = 4'h6;

  typedef struct packed {
    logic        rst_n;
    logic [15:0] ts_now;
    logic        enq_valid;
    logic [43:0] enq_data;
    logic        enq_due;
    logic        deq_credit;
    logic        ring_in_valid;
    logic [31:0] ring_in_data;
  } tile_in_t;

  typedef struct packed {
    logic        enq_ready;
    logic        deq_valid;
    logic [11:0] deq_tag;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
  } tile_out_t;

  // --------------------------------------------------------------------------
  // Due test
  // --------------------------------------------------------------------------

  function automatic bit due(logic [15:0] now, logic [15:0] send);
    logic [15:0] difference;
    difference = now - send;
    return !difference[15];
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor and ring frame packing
  // --------------------------------------------------------------------------

  function automatic logic [43:0] descriptor(logic [15:0] rank, logic [15:0] send, logic [11:0] tag);
    return {rank, send, tag};
  endfunction

  function automatic logic [31:0] frame(bit write, int hops, logic [3:0] address,
                                        logic [1:0] status, logic [15:0] data);
    return {write, 3'(hops), address, status, 6'd0, data};
  endfunction

  // --------------------------------------------------------------------------
  // Tile model
  //
  //   model = new(entries)    model of a tile with that many slots
  //   model.tick(in)          one rising edge of clk, where in holds the
  //                           port inputs of the cycle that the edge ends
  //   model.out               port outputs in the cycle after the last tick
  //   model.known             low until an edge has reset the model, and
  //                           out means nothing while it is low
  //
  // Events of the last tick, for scoreboards: inserted and inserted_slot,
  // dropped (no free slot), extracted and extracted_slot, overflow (a
  // credit dropped at the count limit). State that can be read in the
  // current cycle: valid, elig, rank, send, tag (per slot), occupancy,
  // credits, phase, enq_count, deq_count, scratch, credit_overflow.
  //
  // An edge that ends a cycle with the registered rst_n low resets the
  // model, input registers included, so port inputs of that cycle are
  // ignored. The deq_tag and ring_out_data outputs are zero while their
  // valid is low.
  // --------------------------------------------------------------------------

  class tile_model;

    int          entries;
    bit          known;
    tile_out_t   out;

    // Events of the last tick
    bit          inserted;
    int          inserted_slot;
    bit          dropped;
    bit          extracted;
    int          extracted_slot;
    bit          overflow;

    // Input registers
    bit          rst_q;
    logic [15:0] ts_q;
    bit          enq_valid_q;
    logic [43:0] enq_data_q;
    bit          enq_due_q;
    bit          credit_q;
    bit          ring_valid_q;
    logic [31:0] ring_data_q;

    // Entries
    bit          valid[];
    bit          elig[];
    logic [15:0] rank[];
    logic [15:0] send[];
    logic [11:0] tag[];
    int          occupancy;
    int          credits;
    bit          phase;

    // Selection in flight between its read and its S3 stage
    bit          early_busy;
    bit          early_mask[];

    // S3 result on its way to the winner register
    bit          result_busy;
    bit          result_found;
    int          result_slot;

    // Winner register
    bit          fresh;
    bit          found;
    int          slot;

    // Ring registers
    logic [15:0] enq_count;
    logic [15:0] deq_count;
    logic [15:0] scratch;
    bit          credit_overflow;

    function new(int entries);
      this.entries = entries;
      valid      = new[entries];
      elig       = new[entries];
      rank       = new[entries];
      send       = new[entries];
      tag        = new[entries];
      early_mask = new[entries];
      known      = 0;
      rst_q      = 1;
      out        = '0;
      clear_events();
    endfunction

    function void clear_events();
      inserted       = 0;
      inserted_slot  = -1;
      dropped        = 0;
      extracted      = 0;
      extracted_slot = -1;
      overflow       = 0;
    endfunction

    // Reset cycle
    function void reset_state();
      foreach (valid[i]) begin
        valid[i]      = 0;
        elig[i]       = 0;
        early_mask[i] = 0;
      end
      occupancy    = 0;
      credits      = 0;
      phase        = 0;
      early_busy   = 0;
      result_busy  = 0;
      result_found = 0;
      result_slot  = 0;
      fresh        = 0;
      found        = 0;
      slot         = 0;
      enq_count    = '0;
      deq_count    = '0;
      scratch      = '0;
      credit_overflow = 0;
      enq_valid_q  = 0;
      credit_q     = 0;
      ring_valid_q = 0;
      out          = '0;
      known        = 1;
    endfunction

    // Lowest {rank, index} among the slots of a mask
    function void best_of(const ref bit mask[], output bit any, output int best);
      any  = 0;
      best = 0;
      for (int i = 0; i < entries; i++) begin
        if (mask[i] && (!any || rank[i] < rank[best])) begin
          any  = 1;
          best = i;
        end
      end
    endfunction

    function logic [15:0] read_register(logic [3:0] address);
      case (address)
        REG_OCCUPANCY: return 16'(occupancy);
        REG_CREDITS:   return 16'(credits);
        REG_ENQ_COUNT: return enq_count;
        REG_DEQ_COUNT: return deq_count;
        REG_SCRATCH:   return scratch;
        REG_ENTRIES:   return 16'(entries);
        REG_ERRORS:    return {15'd0, credit_overflow};
        default:       return '0;
      endcase
    endfunction

    function void tick(tile_in_t in);
      bit          extract;
      int          winner;
      int          free_slot;
      bit          write_enq_count;
      bit          write_deq_count;
      bit          write_scratch;
      bit          write_errors;
      logic [31:0] ring_frame;
      logic [15:0] ring_write_data;

      clear_events();

      // Reset
      if (!rst_q) begin
        reset_state();
        rst_q = in.rst_n;
        ts_q  = in.ts_now;
        return;
      end
      if (!known) begin
        rst_q = in.rst_n;
        return;
      end

      // Extraction, first winner cycle only
      extract = !phase && fresh && found && credits > 0;
      winner  = slot;

      // Lowest free slot
      free_slot = -1;
      for (int i = 0; i < entries; i++) begin
        if (!valid[i]) begin
          free_slot = i;
          break;
        end
      end

      // Ring node
      ring_frame      = ring_data_q;
      ring_write_data = ring_data_q[15:0];
      write_enq_count = 0;
      write_deq_count = 0;
      write_scratch   = 0;
      write_errors    = 0;
      if (ring_valid_q && ring_frame[23:22] == STATUS_PENDING) begin
        if (ring_frame[30:28] == 3'd0) begin
          ring_frame[23:22] = STATUS_EXECUTED;
          if (ring_frame[31]) begin
            write_enq_count = ring_frame[27:24] == REG_ENQ_COUNT;
            write_deq_count = ring_frame[27:24] == REG_DEQ_COUNT;
            write_scratch   = ring_frame[27:24] == REG_SCRATCH;
            write_errors    = ring_frame[27:24] == REG_ERRORS;
          end else begin
            ring_frame[15:0] = read_register(ring_frame[27:24]);
          end
        end else begin
          ring_frame[30:28] = ring_frame[30:28] - 3'd1;
        end
      end

      // Selection pipeline, both exclusions at the phase-0 edge
      if (!phase) begin
        if (early_busy) begin
          if (extract) early_mask[winner] = 0;
          best_of(early_mask, result_found, result_slot);
        end
        result_busy = early_busy;
        for (int i = 0; i < entries; i++) begin
          early_mask[i] = valid[i] && elig[i] && !(extract && i == winner);
        end
        early_busy = 1;
        fresh      = 0;
      end else begin
        fresh = result_busy;
        if (result_busy) begin
          found = result_found;
          slot  = result_slot;
        end
        result_busy = 0;
      end

      // Outputs
      out.deq_valid      = extract;
      out.deq_tag        = extract ? tag[winner] : '0;
      out.ring_out_valid = ring_valid_q;
      out.ring_out_data  = ring_valid_q ? ring_frame : '0;

      // Entry flags
      for (int i = 0; i < entries; i++) begin
        if (valid[i]) begin
          if (extract && i == winner) begin
            valid[i] = 0;
            elig[i]  = 0;
          end else begin
            elig[i] = elig[i] || due(ts_q, send[i]);
          end
        end
      end

      // Insertion
      if (enq_valid_q) begin
        if (free_slot >= 0) begin
          valid[free_slot] = 1;
          rank[free_slot]  = enq_data_q[43:28];
          send[free_slot]  = enq_data_q[27:12];
          tag[free_slot]   = enq_data_q[11:0];
          elig[free_slot]  = enq_due_q || due(ts_q, enq_data_q[27:12]);
          inserted         = 1;
          inserted_slot    = free_slot;
        end else begin
          dropped = 1;
        end
      end
      if (extract) begin
        extracted      = 1;
        extracted_slot = winner;
      end

      // Counts
      overflow  = credit_q && !extract && credits == CREDIT_MAX;
      occupancy = occupancy + int'(inserted) - int'(extract);
      credits   = credits + int'(credit_q) - int'(extract);
      if (credits > CREDIT_MAX) credits = CREDIT_MAX;
      out.enq_ready = occupancy <= entries - READY_MARGIN;

      // Ring registers, a write wins over a step
      if (write_enq_count)      enq_count = ring_write_data;
      else if (inserted)        enq_count = enq_count + 16'd1;
      if (write_deq_count)      deq_count = ring_write_data;
      else if (extract)         deq_count = deq_count + 16'd1;
      if (write_scratch)        scratch   = ring_write_data;

      // Overflow flag, where an overflow wins over a clearing write
      if (overflow)                                credit_overflow = 1;
      else if (write_errors && ring_write_data[0]) credit_overflow = 0;

      // Input registers and phase
      phase        = !phase;
      rst_q        = in.rst_n;
      ts_q         = in.ts_now;
      enq_valid_q  = in.enq_valid;
      enq_data_q   = in.enq_data;
      enq_due_q    = in.enq_due;
      credit_q     = in.deq_credit;
      ring_valid_q = in.ring_in_valid;
      ring_data_q  = in.ring_in_data;
    endfunction

  endclass

endpackage
