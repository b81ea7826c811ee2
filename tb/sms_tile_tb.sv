`timescale 1ns/1ps
// Self-checking testbench of the switch tile
module sms_tile_tb;

  import sms_pkg::*;
  import sms_ref_pkg::*;

  // Clock periods
  localparam real PORT_NOMINAL_NS = 1.2047;
  localparam real PORT_FAST_NS = 1.20458;
  localparam real PORT_SLOW_NS = 1.20482;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Minimum reset lengths
  localparam real CORE_RESET_NS = 10.0;
  localparam real PORT_RESET_NS = 10.0;
  localparam real CFG_RESET_NS = 80.0;

  // Edges after which a reset has certainly taken effect, and after which a release is seen
  localparam int RESET_EDGES = 4;

  // Register port timing in cfg_clk cycles, as the testbench samples it
  localparam int CFG_ACK_EDGES = 4;
  localparam int CFG_TIMEOUT_EDGES = 400;

  real core_period_ns;
  real port_period_ns [NUM_PORTS];
  real port_phase_ns [NUM_PORTS];
  real core_phase_ns;
  real cfg_phase_ns;
  bit clocks_ready;
  bit port_clock_stopped [NUM_PORTS];

  // Tile pins
  logic core_clk;
  logic core_rst_n;
  logic port_clk [NUM_PORTS];
  logic port_rst_n [NUM_PORTS];
  logic [FLIT_BITS-1:0] rx_data [NUM_PORTS];
  logic rx_valid [NUM_PORTS];
  logic rx_last [NUM_PORTS];
  logic [FLIT_BITS-1:0] tx_data [NUM_PORTS];
  logic tx_valid [NUM_PORTS];
  logic tx_last [NUM_PORTS];
  logic cfg_clk;
  logic cfg_rst_n;
  logic cfg_req;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_clk;
  logic scan_en;
  logic scan_mode;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  sms_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .port0_clk(port_clk[0]),
    .port0_rst_n(port_rst_n[0]),
    .port0_rx_data(rx_data[0]),
    .port0_rx_valid(rx_valid[0]),
    .port0_rx_last(rx_last[0]),
    .port0_tx_data(tx_data[0]),
    .port0_tx_valid(tx_valid[0]),
    .port0_tx_last(tx_last[0]),
    .port1_clk(port_clk[1]),
    .port1_rst_n(port_rst_n[1]),
    .port1_rx_data(rx_data[1]),
    .port1_rx_valid(rx_valid[1]),
    .port1_rx_last(rx_last[1]),
    .port1_tx_data(tx_data[1]),
    .port1_tx_valid(tx_valid[1]),
    .port1_tx_last(tx_last[1]),
    .port2_clk(port_clk[2]),
    .port2_rst_n(port_rst_n[2]),
    .port2_rx_data(rx_data[2]),
    .port2_rx_valid(rx_valid[2]),
    .port2_rx_last(rx_last[2]),
    .port2_tx_data(tx_data[2]),
    .port2_tx_valid(tx_valid[2]),
    .port2_tx_last(tx_last[2]),
    .port3_clk(port_clk[3]),
    .port3_rst_n(port_rst_n[3]),
    .port3_rx_data(rx_data[3]),
    .port3_rx_valid(rx_valid[3]),
    .port3_rx_last(rx_last[3]),
    .port3_tx_data(tx_data[3]),
    .port3_tx_valid(tx_valid[3]),
    .port3_tx_last(tx_last[3]),
    .port4_clk(port_clk[4]),
    .port4_rst_n(port_rst_n[4]),
    .port4_rx_data(rx_data[4]),
    .port4_rx_valid(rx_valid[4]),
    .port4_rx_last(rx_last[4]),
    .port4_tx_data(tx_data[4]),
    .port4_tx_valid(tx_valid[4]),
    .port4_tx_last(tx_last[4]),
    .port5_clk(port_clk[5]),
    .port5_rst_n(port_rst_n[5]),
    .port5_rx_data(rx_data[5]),
    .port5_rx_valid(rx_valid[5]),
    .port5_rx_last(rx_last[5]),
    .port5_tx_data(tx_data[5]),
    .port5_tx_valid(tx_valid[5]),
    .port5_tx_last(tx_last[5]),
    .port6_clk(port_clk[6]),
    .port6_rst_n(port_rst_n[6]),
    .port6_rx_data(rx_data[6]),
    .port6_rx_valid(rx_valid[6]),
    .port6_rx_last(rx_last[6]),
    .port6_tx_data(tx_data[6]),
    .port6_tx_valid(tx_valid[6]),
    .port6_tx_last(tx_last[6]),
    .port7_clk(port_clk[7]),
    .port7_rst_n(port_rst_n[7]),
    .port7_rx_data(rx_data[7]),
    .port7_rx_valid(rx_valid[7]),
    .port7_rx_last(rx_last[7]),
    .port7_tx_data(tx_data[7]),
    .port7_tx_valid(tx_valid[7]),
    .port7_tx_last(tx_last[7]),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sms_ref_model model;
  sms_random random;
  string test_name;
  int seed;
  int errors;

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void take_model_errors();
    while (model != null && model.messages.size() > 0) begin
      fail(model.messages.pop_front());
    end
  endfunction

  // Clocks
  // Each edge is placed at its exact multiple of the half period and rounded to the 1 ps grid, so
  // periods that are not whole picoseconds keep their mean without drift.
  initial begin : core_clock
    longint edge_count;
    realtime start;
    core_clk = 1'b0;
    wait (clocks_ready);
    start = $realtime + core_phase_ns;
    edge_count = 0;
    forever begin
      edge_count++;
      #(start + edge_count * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_clock
    initial begin
      longint edge_count;
      realtime start;
      port_clk[p] = 1'b0;
      wait (clocks_ready);
      start = $realtime + port_phase_ns[p];
      edge_count = 0;
      forever begin
        edge_count++;
        #(start + edge_count * port_period_ns[p] / 2.0 - $realtime);
        port_clk[p] = ~port_clk[p];
        if (!port_clk[p] && port_clock_stopped[p]) begin
          wait (!port_clock_stopped[p]);
          start = $realtime;
          edge_count = 0;
        end
      end
    end
  end

  initial begin : cfg_clock
    longint edge_count;
    realtime start;
    cfg_clk = 1'b0;
    wait (clocks_ready);
    start = $realtime + cfg_phase_ns;
    edge_count = 0;
    forever begin
      edge_count++;
      #(start + edge_count * CFG_PERIOD_NS / 2.0 - $realtime);
      cfg_clk = ~cfg_clk;
    end
  end

  initial begin : scan_clock
    scan_clk = 1'b0;
    wait (clocks_ready);
    #(3.3);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // Receive links
  // Flits are driven at the falling edge and captured by the tile at the next rising edge, which
  // is the time the model records.
  sms_flit rx_queue [NUM_PORTS][$];
  bit idle_noise [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_driver
    always @(negedge port_clk[p]) begin
      sms_flit item;
      if (rx_queue[p].size() > 0) begin
        item = rx_queue[p].pop_front();
        rx_valid[p] <= item.valid;
        rx_last[p] <= item.last;
        rx_data[p] <= item.data;
        if (item.valid && item.packet != null) begin
          model.rx_flit(item.packet, p, item.index, item.last, $realtime + port_period_ns[p] / 2.0);
        end
      end else begin
        rx_valid[p] <= 1'b0;
        rx_last[p] <= idle_noise[p] ? random.chance(50) : 1'b0;
        rx_data[p] <= idle_noise[p] ? random.next() : 64'h0;
      end
    end
  end

  // Queue a cell on an rx link, with idle cycles inside it when gap_percent is above zero
  task automatic queue_cell(int port, sms_cell packet, int gap_percent = 0);
    sms_flit item;
    for (int k = 0; k < packet.length; k++) begin
      while (gap_percent > 0 && k > 0 && random.chance(gap_percent)) begin
        item = new(random.next(), 1'b0, random.chance(50), null, -1);
        rx_queue[port].push_back(item);
      end
      item = new(packet.flit(k), 1'b1, (k + 1) == packet.last_position, packet, k);
      rx_queue[port].push_back(item);
    end
  endtask

  task automatic queue_idle(int port, int cycles);
    sms_flit item;
    for (int k = 0; k < cycles; k++) begin
      item = new(idle_noise[port] ? random.next() : 64'h0, 1'b0, 1'b0, null, -1);
      rx_queue[port].push_back(item);
    end
  endtask

  // Send a well-formed cell through route entry index of port
  task automatic send_cell(int port, int index, int gap_percent = 0);
    sms_cell packet;
    packet = model.new_cell(port, index);
    queue_cell(port, packet, gap_percent);
  endtask

  function automatic bit rx_busy();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (rx_queue[p].size() > 0) return 1;
    end
    return 0;
  endfunction

  task automatic wait_rx_drained();
    while (rx_busy()) #(20.0);
  endtask

  // Reset state seen at each port clock edge
  int reset_edges [NUM_PORTS];
  int release_edges [NUM_PORTS];
  bit port_reset_pulse [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_reset_view
    always @(posedge port_clk[p]) begin
      if (core_rst_n !== 1'b1 || port_rst_n[p] !== 1'b1) begin
        reset_edges[p] <= reset_edges[p] + 1;
        release_edges[p] <= 0;
      end else begin
        reset_edges[p] <= 0;
        release_edges[p] <= release_edges[p] + 1;
      end
    end

    always @(negedge port_rst_n[p]) port_reset_pulse[p] = 1'b1;
  end

  // Transmit links
  flit_t tx_flits [NUM_PORTS][FLITS_PER_CELL];
  int tx_count [NUM_PORTS];
  realtime tx_start_time [NUM_PORTS];
  int closing_expected [NUM_PORTS];
  int delivered_count [NUM_PORTS];
  bit stream_check [NUM_PORTS];
  bit streaming [NUM_PORTS];
  int stream_cells [NUM_PORTS];
  int idle_cycles [NUM_PORTS];
  int closing_flits [NUM_PORTS];

  typedef struct {
    int source;
    int serial;
    realtime first_time;
  } tx_record_t;
  tx_record_t tx_log [NUM_PORTS][$];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_tx_monitor
    always @(negedge port_clk[p]) begin
      realtime edge_time;
      edge_time = $realtime - port_period_ns[p] / 2.0;

      if (tx_valid[p] !== 1'b0 && tx_valid[p] !== 1'b1) begin
        fail($sformatf("port %0d: tx_valid is %b", p, tx_valid[p]));
      end

      // Quiet in reset
      if (reset_edges[p] >= RESET_EDGES && tx_valid[p] === 1'b1) begin
        fail($sformatf("port %0d: tx_valid high %0d edges into a reset", p, reset_edges[p]));
      end

      // Cell cut by a reset
      if (tx_valid[p] !== 1'b1 && tx_count[p] > 0) begin
        if (reset_edges[p] > 0) begin
          model.tx_fragment(p, tx_flits[p][0], tx_count[p], edge_time);
          closing_expected[p] = (tx_count[p] == FLITS_PER_CELL - 1) ? 2 : 1;
          port_reset_pulse[p] = 1'b0;
          tx_count[p] = 0;
        end else begin
          fail($sformatf("port %0d: tx_valid fell after flit %0d of a cell", p, tx_count[p]));
          tx_count[p] = 0;
        end
      end

      // A port reset clears tx_cell_open, so no closing flit follows it
      if (port_reset_pulse[p]) closing_expected[p] = 0;
      if (closing_expected[p] > 0 && reset_edges[p] == 0 && release_edges[p] > RESET_EDGES + 2 &&
          tx_valid[p] !== 1'b1) begin
        fail($sformatf("port %0d: no closing flit after the core reset", p));
        closing_expected[p] = 0;
      end

      if (tx_valid[p] === 1'b1) begin
        if (closing_expected[p] > 0) begin
          // A 15-flit fragment gets a flit without last ahead of the closing flit
          if (tx_last[p] !== (closing_expected[p] == 1) || tx_data[p] !== 64'h0) begin
            fail($sformatf("port %0d: flit %h last %b after a core reset cut a cell, expected closing flit with last %b",
                           p, tx_data[p], tx_last[p], closing_expected[p] == 1));
          end
          closing_expected[p]--;
          closing_flits[p]++;
        end else begin
          if (tx_count[p] == 0) tx_start_time[p] = edge_time;
          tx_flits[p][tx_count[p]] = tx_data[p];
          tx_count[p]++;
          if (tx_last[p] === 1'b1) begin
            if (tx_count[p] != FLITS_PER_CELL) begin
              fail($sformatf("port %0d: tx_last on flit %0d (flit 1 %h)", p, tx_count[p], tx_flits[p][0]));
            end else begin
              tx_record_t record;
              model.tx_cell(p, tx_flits[p], tx_start_time[p]);
              record.source = int'(tx_flits[p][0][8:6]);
              record.serial = int'(tx_flits[p][0][24:9]);
              record.first_time = tx_start_time[p];
              tx_log[p].push_back(record);
              delivered_count[p]++;
            end
            tx_count[p] = 0;
          end else if (tx_last[p] !== 1'b0) begin
            fail($sformatf("port %0d: tx_last is %b", p, tx_last[p]));
          end else if (tx_count[p] == FLITS_PER_CELL) begin
            fail($sformatf("port %0d: no tx_last on flit 16 (flit 1 %h)", p, tx_flits[p][0]));
            tx_count[p] = 0;
          end
        end
        if (stream_check[p]) streaming[p] = 1'b1;
      end else if (stream_check[p] && streaming[p] && delivered_count[p] < stream_cells[p]) begin
        idle_cycles[p]++;
        if (idle_cycles[p] <= 3) begin
          fail($sformatf("port %0d: idle cycle between cells while %0d more are due", p,
                         stream_cells[p] - delivered_count[p]));
        end
      end
      take_model_errors();
    end
  end

  // Register port
  // The host drives at the falling edge of cfg_clk and samples there, so the tile captures a
  // request at the next rising edge and its acknowledge is seen four samples later.
  bit cfg_timing_exempt;
  int cfg_accesses;

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output realtime request_time,
                            output realtime ack_time, output bit done);
    int edges;
    bit exempt;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    request_time = $realtime;
    exempt = cfg_timing_exempt || core_rst_n !== 1'b1;
    done = 1'b0;
    read_data = 32'h0;
    ack_time = 0;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
      if (core_rst_n !== 1'b1 || cfg_timing_exempt) exempt = 1'b1;
      if (cfg_rst_n !== 1'b1) begin
        cfg_req = 1'b0;
        return;
      end
      if (edges > CFG_TIMEOUT_EDGES) begin
        fail($sformatf("register port: no cfg_ack for address %h", address));
        cfg_req = 1'b0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    if (!exempt && edges != CFG_ACK_EDGES) begin
      fail($sformatf("register port: cfg_ack rose %0d cycles after the request (address %h)", edges, address));
    end
    ack_time = $realtime - CFG_PERIOD_NS / 2.0;
    read_data = cfg_rdata;
    if (write && cfg_rdata !== 32'h0) begin
      fail($sformatf("register port: cfg_rdata %h after a write to %h", cfg_rdata, address));
    end
    cfg_req = 1'b0;
    cfg_write = random.chance(50);
    cfg_addr = 16'(random.next());
    cfg_wdata = 32'(random.next());
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
      if (cfg_rst_n !== 1'b1) break;
      if (edges > CFG_TIMEOUT_EDGES) begin
        fail("register port: cfg_ack stays high");
        break;
      end
    end while (cfg_ack !== 1'b0);
    if (!exempt && cfg_rst_n === 1'b1 && edges != CFG_ACK_EDGES) begin
      fail($sformatf("register port: cfg_ack fell %0d cycles after the request fell", edges));
    end
    done = 1'b1;
    cfg_accesses++;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    realtime request_time;
    realtime ack_time;
    bit done;
    cfg_access(1'b1, address, data, read_data, request_time, ack_time, done);
    if (done && address[15:13] == 3'd0 && address[9:0] < 10'(ROUTE_ENTRIES)) begin
      model.route_written(int'(address[12:10]), int'(address[5:0]), data[3:0], request_time, ack_time);
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    realtime request_time;
    realtime ack_time;
    bit done;
    cfg_access(1'b0, address, 32'h0, data, request_time, ack_time, done);
  endtask

  // Read and compare a register whose value does not depend on traffic
  task automatic reg_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic set_route(int port, int index, int output_port, bit valid = 1'b1);
    reg_write(port_address(port, index), {28'h0, valid, 3'(output_port)});
  endtask

  // Resets
  task automatic pulse_core_reset(real length_ns);
    realtime assert_time;
    assert_time = $realtime;
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    model.core_reset(assert_time, $realtime);
  endtask

  task automatic pulse_port_reset(int port, real length_ns);
    realtime assert_time;
    assert_time = $realtime;
    port_rst_n[port] = 1'b0;
    #(length_ns);
    port_rst_n[port] = 1'b1;
    model.port_reset(port, assert_time, $realtime);
  endtask

  // Power-up: every reset asserted together with the clocks running
  task automatic power_up();
    realtime assert_time;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) port_rst_n[p] = 1'b0;
    assert_time = $realtime;
    clocks_ready = 1'b1;
    #(100.0);
    for (int p = 0; p < NUM_PORTS; p++) port_rst_n[p] = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    model.core_reset(assert_time, $realtime);
    for (int p = 0; p < NUM_PORTS; p++) model.port_reset(p, assert_time, $realtime);
    #(20.0);
  endtask

  // Wait until every rx queue has been sent and the tile has gone quiet
  task automatic wait_quiet(real quiet_ns = 300.0);
    realtime last_activity;
    wait_rx_drained();
    last_activity = $realtime;
    while ($realtime - last_activity < quiet_ns) begin
      #(10.0);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (tx_valid[p] === 1'b1 || tx_count[p] > 0) last_activity = $realtime;
      end
    end
  endtask

  // Idle checks: every counter against the model, and the tile's idle state
  task automatic check_idle();
    count_range_t port_counts [NUM_PORTS][NUM_PORT_COUNTERS];
    count_range_t queue_full [NUM_PORTS];
    logic [31:0] value;
    longint rx_total;
    longint written_total;
    longint queue_full_total;
    string names [NUM_PORT_COUNTERS];

    names[COUNT_RX_CELLS] = "RX_CELLS";
    names[COUNT_RX_DROP_FRAMING] = "RX_DROP_FRAMING";
    names[COUNT_RX_DROP_ROUTE] = "RX_DROP_ROUTE";
    names[COUNT_RX_DROP_NO_BUFFER] = "RX_DROP_NO_BUFFER";
    names[COUNT_TX_CELLS] = "TX_CELLS";
    names[COUNT_TX_DISCARDED] = "TX_DISCARDED";

    model.apply_resets();
    model.check_rx_in_reset(RESET_EDGES * 1.21);
    void'(model.missing_cells(8));
    take_model_errors();
    model.expected_counts(port_counts, queue_full);

    rx_total = 0;
    written_total = 0;
    queue_full_total = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < NUM_PORT_COUNTERS; c++) begin
        reg_read(port_address(p, int'(REG_RX_CELLS) + c), value);
        if (longint'(value) < port_counts[p][c].low || longint'(value) > port_counts[p][c].high) begin
          if (port_counts[p][c].low == port_counts[p][c].high) begin
            fail($sformatf("port %0d %s is %0d, expected %0d", p, names[c], value, port_counts[p][c].low));
          end else begin
            fail($sformatf("port %0d %s is %0d, expected %0d to %0d", p, names[c], value, port_counts[p][c].low,
                           port_counts[p][c].high));
          end
        end
        if (c == COUNT_RX_CELLS) rx_total += value;
        if (c == COUNT_TX_CELLS || c == COUNT_TX_DISCARDED) written_total += value;
      end
      reg_read(port_address(p, int'(REG_STATUS)), value);
      if (value !== {23'h0, !port_rst_n[p], 8'h0}) begin
        fail($sformatf("port %0d STATUS is %h when idle", p, value));
      end
    end

    for (int o = 0; o < NUM_PORTS; o++) begin
      reg_read(tile_address(int'(REG_DROP_QUEUE_FULL_BASE) + o), value);
      if (longint'(value) < queue_full[o].low || longint'(value) > queue_full[o].high) begin
        fail($sformatf("DROP_QUEUE_FULL[%0d] is %0d, expected %0d to %0d", o, value, queue_full[o].low,
                       queue_full[o].high));
      end
      queue_full_total += value;
      reg_check(tile_address(int'(REG_QUEUE_LENGTH_BASE) + o), 32'h0, $sformatf("QUEUE_LENGTH[%0d]", o));
      reg_check(tile_address(int'(REG_CREDITS_BASE) + o), 32'(CELL_BUFFERS), $sformatf("CREDITS[%0d]", o));
    end
    reg_check(tile_address(int'(REG_FREE_CELLS)), 32'(NUM_CELLS), "FREE_CELLS");
    reg_check(tile_address(int'(REG_ID)), TILE_ID, "ID");

    // Every cell offered to the store was read out or discarded at a full queue
    if (rx_total != written_total + queue_full_total) begin
      fail($sformatf("RX_CELLS sum %0d, but TX_CELLS + TX_DISCARDED %0d and DROP_QUEUE_FULL %0d", rx_total,
                     written_total, queue_full_total));
    end
    take_model_errors();
  endtask

  // Routes used by a test: entry o of every port selects output o
  task automatic set_direct_routes(int ports_mask = 8'hFF, int outputs_mask = 8'hFF);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!ports_mask[p]) continue;
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (outputs_mask[o]) set_route(p, o, o);
      end
    end
  endtask

  // Throughput of one output over whole cells from one source with sequence numbers in a range
  function automatic real output_rate_gbps(int port, int source, int first_sequence, int last_sequence);
    realtime start;
    realtime stop;
    int cells;
    start = -1;
    stop = -1;
    cells = 0;
    foreach (tx_log[port][k]) begin
      if (tx_log[port][k].source != source) continue;
      if (tx_log[port][k].serial == first_sequence) start = tx_log[port][k].first_time;
      if (tx_log[port][k].serial >= first_sequence && tx_log[port][k].serial < last_sequence) cells++;
      if (tx_log[port][k].serial == last_sequence) stop = tx_log[port][k].first_time;
    end
    if (start < 0 || stop <= start || cells != last_sequence - first_sequence) return 0.0;
    return cells * real'(CELL_BITS) / (stop - start);
  endfunction

  // Full load. Outputs 0 to 3 first take two inputs each, then outputs 4 to 7 do for half as
  // long, which leaves about BACKLOG cells queued for every output. Then every input sends to the
  // output p ^ 4, which loads each output at exactly its line rate. The queues stay non-empty
  // from the first cell to the last, so an idle cycle on any tx link is a fault, and the
  // throughput is measured over the steady part of the permutation phase.
  task automatic test_workload();
    localparam int BACKLOG = 5;
    localparam int STEADY = 24;
    localparam int SKIP = 2;
    real total;
    real rate;

    for (int p = 0; p < NUM_PORTS; p++) begin
      set_route(p, p % 4, p % 4);
      set_route(p, 4 + p % 4, 4 + p % 4);
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      stream_check[o] = 1'b1;
      stream_cells[o] = 2 * BACKLOG * ((o < 4) ? 2 : 1) + STEADY;
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 2 * BACKLOG; k++) send_cell(p, p % 4);
      for (int k = 0; k < BACKLOG; k++) send_cell(p, 4 + p % 4);
      for (int k = 0; k < STEADY; k++) send_cell(p, p ^ 4);
    end
    wait_quiet();

    total = 0.0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      rate = output_rate_gbps(o, o ^ 4, 3 * BACKLOG + SKIP, 3 * BACKLOG + STEADY - 1);
      if (rate == 0.0) fail($sformatf("output %0d: no steady window of whole cells", o));
      total += rate;
      $display("output %0d: %0d cells, %.3f Gb/s", o, delivered_count[o], rate);
    end
    $display("FIGURE throughput_gbps %.2f", total);
  endtask

  // Main
  initial begin : main
    real period;
    logic [63:0] salt;

    errors = 0;
    cfg_accesses = 0;
    clocks_ready = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.941;
    core_period_ns = period;
    salt = mix64(64'(seed) ^ 64'h5353_4D54_4200_0000);
    random = new(salt);
    model = new(salt);

    // Ports at nominal and at +-100 ppm, with phases that spread the edges
    for (int p = 0; p < NUM_PORTS; p++) begin
      case (p % 3)
        0: port_period_ns[p] = PORT_NOMINAL_NS;
        1: port_period_ns[p] = PORT_FAST_NS;
        default: port_period_ns[p] = PORT_SLOW_NS;
      endcase
      port_phase_ns[p] = 0.137 * p;
      port_clock_stopped[p] = 1'b0;
      idle_noise[p] = 1'b0;
      reset_edges[p] = 0;
      release_edges[p] = 0;
      port_reset_pulse[p] = 1'b0;
      tx_count[p] = 0;
      closing_expected[p] = 0;
      delivered_count[p] = 0;
      stream_check[p] = 1'b0;
      streaming[p] = 1'b0;
      stream_cells[p] = 0;
      idle_cycles[p] = 0;
      closing_flits[p] = 0;
      rx_valid[p] = 1'b0;
      rx_last[p] = 1'b0;
      rx_data[p] = 64'h0;
    end
    core_phase_ns = 0.05;
    cfg_phase_ns = 0.71;
    if (test_name != "workload") begin
      core_phase_ns = random.below(941) / 1000.0;
      cfg_phase_ns = random.below(10000) / 1000.0;
      for (int p = 0; p < NUM_PORTS; p++) port_phase_ns[p] = random.below(1200) / 1000.0;
    end

    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 16'h0;
    cfg_wdata = 32'h0;
    cfg_timing_exempt = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 18'h0;

    $timeformat(-9, 3, " ns", 0);
    $display("test %s seed %0d core period %.4f ns", test_name, seed, core_period_ns);
    power_up();

    case (test_name)
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    check_idle();
    if (scan_out !== 18'h0) fail($sformatf("scan_out is %h in functional mode", scan_out));
    $display("cells delivered %0d, register accesses %0d, time %0t", delivered_total(), cfg_accesses, $realtime);
    finish_run();
  end

  function automatic int delivered_total();
    int total;
    total = 0;
    for (int p = 0; p < NUM_PORTS; p++) total += delivered_count[p];
    return total;
  endfunction

  task automatic finish_run();
    take_model_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("test %s failed", test_name);
    end
    $finish(0);
  endtask

  // Watchdog
  real watchdog_ns;
  initial begin : watchdog
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 60000.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end

endmodule
