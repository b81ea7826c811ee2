// Reference model of the switch tile for the top-level testbench
package sms_ref_pkg;

  import sms_pkg::*;

  typedef logic [FLIT_BITS-1:0] flit_t;

  // Outcomes other than delivery that a cell may have
  localparam int FATE_NO_BUFFER = 1;
  localparam int FATE_ROUTE = 2;
  localparam int FATE_QUEUE_FULL = 4;
  localparam int FATE_DISCARD = 8;
  localparam int FATE_LOST_EGRESS = 16;
  localparam int FATE_LOST = 32;

  // Counters of the register map, in model order
  localparam int NUM_PORT_COUNTERS = 6;
  localparam int COUNT_RX_CELLS = 0;
  localparam int COUNT_RX_DROP_FRAMING = 1;
  localparam int COUNT_RX_DROP_ROUTE = 2;
  localparam int COUNT_RX_DROP_NO_BUFFER = 3;
  localparam int COUNT_TX_CELLS = 4;
  localparam int COUNT_TX_DISCARDED = 5;

  // Timing margins of the model, in ns. A route write is taken as possibly applied from
  // ROUTE_EARLY_NS before its request, to cover cells still on their way to the lookup. A reset
  // is taken as still acting for RESET_TAIL_NS after its release, which covers the synchronizers
  // and the pipeline that follows them.
  localparam real ROUTE_EARLY_NS = 25.0;
  localparam real RESET_TAIL_NS = 3.7;
  localparam real INGRESS_DEPTH_NS = 12.0;
  localparam real PENDING = 1.0e12;

  function automatic logic [15:0] port_address(int port, int register);
    return 16'((port << PORT_CFG_ADDR_BITS) | register);
  endfunction

  function automatic logic [15:0] tile_address(int register);
    return TILE_REG_BASE + 16'(register);
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Deterministic generator, so that a run repeats on any simulator and from any start state
  class sms_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed);
    endfunction

    function logic [63:0] next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Cell payload
  // Flit 0 carries the route index in [5:0], the source in [8:6] and the serial number in [24:9].
  // Flit 15 carries the source in [6:4], the serial number in [22:7] and a checksum of flits 0 to
  // 14 in [63:32], so that a received cell names its origin and shows corruption even where its
  // first flit is damaged. Every other bit is pseudo-random. The serial numbers are scrambled
  // with a word of their source, so that their high bits, which a short run never reaches, still
  // take both values across the ports.
  function automatic logic [15:0] serial_mask(int source, int flit);
    logic [63:0] word;
    word = mix64({32'h5E71_A100, 16'(flit), 16'(source)});
    return word[15:0];
  endfunction

  function automatic int flit_source(flit_t flit, int index);
    return (index == 0) ? int'(flit[8:6]) : int'(flit[6:4]);
  endfunction

  function automatic int flit_serial(flit_t flit, int index);
    int source;
    source = flit_source(flit, index);
    return (index == 0) ? int'(flit[24:9] ^ serial_mask(source, 0)) : int'(flit[22:7] ^ serial_mask(source, index));
  endfunction

  function automatic flit_t payload_word(logic [63:0] salt, int source, int serial, int index);
    return mix64(salt ^ {32'(serial), 8'(source), 8'(index), 16'h5A3C});
  endfunction

  function automatic logic [31:0] cell_checksum(flit_t flits[FLITS_PER_CELL]);
    logic [63:0] sum;
    sum = 64'h0;
    for (int k = 0; k < FLITS_PER_CELL - 1; k++) begin
      sum = mix64(sum ^ flits[k]);
    end
    return sum[63:32] ^ sum[31:0];
  endfunction

  class sms_cell;
    int source;
    int serial;
    int route_index;
    flit_t flits[FLITS_PER_CELL];

    // Framing as sent: length in flits and position of last (0 for none)
    int length;
    int last_position;

    // Filled in by the model
    realtime first_time;
    realtime last_time;
    bit driven;
    bit started;
    int outputs;
    int fates;
    int route_options;
    bit framing_dropped;
    bit complete;
    bit delivered;
    int delivered_output;
    realtime delivered_time;
    int cut_count;
    int epoch;

    function new(logic [63:0] salt, int source, int serial, int route_index);
      this.source = source;
      this.serial = serial;
      this.route_index = route_index;
      for (int k = 0; k < FLITS_PER_CELL; k++) begin
        flits[k] = payload_word(salt, source, serial, k);
      end
      flits[0][24:0] = {16'(serial) ^ serial_mask(source, 0), 3'(source), 6'(route_index)};
      flits[FLITS_PER_CELL-1][22:4] = {16'(serial) ^ serial_mask(source, FLITS_PER_CELL - 1), 3'(source)};
      flits[FLITS_PER_CELL-1][63:32] = cell_checksum(flits);
      length = FLITS_PER_CELL;
      last_position = FLITS_PER_CELL;
      first_time = 0;
      last_time = 0;
      driven = 0;
      started = 0;
      outputs = 0;
      fates = 0;
      route_options = 0;
      framing_dropped = 0;
      complete = 0;
      delivered = 0;
      delivered_output = -1;
      delivered_time = 0;
      cut_count = 0;
      epoch = 0;
    endfunction

    function bit well_formed();
      return length == FLITS_PER_CELL && last_position == FLITS_PER_CELL;
    endfunction

    // Flit k as sent; flits past the sixteenth repeat the pattern
    function flit_t flit(int k);
      return flits[k % FLITS_PER_CELL] ^ ((k >= FLITS_PER_CELL) ? 64'hFFFF_0000_0000_0000 : 64'h0);
    endfunction

    function string name();
      return $sformatf("cell src %0d seq %0d", source, serial);
    endfunction
  endclass

  // One cycle on an rx link as the testbench drives it
  class sms_flit;
    flit_t data;
    bit valid;
    bit last;
    sms_cell packet;
    int index;

    function new(flit_t data, bit valid, bit last, sms_cell packet, int index);
      this.data = data;
      this.valid = valid;
      this.last = last;
      this.packet = packet;
      this.index = index;
    endfunction
  endclass

  // Route write with the times of its request and acknowledge
  typedef struct {
    logic [3:0] value;
    realtime request_time;
    realtime ack_time;
  } route_change_t;

  typedef struct {
    int port;
    realtime assert_time;
    realtime release_time;
  } reset_window_t;

  // Counter range expected from the model
  typedef struct {
    longint low;
    longint high;
  } count_range_t;

  class sms_ref_model;
    logic [63:0] salt;
    int next_sequence[NUM_PORTS];
    sms_cell cells[NUM_PORTS][int];

    // Route table as written, with history
    route_change_t route_history[NUM_PORTS][ROUTE_ENTRIES][$];

    // Resets seen by the model (port -1 for the core, -2 for cfg)
    reset_window_t core_resets[$];
    reset_window_t port_resets[NUM_PORTS][$];
    realtime epoch_time;
    int epoch;

    // Overload allowed in the current run
    bit allow_no_buffer;
    bit allow_queue_full;

    // Assembler state per input port, as the model expects it
    int assembler_count[NUM_PORTS];
    bit assembler_error[NUM_PORTS];
    bit assembler_synced[NUM_PORTS];
    sms_cell assembler_cells[NUM_PORTS][$];
    int framing_events[NUM_PORTS];
    int framing_slack[NUM_PORTS];

    // Per output order check
    int last_sequence[NUM_PORTS][NUM_PORTS];

    int errors;
    string messages[$];

    function new(logic [63:0] salt);
      this.salt = salt;
      foreach (next_sequence[p]) next_sequence[p] = 0;
      epoch_time = 0;
      epoch = 0;
      allow_no_buffer = 0;
      allow_queue_full = 0;
      errors = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        assembler_count[p] = 0;
        assembler_error[p] = 0;
        assembler_synced[p] = 1;
        framing_events[p] = 0;
        framing_slack[p] = 0;
        for (int o = 0; o < NUM_PORTS; o++) last_sequence[p][o] = -1;
      end
    endfunction

    function void fail(string message);
      errors++;
      messages.push_back(message);
    endfunction

    // Cells
    function sms_cell new_cell(int source, int route_index);
      sms_cell packet;
      packet = new(salt, source, next_sequence[source], route_index);
      cells[source][next_sequence[source]] = packet;
      next_sequence[source] = (next_sequence[source] + 1) % 65536;
      return packet;
    endfunction

    function sms_cell find_cell(int source, int serial);
      if (cells[source].exists(serial)) return cells[source][serial];
      return null;
    endfunction

    // Route table. A write is recorded when its request is raised, with its acknowledge time
    // PENDING until the acknowledge is seen.
    function logic [3:0] route_now(int port, int index);
      logic [3:0] value;
      realtime latest;
      value = 4'h0;
      latest = -1.0;
      foreach (route_history[port][index][k]) begin
        if (route_history[port][index][k].ack_time >= latest) begin
          latest = route_history[port][index][k].ack_time;
          value = route_history[port][index][k].value;
        end
      end
      return value;
    endfunction

    function int route_request(int port, int index, logic [3:0] value, realtime request_time);
      route_change_t change;
      change.value = value;
      change.request_time = request_time;
      change.ack_time = PENDING;
      route_history[port][index].push_back(change);
      return route_history[port][index].size() - 1;
    endfunction

    function void route_ack(int port, int index, int change, realtime ack_time);
      route_history[port][index][change].ack_time = ack_time;
    endfunction

    // A write whose outcome was only learned by reading the entry back
    function void route_resolve(int port, int index, int change, logic [3:0] value, realtime read_time);
      route_history[port][index][change].ack_time = read_time;
      route_written(port, index, value, route_history[port][index][change].request_time, read_time + 0.001);
    endfunction

    function void route_written(int port, int index, logic [3:0] value, realtime request_time, realtime ack_time);
      int change;
      change = route_request(port, index, value, request_time);
      route_ack(port, index, change, ack_time);
    endfunction

    // Set of route values (bit v of the result for value v) that a cell may see
    function int route_options(int port, int index, realtime enter_time);
      int options;
      logic [3:0] settled;
      realtime latest;
      settled = 4'h0;
      latest = -1.0;
      foreach (route_history[port][index][k]) begin
        if (route_history[port][index][k].ack_time < enter_time && route_history[port][index][k].ack_time >= latest) begin
          latest = route_history[port][index][k].ack_time;
          settled = route_history[port][index][k].value;
        end
      end
      options = 1 << settled;
      foreach (route_history[port][index][k]) begin
        if (route_history[port][index][k].ack_time >= enter_time &&
            route_history[port][index][k].request_time - ROUTE_EARLY_NS <= enter_time) begin
          options |= 1 << route_history[port][index][k].value;
        end
      end
      return options;
    endfunction

    // Resets
    function void core_reset(realtime assert_time, realtime release_time);
      reset_window_t window;
      window.port = -1;
      window.assert_time = assert_time;
      window.release_time = release_time;
      core_resets.push_back(window);
      epoch++;
      epoch_time = release_time;

      // Route tables return to invalid
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int i = 0; i < ROUTE_ENTRIES; i++) begin
          if (route_now(p, i) != 4'h0) route_written(p, i, 4'h0, assert_time, release_time + RESET_TAIL_NS);
        end
        framing_events[p] = 0;
        framing_slack[p] = 0;
        assembler_count[p] = 0;
        assembler_error[p] = 0;
        assembler_synced[p] = 0;
        assembler_cells[p].delete();
      end
    endfunction

    function void port_reset(int port, realtime assert_time, realtime release_time);
      reset_window_t window;
      window.port = port;
      window.assert_time = assert_time;
      window.release_time = release_time;
      port_resets[port].push_back(window);
      assembler_count[port] = 0;
      assembler_error[port] = 0;
      assembler_synced[port] = 0;
      assembler_cells[port].delete();
    endfunction

    // The link partner abandoned the cell it was sending when port_rst_n was asserted
    function void link_reset(int port);
      assembler_count[port] = 0;
      assembler_error[port] = 0;
      assembler_synced[port] = 0;
      assembler_cells[port].delete();
    endfunction

    function bit overlaps(realtime first, realtime last, realtime window_start, realtime window_end);
      return first <= window_end && last >= window_start;
    endfunction

    // Cell entering at an input: one flit as seen at the pins of port
    function void rx_flit(sms_cell packet, int port, int index, bit last, realtime at_time);
      if (packet == null) return;
      if (index == 0) begin
        packet.first_time = at_time;
        packet.started = 1;
        packet.epoch = epoch;
      end
      packet.last_time = at_time;
      if (index == packet.length - 1) packet.driven = 1;

      // After a reset the partition starts at the next whole cell
      if (!assembler_synced[port]) begin
        if (index != 0) return;
        assembler_synced[port] = 1;
      end

      // Assembler rules: exactly 16 flits with last on the 16th
      if (assembler_count[port] == 0 && !assembler_error[port]) assembler_cells[port].delete();
      if (assembler_cells[port].size() == 0 || assembler_cells[port][$] != packet) begin
        assembler_cells[port].push_back(packet);
      end
      assembler_count[port]++;
      if (last) begin
        if (assembler_error[port] || assembler_count[port] != FLITS_PER_CELL) begin
          if (!assembler_error[port]) framing_events[port]++;
          foreach (assembler_cells[port][k]) assembler_cells[port][k].framing_dropped = 1;
        end else begin
          packet.complete = 1;
        end
        assembler_count[port] = 0;
        assembler_error[port] = 0;
        assembler_cells[port].delete();
      end else if (assembler_count[port] == FLITS_PER_CELL && !assembler_error[port]) begin
        assembler_error[port] = 1;
        framing_events[port]++;
        foreach (assembler_cells[port][k]) assembler_cells[port][k].framing_dropped = 1;
      end
    endfunction

    // Outcomes a complete, well-framed cell may have
    function void classify(sms_cell packet);
      int options;
      if (!packet.complete) return;
      options = route_options(packet.source, packet.route_index, packet.first_time);
      packet.route_options = options;
      packet.outputs = 0;
      packet.fates = 0;
      for (int value = 0; value < 16; value++) begin
        if (options[value]) begin
          if (value[3]) packet.outputs |= 1 << value[2:0];
          else packet.fates |= FATE_ROUTE;
        end
      end
      if (allow_no_buffer) packet.fates |= FATE_NO_BUFFER;
      if (allow_queue_full && packet.outputs != 0) packet.fates |= FATE_QUEUE_FULL;
    endfunction

    // Widen the outcomes of every cell that a reset may have reached. Called once the run is
    // quiet, so that every reset and every delivery is known.
    function void apply_resets();
      for (int p = 0; p < NUM_PORTS; p++) begin
        foreach (cells[p][s]) begin
          sms_cell packet;
          packet = cells[p][s];
          if (!packet.started) continue;
          classify(packet);

          // Core reset: anything not delivered before it may be gone
          foreach (core_resets[k]) begin
            if (packet.first_time <= core_resets[k].release_time + RESET_TAIL_NS &&
                !(packet.delivered && packet.delivered_time < core_resets[k].assert_time)) begin
              packet.fates |= FATE_LOST;
            end
          end

          // Reset of the input port
          foreach (port_resets[p][k]) begin
            if (overlaps(packet.first_time, packet.last_time + INGRESS_DEPTH_NS,
                         port_resets[p][k].assert_time, port_resets[p][k].release_time + RESET_TAIL_NS)) begin
              packet.fates |= FATE_LOST;
            end
          end

          // Reset of an output it may go to
          for (int o = 0; o < NUM_PORTS; o++) begin
            if (!packet.outputs[o]) continue;
            foreach (port_resets[o][k]) begin
              if (packet.first_time <= port_resets[o][k].release_time + RESET_TAIL_NS &&
                  !(packet.delivered && packet.delivered_time < port_resets[o][k].assert_time)) begin
                packet.fates |= FATE_DISCARD | FATE_LOST_EGRESS;
              end
            end
          end
        end
      end
    endfunction

    // No cell with a flit inside a reset, once the reset has taken effect, may leave the tile
    function void check_rx_in_reset(realtime settle_ns);
      for (int p = 0; p < NUM_PORTS; p++) begin
        foreach (cells[p][s]) begin
          sms_cell packet;
          packet = cells[p][s];
          if (!packet.started || !packet.delivered) continue;
          foreach (core_resets[k]) begin
            if (overlaps(packet.first_time, packet.last_time, core_resets[k].assert_time + settle_ns,
                         core_resets[k].release_time)) begin
              fail($sformatf("%s was accepted although it arrived during the core reset at %0t", packet.name(),
                             core_resets[k].assert_time));
            end
          end
          foreach (port_resets[p][k]) begin
            if (overlaps(packet.first_time, packet.last_time, port_resets[p][k].assert_time + settle_ns,
                         port_resets[p][k].release_time)) begin
              fail($sformatf("%s was accepted although it arrived during the reset of port %0d at %0t", packet.name(),
                             p, port_resets[p][k].assert_time));
            end
          end
        end
      end
    endfunction

    // Output side: a cell of 16 flits with last on the 16th arrived at output
    function void tx_cell(int output_port, flit_t flits[FLITS_PER_CELL], realtime at_time);
      int source;
      int serial;
      sms_cell packet;
      logic [31:0] checksum;

      source = flit_source(flits[0], 0);
      serial = flit_serial(flits[0], 0);
      packet = find_cell(source, serial);
      if (packet == null) begin
        source = flit_source(flits[FLITS_PER_CELL-1], FLITS_PER_CELL - 1);
        serial = flit_serial(flits[FLITS_PER_CELL-1], FLITS_PER_CELL - 1);
        packet = find_cell(source, serial);
      end
      checksum = cell_checksum(flits);
      if (packet == null) begin
        fail($sformatf("output %0d: unknown cell (flit 0 %h, flit 15 %h, checksum %s)", output_port,
                       flits[0], flits[FLITS_PER_CELL-1],
                       checksum == flits[FLITS_PER_CELL-1][63:32] ? "good" : "bad"));
        return;
      end
      if (checksum != flits[FLITS_PER_CELL-1][63:32]) begin
        fail($sformatf("output %0d: %s corrupted (checksum %h, carried %h)", output_port, packet.name(), checksum,
                       flits[FLITS_PER_CELL-1][63:32]));
      end
      for (int k = 0; k < FLITS_PER_CELL; k++) begin
        if (flits[k] !== packet.flits[k]) begin
          fail($sformatf("output %0d: %s flit %0d is %h, sent %h", output_port, packet.name(), k, flits[k], packet.flits[k]));
          break;
        end
      end
      if (!packet.driven) begin
        fail($sformatf("output %0d: %s left before it was sent", output_port, packet.name()));
      end
      classify(packet);
      if (packet.cut_count > 0) begin
        fail($sformatf("output %0d: %s was sent again after a reset cut it on tx", output_port, packet.name()));
      end
      if (packet.delivered) begin
        fail($sformatf("output %0d: %s duplicated (first at output %0d at %0t)", output_port, packet.name(),
                       packet.delivered_output, packet.delivered_time));
        return;
      end
      if (packet.framing_dropped || !packet.well_formed()) begin
        fail($sformatf("output %0d: %s was sent with a framing error and must be dropped", output_port, packet.name()));
      end else if (!packet.outputs[output_port]) begin
        fail($sformatf("output %0d: %s misrouted (route index %0d, allowed outputs %b, route values %h)",
                       output_port, packet.name(), packet.route_index, packet.outputs[NUM_PORTS-1:0], packet.route_options));
      end
      foreach (core_resets[k]) begin
        if (packet.last_time < core_resets[k].assert_time && at_time > core_resets[k].release_time + RESET_TAIL_NS) begin
          fail($sformatf("output %0d: %s was received before the core reset at %0t and appeared after it",
                         output_port, packet.name(), core_resets[k].assert_time));
        end
      end
      if (last_sequence[source][output_port] >= 0 &&
          ((serial - last_sequence[source][output_port] + 65536) % 65536) >= 32768) begin
        fail($sformatf("output %0d: %s out of order (after seq %0d)", output_port, packet.name(),
                       last_sequence[source][output_port]));
      end
      last_sequence[source][output_port] = serial;
      packet.delivered = 1;
      packet.delivered_output = output_port;
      packet.delivered_time = at_time;
    endfunction

    // Output side: part of a cell was sent when a reset cut it
    function void tx_fragment(int output_port, flit_t first_flit, int length, realtime at_time);
      sms_cell packet;
      packet = find_cell(flit_source(first_flit, 0), flit_serial(first_flit, 0));
      if (packet != null) packet.cut_count++;
    endfunction

    // Counters expected since the last core reset
    function void expected_counts(output count_range_t port_counts[NUM_PORTS][NUM_PORT_COUNTERS],
                                  output count_range_t queue_full[NUM_PORTS]);
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < NUM_PORT_COUNTERS; c++) begin
          port_counts[p][c].low = 0;
          port_counts[p][c].high = 0;
        end
        queue_full[p].low = 0;
        queue_full[p].high = 0;
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        port_counts[p][COUNT_RX_DROP_FRAMING].low = framing_events[p];
        port_counts[p][COUNT_RX_DROP_FRAMING].high = framing_events[p] + framing_slack[p];
        foreach (cells[p][s]) begin
          sms_cell packet;
          int fates;
          packet = cells[p][s];
          if (!packet.started) continue;
          if (packet.delivered) begin
            if (packet.delivered_time < epoch_time) continue;
            port_counts[p][COUNT_RX_CELLS].low++;
            port_counts[p][COUNT_RX_CELLS].high++;
            port_counts[packet.delivered_output][COUNT_TX_CELLS].low++;
            port_counts[packet.delivered_output][COUNT_TX_CELLS].high++;
            continue;
          end
          if (packet.last_time < epoch_time - RESET_TAIL_NS && epoch > 0) continue;
          fates = packet.fates;
          if (packet.framing_dropped || !packet.well_formed()) continue;
          add_range(port_counts[p][COUNT_RX_DROP_NO_BUFFER], fates, FATE_NO_BUFFER);
          add_range(port_counts[p][COUNT_RX_DROP_ROUTE], fates, FATE_ROUTE);
          add_range(port_counts[p][COUNT_RX_CELLS], fates, FATE_QUEUE_FULL | FATE_DISCARD | FATE_LOST_EGRESS);
          for (int o = 0; o < NUM_PORTS; o++) begin
            int single;
            if (!packet.outputs[o]) continue;
            single = $countones(packet.outputs) == 1 && (packet.fates & FATE_ROUTE) == 0;
            add_output_range(queue_full[o], fates, FATE_QUEUE_FULL, single);
            add_output_range(port_counts[o][COUNT_TX_DISCARDED], fates, FATE_DISCARD, single);
            add_output_range(port_counts[o][COUNT_TX_CELLS], fates, FATE_LOST_EGRESS, single);
          end
        end
      end
    endfunction

    // A cell that is not delivered counts once in exactly one of its possible fates
    function void add_range(ref count_range_t range, input int fates, input int mask);
      int other;
      other = fates & ~mask;
      if ((fates & mask) != 0) begin
        range.high++;
        if (other == 0) range.low++;
      end
    endfunction

    function void add_output_range(ref count_range_t range, input int fates, input int mask, input int single);
      int other;
      other = fates & ~mask;
      if ((fates & mask) != 0) begin
        range.high++;
        if (other == 0 && single) range.low++;
      end
    endfunction

    // Cells that must have been delivered and were not
    function int missing_cells(int max_report);
      int missing;
      missing = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        foreach (cells[p][s]) begin
          sms_cell packet;
          packet = cells[p][s];
          if (!packet.started || packet.delivered) continue;
          if (packet.framing_dropped || !packet.well_formed()) continue;
          if (packet.fates != 0) continue;
          if (!packet.driven) continue;
          missing++;
          if (missing <= max_report) begin
            fail($sformatf("%s (route index %0d, outputs %b, sent %0t to %0t) never left the tile",
                           packet.name(), packet.route_index, packet.outputs[NUM_PORTS-1:0], packet.first_time, packet.last_time));
          end
        end
      end
      return missing;
    endfunction

    // Register map: reset value, or the value the model holds, for every address that has one
    // that does not depend on traffic. Returns 0 where the value is traffic-dependent.
    function bit register_value(logic [15:0] address, output logic [31:0] value);
      int port;
      int register;
      value = 32'h0;
      if (address[15:13] == 3'd0) begin
        port = int'(address[12:10]);
        register = int'(address[9:0]);
        if (register < ROUTE_ENTRIES) begin
          value = {28'h0, route_now(port, register)};
          return 1;
        end
        if (register >= int'(REG_RX_CELLS) && register <= int'(REG_STATUS)) return 0;
        return 1;
      end
      if (address[15:13] == 3'd1 && address[12:0] < 13'h20) begin
        register = int'(address[7:0]);
        if (register == int'(REG_ID)) begin
          value = TILE_ID;
          return 1;
        end
        if (register == int'(REG_FREE_CELLS)) return 0;
        if (register >= int'(REG_QUEUE_LENGTH_BASE) && register < int'(REG_QUEUE_LENGTH_BASE) + NUM_PORTS) return 0;
        if (register >= int'(REG_DROP_QUEUE_FULL_BASE) && register < int'(REG_DROP_QUEUE_FULL_BASE) + NUM_PORTS) return 0;
        if (register >= int'(REG_CREDITS_BASE) && register < int'(REG_CREDITS_BASE) + NUM_PORTS) return 0;
        return 1;
      end
      return 1;
    endfunction

  endclass

endpackage
