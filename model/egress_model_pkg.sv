// =============================================================================
// egress_model_pkg.sv  Link, reset and ring model of egress_sched
// =============================================================================
package egress_model_pkg;

  import sched_model_pkg::*;

  // ===========================================================================
  // Sizes and formats
  // ===========================================================================
  localparam int LINKS        = 8;
  localparam int FIFO_DEPTH   = 4;
  localparam int READY_DELAY  = 4;
  localparam int CREDIT_LIMIT = 63;
  localparam int COUNT_WRAP   = 65536;

  localparam bit [3:0] ADDRESS_OCCUPANCY = 4'h0;
  localparam bit [3:0] ADDRESS_CREDITS   = 4'h1;
  localparam bit [3:0] ADDRESS_ENQ_COUNT = 4'h2;
  localparam bit [3:0] ADDRESS_DEQ_COUNT = 4'h3;
  localparam bit [3:0] ADDRESS_SCRATCH   = 4'h4;
  localparam bit [3:0] ADDRESS_ENTRIES   = 4'h5;
  localparam bit [3:0] ADDRESS_ERRORS    = 4'h6;

  localparam bit [1:0] REPLY_EXECUTED     = 2'b01;
  localparam bit [1:0] REPLY_NOT_EXECUTED = 2'b10;

  typedef struct packed {
    logic [15:0] rank;
    logic [15:0] send;
    logic [11:0] tag;
  } descriptor_t;

  typedef struct {
    bit         rst_n;
    bit [15:0]  ts_now;
    bit [7:0]   enq_valid;
    bit [351:0] enq_data;
    bit [7:0]   deq_credit;
  } block_inputs_t;

  // ===========================================================================
  // Failure reporting
  // ===========================================================================
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL %s", message);
  endfunction

  // ===========================================================================
  // Tile model adapter
  // ===========================================================================
  // Every use of the tile model goes through these functions.
  function automatic tile_model tile_create(int entries);
    tile_model tile;
    tile = new(entries);
    return tile;
  endfunction

  function automatic void tile_edge(tile_model tile, bit rst_n, bit [15:0] ts_now, bit enq_valid,
                                    descriptor_t enq_data, bit enq_due, bit deq_credit);
    tile_in_t inputs;
    inputs.rst_n         = rst_n;
    inputs.ts_now        = ts_now;
    inputs.enq_valid     = enq_valid;
    inputs.enq_data      = enq_data;
    inputs.enq_due       = enq_due;
    inputs.deq_credit    = deq_credit;
    inputs.ring_in_valid = 1'b0;
    inputs.ring_in_data  = '0;
    tile.tick(inputs);
    if (tile.dropped)
      fail("model: a descriptor found no free slot");
  endfunction

  // Slots whose eligible flag rose in the last edge while the slot stayed valid
  function automatic int tile_eligible_rises(tile_model tile, ref bit previous[]);
    int rises;
    bit first;
    rises = 0;
    first = previous.size() != tile.entries;
    if (first)
      previous = new[tile.entries];
    for (int s = 0; s < tile.entries; s++) begin
      bit now_eligible;
      now_eligible = tile.valid[s] && tile.elig[s];
      if (now_eligible && !previous[s] && !first && !(tile.inserted && tile.inserted_slot == s))
        rises++;
      previous[s] = now_eligible;
    end
    return rises;
  endfunction

  function automatic bit tile_enq_ready(tile_model tile);
    return tile.out.enq_ready;
  endfunction

  function automatic bit tile_deq_valid(tile_model tile);
    return tile.out.deq_valid;
  endfunction

  function automatic bit [11:0] tile_deq_tag(tile_model tile);
    return tile.out.deq_tag;
  endfunction

  // Slot that holds a valid descriptor with the tag, or -1
  function automatic int tile_slot_of(tile_model tile, bit [11:0] tag);
    for (int s = 0; s < tile.entries; s++)
      if (tile.valid[s] && tile.tag[s] == tag)
        return s;
    return -1;
  endfunction

  // ===========================================================================
  // Enqueue link
  // ===========================================================================
  class enq_link_model;
    bit          input_valid;
    descriptor_t input_data;
    descriptor_t fifo_data[$];
    bit          fifo_due[$];
    bit          transport_valid;
    descriptor_t transport_data;
    bit          transport_due;
    bit          tile_ready_return;
    bit          enq_ready;

    function new();
      clear();
    endfunction

    function void clear();
      input_valid       = 0;
      input_data        = '0;
      fifo_data.delete();
      fifo_due.delete();
      transport_valid   = 0;
      transport_data    = '0;
      transport_due     = 0;
      tile_ready_return = 0;
      enq_ready         = 0;
    endfunction

    function int fifo_count();
      return fifo_data.size();
    endfunction

    function void step(bit level, bit [15:0] ts_corner, bit transfer, descriptor_t data, bit tile_ready);
      bit pop;
      pop = fifo_data.size() != 0 && level && tile_ready_return;

      foreach (fifo_due[k])
        fifo_due[k] = fifo_due[k] || due(ts_corner, fifo_data[k].send);

      transport_valid = pop;
      if (pop) begin
        transport_data = fifo_data.pop_front();
        transport_due  = fifo_due.pop_front();
      end

      if (input_valid) begin
        fifo_data.push_back(input_data);
        fifo_due.push_back(due(ts_corner, input_data.send));
      end
      if (fifo_data.size() > FIFO_DEPTH)
        fail($sformatf("model: link FIFO holds %0d descriptors", fifo_data.size()));

      enq_ready         = level && fifo_data.size() <= 2;
      input_valid       = transfer;
      input_data        = data;
      tile_ready_return = tile_ready;
    endfunction
  endclass

  // ===========================================================================
  // Dequeue link
  // ===========================================================================
  class deq_link_model;
    bit        credit_input;
    bit        credit_transport;
    bit        tag_valid_transport;
    bit [11:0] tag_transport;
    bit        deq_valid;
    bit [11:0] deq_tag;
    bit        credit_ready;

    function new();
      clear();
    endfunction

    function void clear();
      credit_input        = 0;
      credit_transport    = 0;
      tag_valid_transport = 0;
      tag_transport       = 0;
      deq_valid           = 0;
      deq_tag             = 0;
      credit_ready        = 0;
    endfunction

    // A tile leaves reset two cycles after the top, and may extract a tag
    // in the cycles between the two resets. Such a tag is dropped, so that
    // no tag leaves later than two cycles after rst_n falls.
    function void step(bit level, bit credit_taken, bit tile_valid, bit [11:0] tile_tag);
      deq_valid           = tag_valid_transport;
      deq_tag             = tag_transport;
      tag_valid_transport = tile_valid && level;
      tag_transport       = tile_tag;
      credit_transport    = credit_input;
      credit_input        = credit_taken;
      credit_ready        = level;
    endfunction
  endclass

  // ===========================================================================
  // Ring-visible tile registers
  // ===========================================================================
  // The ring accesses are not cycle exact, so each register keeps its value in
  // every cycle. Counters written over the ring keep an interval, because the
  // write lands somewhere in the access window while the count steps. The
  // overflow flag is unknown after a clearing write whose window held an
  // overflow, or after one that may or may not have landed, until the next
  // overflow sets it.
  typedef struct {
    int occupancy;
    int credits;
    int enq_low;
    int enq_high;
    bit enq_unknown;
    int deq_low;
    int deq_high;
    bit deq_unknown;
    int scratch;
    bit scratch_unknown;
    bit errors;
    bit errors_unknown;
    int enq_steps;
    int deq_steps;
    int overflows;
  } register_state_t;

  class tile_registers;
    int              slots;
    int              entries;
    register_state_t state;
    register_state_t history[$];
    bit              rst_n_register;
    bit              enq_register;
    bit              credit_register;
    int              last_reset_cycle;
    int              credit_with_extract;
    int              limit_with_extract;

    // entries is -1 until the ENTRIES register has been read
    function new(int slots, int entries);
      this.slots       = slots;
      this.entries     = entries;
      state            = '{default: 0};
      rst_n_register   = 0;
      enq_register     = 0;
      credit_register  = 0;
      last_reset_cycle = 0;
      credit_with_extract = 0;
      limit_with_extract  = 0;
    endfunction

    // One edge, with the tile port inputs of the cycle and the extraction
    // that the tile model made in it.
    function void step(int cycle, bit port_rst_n, bit port_enq, bit port_credit, bit extract);
      history.push_back(state);

      if (!rst_n_register) begin
        state.occupancy       = 0;
        state.credits         = 0;
        state.enq_low         = 0;
        state.enq_high        = 0;
        state.enq_unknown     = 0;
        state.deq_low         = 0;
        state.deq_high        = 0;
        state.deq_unknown     = 0;
        state.scratch         = 0;
        state.scratch_unknown = 0;
        state.errors          = 0;
        state.errors_unknown  = 0;
        last_reset_cycle      = cycle;
      end else begin
        if (enq_register && state.occupancy >= slots)
          fail($sformatf("model: descriptor finds the tile full in cycle %0d", cycle));
        if (enq_register) begin
          state.occupancy++;
          state.enq_low++;
          state.enq_high++;
          state.enq_steps++;
        end
        if (extract) begin
          state.occupancy--;
          state.deq_low++;
          state.deq_high++;
          state.deq_steps++;
        end
        if (credit_register && extract)
          credit_with_extract++;
        if (credit_register && extract && state.credits == CREDIT_LIMIT)
          limit_with_extract++;
        if (credit_register && !extract && state.credits == CREDIT_LIMIT) begin
          state.errors         = 1;
          state.errors_unknown = 0;
          state.overflows++;
        end
        if (credit_register && !extract && state.credits < CREDIT_LIMIT)
          state.credits++;
        else if (!credit_register && extract)
          state.credits--;
      end

      rst_n_register  = port_rst_n;
      enq_register    = port_enq;
      credit_register = port_credit;
    endfunction

    function register_state_t at(int cycle);
      if (cycle < 0)
        cycle = 0;
      if (cycle >= history.size())
        return state;
      return history[cycle];
    endfunction

    // A write executed somewhere between cycle start and now
    function void write(bit [3:0] address, bit [15:0] data, int start);
      bit reset_inside;
      register_state_t first;
      reset_inside = last_reset_cycle >= start;
      first = at(start);
      case (address)
        ADDRESS_ENQ_COUNT: begin
          state.enq_low     = data;
          state.enq_high    = data + state.enq_steps - first.enq_steps;
          state.enq_unknown = reset_inside;
        end
        ADDRESS_DEQ_COUNT: begin
          state.deq_low     = data;
          state.deq_high    = data + state.deq_steps - first.deq_steps;
          state.deq_unknown = reset_inside;
        end
        ADDRESS_SCRATCH: begin
          state.scratch         = data;
          state.scratch_unknown = reset_inside;
        end
        ADDRESS_ERRORS: begin
          if (data[0]) begin
            state.errors         = 0;
            state.errors_unknown = state.overflows != first.overflows;
          end
        end
        default: ;
      endcase
    endfunction

    // A write that may or may not have landed
    function void write_unsure(bit [3:0] address, bit [15:0] data);
      case (address)
        ADDRESS_ENQ_COUNT: state.enq_unknown = 1;
        ADDRESS_DEQ_COUNT: state.deq_unknown = 1;
        ADDRESS_SCRATCH:   state.scratch_unknown = 1;
        ADDRESS_ERRORS:    state.errors_unknown = state.errors_unknown || data[0];
        default: ;
      endcase
    endfunction

    static function bit in_interval(bit [15:0] value, int low, int high);
      int offset;
      offset = (int'(value) - low) & (COUNT_WRAP - 1);
      return offset <= high - low;
    endfunction

    function bit value_possible(register_state_t sample, bit [3:0] address, bit [15:0] value);
      case (address)
        ADDRESS_OCCUPANCY: return value == 16'(sample.occupancy);
        ADDRESS_CREDITS:   return value == 16'(sample.credits);
        ADDRESS_ENQ_COUNT: return sample.enq_unknown || in_interval(value, sample.enq_low, sample.enq_high);
        ADDRESS_DEQ_COUNT: return sample.deq_unknown || in_interval(value, sample.deq_low, sample.deq_high);
        ADDRESS_SCRATCH:   return sample.scratch_unknown || value == 16'(sample.scratch);
        ADDRESS_ENTRIES:   return entries < 0 || value == 16'(entries);
        ADDRESS_ERRORS:    return sample.errors_unknown ? value[15:1] == 0 : value == 16'(sample.errors);
        default:           return value == 16'h0000;
      endcase
    endfunction

    // A read executed somewhere between cycles first and last
    function bit read_possible(bit [3:0] address, bit [15:0] value, int first, int last);
      if (first < 0)
        first = 0;
      if (last > history.size())
        last = history.size();
      for (int cycle = first; cycle <= last; cycle++)
        if (value_possible(at(cycle), address, value))
          return 1;
      return 0;
    endfunction
  endclass

  // ===========================================================================
  // Block model
  // ===========================================================================
  class egress_model;
    int            entries;
    tile_model     tiles[LINKS];
    enq_link_model enq_links[LINKS];
    deq_link_model deq_links[LINKS];
    tile_registers registers[LINKS];

    bit            sync_first;
    bit            sync_second;
    bit            sync_history[READY_DELAY];
    bit            tile_reset;
    bit [15:0]     ts_corner;
    bit [15:0]     ts_tile;

    int            cycle;
    bit            count_rises;
    int            rise_cycles;
    bit            eligible_before[LINKS][];
    bit            level_history[$];
    block_inputs_t input_log[$];

    function new(int entries, bit known);
      this.entries = entries;
      for (int i = 0; i < LINKS; i++) begin
        tiles[i]     = tile_create(entries);
        enq_links[i] = new();
        deq_links[i] = new();
        registers[i] = new(entries, known ? entries : -1);
      end
      sync_first  = 0;
      sync_second = 0;
      foreach (sync_history[k])
        sync_history[k] = 0;
      tile_reset = 0;
      ts_corner  = 0;
      ts_tile    = 0;
      cycle      = 0;
      count_rises = 0;
      rise_cycles = 0;
    endfunction

    // A new model of another size, brought to the same cycle
    function egress_model rebuilt(int new_entries);
      egress_model model;
      model = new(new_entries, 1);
      foreach (input_log[k])
        model.step(input_log[k]);
      return model;
    endfunction

    // Ready level and top reset of the current cycle
    function bit level();
      bit high;
      high = sync_second;
      foreach (sync_history[k])
        high &= sync_history[k];
      return high;
    endfunction

    function bit top_in_reset();
      return !sync_second;
    endfunction

    function bit level_at(int at_cycle);
      if (at_cycle < 0)
        return 0;
      if (at_cycle >= level_history.size())
        return level();
      return level_history[at_cycle];
    endfunction

    function bit level_high_somewhere(int first, int last);
      for (int k = first; k <= last; k++)
        if (level_at(k))
          return 1;
      return 0;
    endfunction

    function bit level_low_somewhere(int first, int last);
      for (int k = first; k <= last; k++)
        if (!level_at(k))
          return 1;
      return 0;
    endfunction

    function int level_low_run(int first, int last);
      int run;
      int longest;
      run     = 0;
      longest = 0;
      for (int k = first; k <= last; k++) begin
        run = level_at(k) ? 0 : run + 1;
        if (run > longest)
          longest = run;
      end
      return longest;
    endfunction

    function int last_level_fall(int first, int last);
      for (int k = last; k >= first && k > 0; k--)
        if (!level_at(k) && level_at(k - 1))
          return k;
      return -1;
    endfunction

    // Outputs of the current cycle
    function bit [7:0] enq_ready();
      bit [7:0] value;
      for (int i = 0; i < LINKS; i++)
        value[i] = enq_links[i].enq_ready;
      return value;
    endfunction

    function bit [7:0] deq_credit_ready();
      bit [7:0] value;
      for (int i = 0; i < LINKS; i++)
        value[i] = deq_links[i].credit_ready;
      return value;
    endfunction

    function bit [7:0] deq_valid();
      bit [7:0] value;
      for (int i = 0; i < LINKS; i++)
        value[i] = deq_links[i].deq_valid;
      return value;
    endfunction

    function bit [11:0] deq_tag(int link);
      return deq_links[link].deq_tag;
    endfunction

    // One rising edge of clk with the port inputs of the cycle before it
    function void step(block_inputs_t inputs);
      bit        run;
      bit        ready_level;
      bit        ready_before[LINKS];
      bit        valid_before[LINKS];
      bit [11:0] tag_before[LINKS];
      int        rises;

      input_log.push_back(inputs);
      run         = sync_second;
      ready_level = level();
      level_history.push_back(ready_level);

      // tiles
      rises = 0;
      for (int i = 0; i < LINKS; i++) begin
        ready_before[i] = tile_enq_ready(tiles[i]);
        valid_before[i] = tile_deq_valid(tiles[i]);
        tag_before[i]   = tile_deq_tag(tiles[i]);
        tile_edge(tiles[i], tile_reset, ts_tile, enq_links[i].transport_valid,
                  enq_links[i].transport_data, enq_links[i].transport_due,
                  deq_links[i].credit_transport);
        registers[i].step(cycle, tile_reset, enq_links[i].transport_valid,
                          deq_links[i].credit_transport, tile_deq_valid(tiles[i]));
        if (count_rises)
          rises += tile_eligible_rises(tiles[i], eligible_before[i]);
      end
      if (rises != 0)
        rise_cycles++;

      // links
      for (int i = 0; i < LINKS; i++) begin
        if (!run) begin
          enq_links[i].clear();
          deq_links[i].clear();
        end else begin
          enq_links[i].step(ready_level, ts_corner,
                            inputs.enq_valid[i] && enq_links[i].enq_ready,
                            inputs.enq_data[44*i +: 44], ready_before[i]);
          deq_links[i].step(ready_level, inputs.deq_credit[i] && deq_links[i].credit_ready,
                            valid_before[i], tag_before[i]);
        end
      end

      // reset distribution and time stamp
      tile_reset = sync_second;
      for (int k = READY_DELAY - 1; k > 0; k--)
        sync_history[k] = sync_history[k-1];
      sync_history[0] = sync_second;
      sync_second     = sync_first;
      sync_first      = inputs.rst_n;
      ts_tile         = ts_corner;
      ts_corner       = inputs.ts_now;
      cycle++;
    endfunction
  endclass

  // ===========================================================================
  // Register ring port
  // ===========================================================================
  function automatic bit [31:0] ring_request(bit write, int tile, bit [3:0] address, bit [15:0] data);
    return {write, 3'(tile), address, 8'h00, data};
  endfunction

  typedef enum {
    ACCESS_WAITING,
    ACCESS_IN_FLIGHT,
    ACCESS_NOT_EXECUTED,
    ACCESS_EXECUTED,
    ACCESS_LOST,
    ACCESS_IGNORED
  } access_state_t;

  class ring_access;
    bit [31:0]     request;
    access_state_t state;
    bit [15:0]     data;
    int            take_ring_cycle;
    int            take_clk_cycle;
    int            accept_clk_cycle;
    int            deadline;
    bit            core_reset_seen;

    function new(bit [31:0] request);
      this.request = request;
      state        = ACCESS_WAITING;
    endfunction

    function bit write();
      return request[31];
    endfunction

    function int tile();
      return request[30:28];
    endfunction

    function bit [3:0] address();
      return request[27:24];
    endfunction
  endclass

  // One register access, repeated until it is executed
  class ring_operation;
    bit [31:0]  request;
    bit         done;
    bit [15:0]  data;
    int         attempts;
    ring_access attempt;

    function new(bit [31:0] request);
      this.request = request;
      done         = 0;
      attempts     = 0;
      attempt      = null;
    endfunction
  endclass

  // Checks the ring side against the rules that hold whatever the crossing
  // delays are: one reply a word, a not-executed reply in the cycle after the
  // word is taken, one access executed at a time and in order, read data that
  // the register held during the access, and no access executed while the
  // core is not ready.
  class ring_model;
    egress_model model;
    int          reply_latency;
    int          clk_per_ring;
    int          timeout;
    int          ring_cycle;
    bit          sync_first;
    bit          sync_second;
    bit          reset_before;
    ring_access  taken[$];
    ring_access  in_flight[$];
    int          executed;
    int          not_executed;
    int          lost;

    function new(egress_model model, int clk_per_ring);
      this.model        = model;
      this.clk_per_ring = clk_per_ring;
      reply_latency     = 1;
      timeout           = 40;
      ring_cycle        = 0;
      sync_first        = 0;
      sync_second       = 0;
      reset_before      = 1;
      executed          = 0;
      not_executed      = 0;
      lost              = 0;
    endfunction

    function bit busy();
      return taken.size() != 0 || in_flight.size() != 0;
    endfunction

    function bit fields_match(ring_access access, bit [31:0] reply);
      return reply[31:24] == access.request[31:24];
    endfunction

    // Reply seen on ring_out in the current ring cycle
    function void observe(bit out_valid, bit [31:0] out_data);
      ring_access access;

      if (reset_before && out_valid && ring_cycle > 2)
        fail($sformatf("ring: reply %h in ring cycle %0d after a ring reset cycle", out_data, ring_cycle));
      else if (out_valid && ring_cycle > 2)
        check_reply(out_data);

      // a word without a not-executed reply is in flight
      while (taken.size() != 0 && taken[0].take_ring_cycle <= ring_cycle - reply_latency) begin
        access = taken.pop_front();
        if (access.state == ACCESS_WAITING)
          accept(access);
      end

      // time-outs, held off while the core is in reset
      if (in_flight.size() != 0) begin
        if (!model.level())
          foreach (in_flight[k]) begin
            in_flight[k].deadline        = ring_cycle + timeout;
            in_flight[k].core_reset_seen = 1;
          end
        if (ring_cycle > in_flight[0].deadline) begin
          fail($sformatf("ring: access %h taken in ring cycle %0d got no reply",
                         in_flight[0].request, in_flight[0].take_ring_cycle));
          in_flight[0].state = ACCESS_LOST;
          void'(in_flight.pop_front());
        end
      end
    endfunction

    function void check_reply(bit [31:0] reply);
      ring_access access;
      bit [1:0]   status;
      int         tile;
      int         first;
      int         fall;

      status = reply[23:22];
      if (reply[21:16] != 0)
        fail($sformatf("ring: reply %h has bits 21:16 set", reply));

      if (status == REPLY_NOT_EXECUTED) begin
        if (taken.size() != 0 && taken[0].take_ring_cycle == ring_cycle - reply_latency
            && taken[0].state == ACCESS_WAITING) begin
          access = taken[0];
          if (!fields_match(access, reply) || reply[15:0] != access.request[15:0])
            fail($sformatf("ring: not-executed reply %h to request %h", reply, access.request));
          access.state = ACCESS_NOT_EXECUTED;
          not_executed++;
        end else if (in_flight.size() != 0
                     && (in_flight[0].core_reset_seen
                         || model.level_low_somewhere(in_flight[0].take_clk_cycle - 4 * clk_per_ring - 4,
                                                      model.cycle))) begin
          // an access in flight across a core reset
          access = in_flight.pop_front();
          if (!fields_match(access, reply) || reply[15:0] != access.request[15:0])
            fail($sformatf("ring: not-executed reply %h to request %h in flight", reply, access.request));
          access.state = ACCESS_NOT_EXECUTED;
          if (access.write())
            model.registers[access.tile()].write_unsure(access.address(), access.request[15:0]);
          not_executed++;
        end else begin
          fail($sformatf("ring: not-executed reply %h in ring cycle %0d answers no word", reply, ring_cycle));
        end
        return;
      end

      if (status != REPLY_EXECUTED) begin
        fail($sformatf("ring: reply %h has status %b", reply, status));
        return;
      end
      if (in_flight.size() == 0) begin
        fail($sformatf("ring: executed reply %h in ring cycle %0d with no access in flight", reply, ring_cycle));
        return;
      end

      access = in_flight.pop_front();
      tile   = access.tile();
      first  = access.take_clk_cycle - 1;
      fall   = model.last_level_fall(access.take_clk_cycle, model.cycle);
      if (!fields_match(access, reply))
        fail($sformatf("ring: executed reply %h to request %h", reply, access.request));

      // The ring side sees a core reset within four ring cycles and must then
      // end the access as not executed. A reply that comes later than that
      // after a reset can only be an access executed after the reset.
      if (model.level_low_run(access.accept_clk_cycle, model.cycle) >= 4 * clk_per_ring + 4)
        fail($sformatf("ring: request %h executed across a core reset that the ring side saw", access.request));
      if (fall >= 0 && model.cycle - fall > 4 * clk_per_ring)
        first = model.registers[tile].last_reset_cycle + 1;

      if (access.write()) begin
        if (reply[15:0] != access.request[15:0])
          fail($sformatf("ring: write reply %h does not echo request %h", reply, access.request));
        model.registers[tile].write(access.address(), access.request[15:0], access.take_clk_cycle - 1);
      end else if (!model.registers[tile].read_possible(access.address(), reply[15:0], first, model.cycle + 1)) begin
        fail($sformatf("ring: read of tile %0d address %0d returned %h, not held in clk cycles %0d to %0d",
                       tile, access.address(), reply[15:0], first, model.cycle));
      end
      access.state = ACCESS_EXECUTED;
      access.data  = reply[15:0];
      executed++;
    endfunction

    function void accept(ring_access access);
      if (in_flight.size() != 0)
        fail($sformatf("ring: request %h started while %h is in flight", access.request, in_flight[0].request));
      if (!model.level_high_somewhere(access.take_clk_cycle - 4 * clk_per_ring - 4,
                                      access.take_clk_cycle - clk_per_ring + 1))
        fail($sformatf("ring: request %h taken in ring cycle %0d started while the core was not ready",
                       access.request, access.take_ring_cycle));
      access.state            = ACCESS_IN_FLIGHT;
      access.accept_clk_cycle = model.cycle;
      access.deadline         = ring_cycle + timeout;
      access.core_reset_seen  = model.level_low_somewhere(access.take_clk_cycle, model.cycle);
      in_flight.push_back(access);
    endfunction

    // Word offered and ring reset level driven in the current ring cycle
    function void offer(bit ring_rst_n, ring_access access);
      if (access != null) begin
        if (sync_second) begin
          access.take_ring_cycle = ring_cycle;
          access.take_clk_cycle  = model.cycle + (clk_per_ring + 1) / 2;
          taken.push_back(access);
        end else begin
          access.state = ACCESS_IGNORED;
        end
      end

      if (!sync_second) begin
        foreach (taken[k]) begin
          taken[k].state = ACCESS_LOST;
          lost++;
        end
        foreach (in_flight[k]) begin
          in_flight[k].state = ACCESS_LOST;
          if (in_flight[k].write())
            model.registers[in_flight[k].tile()].write_unsure(in_flight[k].address(),
                                                              in_flight[k].request[15:0]);
          lost++;
        end
        taken.delete();
        in_flight.delete();
      end

      reset_before = !sync_second;
      sync_second  = sync_first;
      sync_first   = ring_rst_n;
      ring_cycle++;
    endfunction
  endclass

endpackage
