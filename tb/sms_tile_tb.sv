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
  bit clocks_ready = 1'b0;

  // Outputs are judged only once the power-up reset has acted, since flops start at random
  // values in gate-level runs
  bit outputs_valid = 1'b0;
  bit port_clock_stopped [NUM_PORTS];
  bit core_clock_stopped;
  bit cfg_clock_stopped;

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
  string also_name;
  int seed;
  int errors;

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void take_model_errors();
    if (model == null) return;
    while (model.messages.size() > 0) fail(model.messages.pop_front());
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
      if (!core_clk && core_clock_stopped) begin
        wait (!core_clock_stopped);
        start = $realtime;
        edge_count = 0;
      end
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
      if (!cfg_clk && cfg_clock_stopped) begin
        wait (!cfg_clock_stopped);
        start = $realtime;
        edge_count = 0;
      end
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

  // The link partner resets with port_rst_n. It abandons the cell it was sending, sends only
  // whole cells that end before the release (the tile must ignore them), and starts again with
  // flit 1 of a cell at the RESET_EDGES-th edge after the release.
  realtime link_release_time [NUM_PORTS];
  int port_release_edges [NUM_PORTS];
  bit link_in_reset [NUM_PORTS];
  sms_cell link_packet [NUM_PORTS];

  // The simulator may evaluate both sides of || and &&, so the queue front is only read here
  function automatic int front_index(int port);
    if (rx_queue[port].size() == 0) return -2;
    return rx_queue[port][0].index;
  endfunction

  function automatic bit front_of_packet(int port, sms_cell packet);
    if (rx_queue[port].size() == 0 || packet == null) return 0;
    return rx_queue[port][0].packet == packet || rx_queue[port][0].packet == null;
  endfunction

  function automatic bit front_cell_fits(int port);
    sms_flit first;
    if (rx_queue[port].size() == 0) return 0;
    first = rx_queue[port][0];
    if (first.packet == null) return 0;
    if (first.index != 0) return 0;
    foreach (rx_queue[port][k]) begin
      if (rx_queue[port][k].packet == first.packet && rx_queue[port][k].index == first.packet.length - 1) begin
        return $realtime + (k + 2) * port_period_ns[port] < link_release_time[port];
      end
    end
    return 0;
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_driver
    always @(posedge port_clk[p]) begin
      if (port_rst_n[p] !== 1'b1) port_release_edges[p] <= 0;
      else port_release_edges[p] <= port_release_edges[p] + 1;
    end

    always @(negedge port_clk[p]) begin
      sms_flit item;
      bit send;
      send = rx_queue[p].size() > 0;
      if (port_rst_n[p] !== 1'b1) begin
        if (!link_in_reset[p]) begin
          link_in_reset[p] = 1'b1;
          model.link_reset(p);
          while (front_of_packet(p, link_packet[p])) void'(rx_queue[p].pop_front());
        end
        send = front_cell_fits(p) || front_index(p) >= 1 || front_index(p) == -1;
      end else begin
        link_in_reset[p] = 1'b0;
        if (port_release_edges[p] + 1 < RESET_EDGES && front_index(p) <= 0) begin
          send = 1'b0;
        end
      end
      if (send) begin
        item = rx_queue[p].pop_front();
        if (item.packet != null) link_packet[p] = item.packet;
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

  // Queue count flits of a cell from flit first on, so that the rest can follow later
  task automatic queue_flits(int port, sms_cell packet, int first, int count);
    sms_flit item;
    for (int k = first; k < first + count; k++) begin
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
  realtime port_reset_time [NUM_PORTS];
  realtime cut_time [NUM_PORTS];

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

    always @(negedge port_rst_n[p]) port_reset_time[p] = $realtime;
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
  int core_cut_lengths [FLITS_PER_CELL];
  int last_cut_length [NUM_PORTS];

  typedef struct {
    int source;
    int serial;
    realtime first_time;
  } tx_record_t;
  tx_record_t tx_log [NUM_PORTS][$];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_tx_monitor
    always @(negedge port_clk[p]) if (outputs_valid) begin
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
          cut_time[p] = $realtime;
          if (port_rst_n[p] !== 1'b1 || $realtime - port_reset_time[p] < 2 * RESET_EDGES * port_period_ns[p]) begin
            closing_expected[p] = 0;
          end else begin
            core_cut_lengths[tx_count[p]]++;
            last_cut_length[p] = tx_count[p];
          end
          tx_count[p] = 0;
        end else begin
          fail($sformatf("port %0d: tx_valid fell after flit %0d of a cell", p, tx_count[p]));
          tx_count[p] = 0;
        end
      end

      // A port reset clears tx_cell_open, so no closing flit follows it
      if (port_reset_time[p] > cut_time[p]) closing_expected[p] = 0;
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
              record.source = flit_source(tx_flits[p][0], 0);
              record.serial = flit_serial(tx_flits[p][0], 0);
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
  int cfg_accesses;
  realtime core_reset_time;

  always @(negedge core_rst_n) core_reset_time = $realtime;

  // A route write that a cfg reset cut leaves its model entry open until it is read back
  int route_change;

  function automatic bit route_address(logic [15:0] address);
    return address[15:13] == 3'd0 && address[9:0] < 10'(ROUTE_ENTRIES);
  endfunction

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
    if (write && route_address(address)) begin
      route_change = model.route_request(int'(address[12:10]), int'(address[5:0]), data[3:0], request_time);
    end
    exempt = core_rst_n !== 1'b1 || $realtime - cfg_release_time < 6 * CFG_PERIOD_NS;
    done = 1'b0;
    read_data = 32'h0;
    ack_time = 0;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
      if (core_rst_n !== 1'b1) exempt = 1'b1;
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
    if (core_reset_time > request_time - CFG_PERIOD_NS) exempt = 1'b1;
    if (!exempt && edges != CFG_ACK_EDGES) begin
      fail($sformatf("register port: cfg_ack rose %0d cycles after the request (address %h)", edges, address));
    end
    ack_time = $realtime - CFG_PERIOD_NS / 2.0;
    if (write && route_address(address)) model.route_ack(int'(address[12:10]), int'(address[5:0]), route_change, ack_time);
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
    if (cfg_rst_n === 1'b1 && cfg_rdata !== read_data) begin
      fail($sformatf("register port: cfg_rdata changed from %h to %h before the next access", read_data, cfg_rdata));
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

  // Read a register whose value the model holds without traffic
  task automatic reg_check_model(logic [15:0] address, string what);
    logic [31:0] expected;
    if (!model.register_value(address, expected)) begin
      fail($sformatf("%s at %h has no value in the model", what, address));
      return;
    end
    reg_check(address, expected, what);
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
    link_release_time[port] = $realtime + length_ns;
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
    #(50.0);
    // Every reset synchronizer has now seen its reset, so the design's assertions hold
    $asserton;
    outputs_valid = 1'b1;
    #(50.0);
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

  // Link clocks can be parked low while the links are idle, which keeps long register sequences
  // short in simulation. The tile sees a stopped link clock as a link with no traffic.
  task automatic park_links(int mask = 8'hFF);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (mask[p]) port_clock_stopped[p] = 1'b1;
    end
    #(2.0 * PORT_SLOW_NS);
  endtask

  task automatic run_links(int mask = 8'hFF);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (mask[p]) port_clock_stopped[p] = 1'b0;
    end
    #(2.0 * PORT_SLOW_NS);
  endtask

  task automatic send_cells(int port, int index, int count, int gap_percent = 0);
    for (int k = 0; k < count; k++) send_cell(port, index, gap_percent);
  endtask

  // Expect output to send count more cells without an idle cycle once it starts
  function automatic void expect_stream(int output_port, int count);
    stream_check[output_port] = 1'b1;
    streaming[output_port] = 1'b0;
    stream_cells[output_port] = delivered_count[output_port] + count;
  endfunction

  // Malformed cells
  task automatic send_early_last(int port, int index, int length);
    sms_cell packet;
    packet = model.new_cell(port, index);
    packet.length = length;
    packet.last_position = length;
    queue_cell(port, packet);
  endtask

  task automatic send_missing_last(int port, int index, int length);
    sms_cell packet;
    packet = model.new_cell(port, index);
    packet.length = length;
    packet.last_position = 0;
    queue_cell(port, packet);
  endtask

  task automatic send_late_last(int port, int index, int length);
    sms_cell packet;
    packet = model.new_cell(port, index);
    packet.length = length;
    packet.last_position = length;
    queue_cell(port, packet);
  endtask

  // Backlog phase of the workload: outputs 0 to 3 take two inputs each, then outputs 4 to 7 do
  // for half as long, which leaves about backlog cells queued for every output
  task automatic send_backlog(int backlog);
    for (int p = 0; p < NUM_PORTS; p++) begin
      send_cells(p, p % 4, 2 * backlog);
      send_cells(p, 4 + p % 4, backlog);
    end
  endtask

  task automatic set_backlog_routes();
    for (int p = 0; p < NUM_PORTS; p++) begin
      set_route(p, p % 4, p % 4);
      set_route(p, 4 + p % 4, 4 + p % 4);
    end
  endtask

  // Throughput of one output over whole cells from one source with serial numbers in a range
  function automatic real output_rate_gbps(int port, int source, int first_serial, int last_serial);
    realtime start;
    realtime stop;
    int cells;
    start = -1;
    stop = -1;
    cells = 0;
    foreach (tx_log[port][k]) begin
      if (tx_log[port][k].source != source) continue;
      if (tx_log[port][k].serial == first_serial) start = tx_log[port][k].first_time;
      if (tx_log[port][k].serial >= first_serial && tx_log[port][k].serial < last_serial) cells++;
      if (tx_log[port][k].serial == last_serial) stop = tx_log[port][k].first_time;
    end
    if (start < 0 || stop <= start || cells != last_serial - first_serial) return 0.0;
    return cells * real'(CELL_BITS) / (stop - start);
  endfunction

  // Full load. After the backlog phase every input sends to output p ^ 4, which loads each
  // output at exactly its line rate. The queues stay non-empty from the first cell to the last,
  // so an idle cycle on any tx link is a fault, and the throughput is measured over the steady
  // part of the permutation phase.
  task automatic test_workload();
    localparam int BACKLOG = 5;
    localparam int STEADY = 24;
    localparam int SKIP = 2;
    real total;
    real rate;

    set_backlog_routes();
    run_links();
    for (int o = 0; o < NUM_PORTS; o++) expect_stream(o, 2 * BACKLOG * ((o < 4) ? 2 : 1) + STEADY);
    $display("FIGURE workload_start_ns %.1f", $realtime);
    send_backlog(BACKLOG);
    for (int p = 0; p < NUM_PORTS; p++) send_cells(p, p ^ 4, STEADY);
    wait_quiet(100.0);
    $display("FIGURE workload_end_ns %.1f", $realtime);

    total = 0.0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      rate = output_rate_gbps(o, o ^ 4, 3 * BACKLOG + SKIP, 3 * BACKLOG + STEADY - 1);
      if (rate == 0.0) fail($sformatf("output %0d: no steady window of whole cells", o));
      total += rate;
      $display("output %0d: %0d cells, %.3f Gb/s", o, delivered_count[o], rate);
    end
    $display("FIGURE throughput_gbps %.2f", total);
  endtask

  // Random traffic: random routes and loads, gaps between and inside cells, noise on idle
  // cycles, and a few malformed cells and cells with an invalid route
  task automatic test_random();
    localparam int CELLS = 24;
    int load [NUM_PORTS];
    int gaps [NUM_PORTS];

    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < 3; i++) set_route(p, i, random.below(NUM_PORTS));
    end
    run_links();
    for (int p = 0; p < NUM_PORTS; p++) begin
      idle_noise[p] = 1'b1;
      load[p] = random.range(40, 100);
      gaps[p] = random.range(0, 15);
    end
    for (int k = 0; k < CELLS; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        int choice;
        choice = random.below(100);
        if (choice < 4) send_early_last(p, random.below(3), random.range(1, 15));
        else if (choice < 6) send_missing_last(p, random.below(3), random.range(16, 20));
        else if (choice < 8) send_late_last(p, random.below(3), random.range(17, 20));
        else if (choice < 12) send_cell(p, 3 + random.below(61), gaps[p]);
        else send_cell(p, random.below(3), gaps[p]);
        if (!random.chance(load[p])) queue_idle(p, random.range(1, 24));
      end
    end
    wait_quiet();
  endtask

  // Outputs 0 to 3 at 200% until their queues and the free cells run out, then cells for the
  // other outputs wait or are dropped for no buffer. Afterwards the clocks of ports 4 to 7 stop
  // while ports 0 to 3 send to them, which fills their egress buffers and queues and the whole
  // store exactly and discards the rest at the full queues. Their resets then drain them without
  // a clock, in the middle of a cell that found no ingress buffer. Last, every output clock stops
  // in mid-cell while its egress FIFO fills.
  task automatic test_oversubscribe();
    localparam int CELLS = 84;
    localparam int STOPPED_CELLS = 70;
    logic [31:0] value;
    logic [31:0] queue_full_before [NUM_PORTS];
    logic [31:0] discarded_before [NUM_PORTS];
    logic [31:0] sent_before [NUM_PORTS];
    logic [31:0] no_buffer_before;
    logic [31:0] framing_before;
    logic [31:0] route_before;
    logic [31:0] cells_before;
    sms_cell waiting [CELL_BUFFERS];
    sms_cell late_cell;
    int held;

    for (int p = 0; p < NUM_PORTS; p++) set_route(p, p % 4, p % 4);
    for (int p = 4; p < NUM_PORTS; p++) set_route(p, 4 + (p + 1) % 4, 4 + (p + 1) % 4);
    for (int p = 0; p < 4; p++) set_route(p, 4 + p, 4 + p);
    model.allow_no_buffer = 1'b1;
    model.allow_queue_full = 1'b1;
    run_links();

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p < 4) begin
        send_cells(p, p % 4, CELLS);
      end else begin
        send_cells(p, p % 4, CELLS - 14);
        send_cells(p, 4 + (p + 1) % 4, 4);
        send_cells(p, p % 4, 10);
      end
    end

    // The store fills after about 67 cell times
    #(1350.0);
    reg_read(tile_address(int'(REG_FREE_CELLS)), value);
    $display("FREE_CELLS %0d at saturation", value);
    if (value > 12) fail($sformatf("FREE_CELLS is %0d with every queue of outputs 0 to 3 full", value));
    for (int o = 0; o < 2; o++) begin
      reg_read(tile_address(int'(REG_QUEUE_LENGTH_BASE) + o), value);
      $display("QUEUE_LENGTH[%0d] %0d at saturation", o, value);
      if (value < 52 || value > QUEUE_DEPTH) fail($sformatf("QUEUE_LENGTH[%0d] is %0d at saturation", o, value));
    end
    wait_quiet(100.0);

    // Stopped output clocks
    park_links();
    for (int o = 4; o < NUM_PORTS; o++) begin
      reg_read(tile_address(int'(REG_DROP_QUEUE_FULL_BASE) + o), queue_full_before[o]);
      reg_read(port_address(o, int'(REG_TX_DISCARDED)), discarded_before[o]);
      reg_read(port_address(o, int'(REG_TX_CELLS)), sent_before[o]);
    end
    run_links(8'h0F);
    for (int p = 0; p < 4; p++) send_cells(p, 4 + p, STOPPED_CELLS);
    wait_rx_drained();
    #(100.0);
    park_links(8'h0F);
    held = CELL_BUFFERS + EGRESS_FIFO_DEPTH / FLITS_PER_CELL;
    reg_check(tile_address(int'(REG_FREE_CELLS)), 32'h0, "FREE_CELLS with four outputs stopped and full");
    for (int o = 4; o < NUM_PORTS; o++) begin
      reg_check(tile_address(int'(REG_QUEUE_LENGTH_BASE) + o), QUEUE_DEPTH, "QUEUE_LENGTH of a stopped output");
      reg_check(tile_address(int'(REG_CREDITS_BASE) + o), 32'h0, "CREDITS of a stopped output");
      reg_check(tile_address(int'(REG_DROP_QUEUE_FULL_BASE) + o),
                queue_full_before[o] + STOPPED_CELLS - QUEUE_DEPTH - held, "DROP_QUEUE_FULL of a stopped output");
      reg_check(port_address(o, int'(REG_TX_CELLS)), sent_before[o] + EGRESS_FIFO_DEPTH / FLITS_PER_CELL,
                "TX_CELLS of a stopped output");
    end

    // With the store full, a cell for a running output waits on the write bus and holds its
    // ingress buffer, so after CELL_BUFFERS cells every further cell of that input finds no
    // buffer. No buffer takes priority over an invalid route, and framing over no buffer.
    reg_read(port_address(0, int'(REG_RX_DROP_NO_BUFFER)), no_buffer_before);
    reg_read(port_address(0, int'(REG_RX_DROP_FRAMING)), framing_before);
    reg_read(port_address(0, int'(REG_RX_DROP_ROUTE)), route_before);
    run_links(8'h01);
    send_cells(0, 0, CELL_BUFFERS);
    send_cell(0, 0);
    send_cell(0, 50);
    send_early_last(0, 0, 5);
    send_cell(0, 0);
    wait_rx_drained();
    #(60.0);
    reg_check(port_address(0, int'(REG_STATUS)), 32'(CELL_BUFFERS), "STATUS with every ingress buffer waiting");
    reg_check(port_address(0, int'(REG_RX_DROP_NO_BUFFER)), no_buffer_before + 3, "RX_DROP_NO_BUFFER with the store full");
    reg_check(port_address(0, int'(REG_RX_DROP_FRAMING)), framing_before + 1, "RX_DROP_FRAMING with the store full");
    reg_check(port_address(0, int'(REG_RX_DROP_ROUTE)), route_before, "RX_DROP_ROUTE with the store full");

    // A waiting cell keeps its output while later cells are looked up. Input 3 fills its buffers
    // with cells for output 3, and a cell for output 7 then finds no buffer. Buffers are taken in
    // ring order from RX_CELLS, so one cell discarded at the full queue of output 7 keeps the
    // first waiting cell, which is offered at once, out of buffer 0.
    reg_read(port_address(3, int'(REG_RX_CELLS)), value);
    reg_read(port_address(3, int'(REG_RX_DROP_NO_BUFFER)), no_buffer_before);
    run_links(8'h09);
    if (value % CELL_BUFFERS == 0) send_cell(3, 4 + 3);
    queue_idle(3, 40);
    foreach (waiting[k]) begin
      waiting[k] = model.new_cell(3, 3);
      queue_cell(3, waiting[k]);
    end
    send_cell(3, 4 + 3);
    wait_rx_drained();
    #(60.0);
    reg_check(port_address(3, int'(REG_STATUS)), 32'(CELL_BUFFERS), "STATUS of input 3 with every ingress buffer waiting");
    reg_check(port_address(3, int'(REG_RX_DROP_NO_BUFFER)), no_buffer_before + 1,
              "RX_DROP_NO_BUFFER of input 3 with the store full");

    // Flit 1 of the next cell on input 0 arrives while every buffer of that input still waits,
    // and the other 15 flits only once the drain below has let the waiting cells into the
    // store. The cell must still be dropped whole and counted once for no buffer, and the cell
    // behind it taken.
    reg_read(port_address(0, int'(REG_RX_CELLS)), cells_before);
    reg_read(port_address(0, int'(REG_RX_DROP_NO_BUFFER)), no_buffer_before);
    late_cell = model.new_cell(0, 0);
    queue_flits(0, late_cell, 0, 1);

    // Flit 1 must pass the link stages and the ingress FIFO before the drain frees a buffer
    #(40.0);

    // Their resets drain them without a clock, and the clocks then run for the minimum length
    pulse_stopped_port_reset(8'hF0);
    queue_flits(0, late_cell, 1, FLITS_PER_CELL - 1);
    send_cell(0, 0);
    wait_quiet(60.0);
    park_links(8'h09);
    if (late_cell.delivered) begin
      fail($sformatf("%s found no ingress buffer at flit 1 and was sent at output %0d", late_cell.name(),
                     late_cell.delivered_output));
    end
    reg_check(port_address(0, int'(REG_RX_DROP_NO_BUFFER)), no_buffer_before + 1,
              "RX_DROP_NO_BUFFER after buffers freed inside a cell");
    reg_check(port_address(0, int'(REG_RX_CELLS)), cells_before + 1, "RX_CELLS after buffers freed inside a cell");
    foreach (waiting[k]) begin
      if (!waiting[k].delivered || waiting[k].delivered_output != 3) begin
        fail($sformatf("%s waited on the write bus for output 3 and was %s", waiting[k].name(),
                       waiting[k].delivered ? $sformatf("sent at output %0d", waiting[k].delivered_output) :
                       "not sent"));
      end
    end
    for (int o = 4; o < NUM_PORTS; o++) begin
      reg_check(port_address(o, int'(REG_TX_DISCARDED)), discarded_before[o] + QUEUE_DEPTH + CELL_BUFFERS,
                "TX_DISCARDED of a stopped output after its reset");
    end
    reg_check(tile_address(int'(REG_FREE_CELLS)), 32'(NUM_CELLS), "FREE_CELLS after the stopped outputs drained");

    // Output clocks stopped in mid-cell, half of the outputs at a time
    stop_outputs_mid_cell(0);
    stop_outputs_mid_cell(4);
  endtask

  // Inputs of the other half build a backlog for outputs first to first + 3, whose clocks then
  // stop for 30 ns after each flit position of a cell while the egress FIFO fills behind them.
  // Every cell must leave whole at its output.
  task automatic stop_outputs_mid_cell(int first);
    localparam int CELLS = 10;
    sms_cell sent [4][CELLS];
    int outputs;

    outputs = 8'h0F << first;
    park_links();
    run_links(8'hFF & ~outputs);
    for (int k = 0; k < CELLS; k++) begin
      for (int o = 0; o < 4; o++) begin
        int input_port;
        input_port = (first + o) ^ 4;
        sent[o][k] = model.new_cell(input_port, (input_port < 4) ? 4 + input_port : input_port % 4);
        queue_cell(input_port, sent[o][k]);
      end
    end
    #(100.0);
    run_links(outputs);
    fork
      pause_each_flit(first);
      pause_each_flit(first + 1);
      pause_each_flit(first + 2);
      pause_each_flit(first + 3);
    join
    wait_quiet(60.0);
    park_links();
    foreach (sent[o, k]) begin
      if (!sent[o][k].delivered || sent[o][k].delivered_output != first + o) begin
        fail($sformatf("%s for output %0d was %s with output clocks stopped in mid-cell", sent[o][k].name(),
                       first + o, sent[o][k].delivered ? $sformatf("sent at output %0d", sent[o][k].delivered_output) :
                       "not sent"));
      end
    end
  endtask

  task automatic pause_each_flit(int port);
    for (int k = 1; k <= FLITS_PER_CELL; k++) begin
      wait (tx_count[port] == k % FLITS_PER_CELL);
      port_clock_stopped[port] = 1'b1;
      #(30.0);
      port_clock_stopped[port] = 1'b0;
    end
  endtask

  task automatic pulse_stopped_port_reset(int mask);
    realtime assert_time;
    assert_time = $realtime;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (mask[p]) port_rst_n[p] = 1'b0;
    end
    #(600.0);
    run_links(mask);
    #(PORT_RESET_NS);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (mask[p]) begin
        port_rst_n[p] = 1'b1;
        model.port_reset(p, assert_time, $realtime);
      end
    end
    #(20.0);
    park_links(mask);
  endtask

  // Framing errors and invalid routes, each counted once by the first reason that applies
  task automatic test_errors();
    int order [12];

    for (int p = 0; p < NUM_PORTS; p++) begin
      set_route(p, 1, (p + 1) % NUM_PORTS);
      set_route(p, 2, (p + 2) % NUM_PORTS);
    end
    run_links();
    for (int p = 0; p < NUM_PORTS; p++) idle_noise[p] = 1'b1;

    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 12; k++) order[k] = k;
      for (int k = 11; k > 0; k--) begin
        int j;
        int t;
        j = random.below(k + 1);
        t = order[k];
        order[k] = order[j];
        order[j] = t;
      end
      send_cell(p, 1);
      for (int k = 0; k < 12; k++) begin
        case (order[k])
          0: send_early_last(p, 1, 1);
          1: send_early_last(p, 2, 15);
          2: send_early_last(p, 1, random.range(2, 14));
          3: begin
            // A missing last takes the next cell with it, counted once
            send_missing_last(p, 2, 16);
            send_cell(p, 1);
          end
          4: send_late_last(p, 1, random.range(17, 24));
          5: send_cell(p, 0);
          6: send_cell(p, 63);
          7: send_early_last(p, 0, 7);
          8: send_cell(p, 2, 40);
          9: begin
            send_missing_last(p, 1, 16);
            send_early_last(p, 2, 3);
          end
          10: send_cell(p, 32 + p);
          default: send_missing_last(p, 0, 20);
        endcase
        send_cell(p, 1 + random.below(2));
        queue_idle(p, random.below(6));
      end

      // End on a late last through a valid route. Its buffer is given up at flit 16, and once
      // the tail is dropped STATUS must count no ingress buffer.
      send_late_last(p, 1 + random.below(2), random.range(17, 24));
    end
    wait_quiet();

    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_check(port_address(p, int'(REG_STATUS)), 32'h0, "STATUS after a late last");
    end
  endtask

  // Route-table writes during traffic
  task automatic test_route_update();
    localparam int CELLS = 40;
    localparam int WRITES = 12;
    logic [31:0] first_count;
    logic [31:0] second_count;

    for (int p = 0; p < NUM_PORTS; p++) begin
      set_route(p, 0, (p + 1) % NUM_PORTS);
      set_route(p, 1, (p + 5) % NUM_PORTS);
    end
    model.allow_queue_full = 1'b1;
    model.allow_no_buffer = 1'b1;
    run_links();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < CELLS; k++) begin
        send_cell(p, random.below(2));
        if (random.chance(30)) queue_idle(p, random.range(1, 8));
      end
    end

    for (int w = 0; w < WRITES; w++) begin
      int port;
      port = random.below(NUM_PORTS);
      if (random.chance(25)) set_route(port, random.below(2), 0, 1'b0);
      else set_route(port, random.below(2), random.below(NUM_PORTS));
      if (w % 4 == 3) begin
        reg_read(port_address(port, int'(REG_RX_CELLS)), first_count);
        reg_read(port_address(port, int'(REG_RX_CELLS)), second_count);
        if (second_count < first_count) begin
          fail($sformatf("port %0d RX_CELLS fell from %0d to %0d during traffic", port, first_count, second_count));
        end
      end
    end
    wait_quiet();
  endtask

  // Register map: reset values, read-only and unmapped addresses, address and data decode
  task automatic test_registers();
    int walk [8];
    logic [31:0] value;
    logic [15:0] unmapped [$];

    walk = '{0, 1, 2, 4, 8, 16, 32, 63};

    // Route reset values across the address bits
    foreach (walk[k]) begin
      reg_check_model(port_address(0, walk[k]), "ROUTE reset value");
      reg_check_model(port_address(7, walk[k]), "ROUTE reset value");
    end
    for (int p = 1; p < NUM_PORTS - 1; p++) reg_check_model(port_address(p, 63), "ROUTE reset value");

    // Data bits, then one entry per port to check the port decode
    reg_write(port_address(3, 21), 32'hFFFF_FFFF);
    reg_check(port_address(3, 21), 32'h0000_000F, "ROUTE with every bit written");
    reg_write(port_address(3, 21), 32'hFFFF_FFF5);
    reg_check(port_address(3, 21), 32'h0000_0005, "ROUTE");
    reg_write(port_address(3, 21), 32'h0000_000A);
    reg_check(port_address(3, 21), 32'h0000_000A, "ROUTE");
    for (int p = 0; p < NUM_PORTS; p++) reg_write(port_address(p, walk[p]), {28'h0, 4'(p + 8)});
    for (int p = 0; p < NUM_PORTS; p++) reg_check(port_address(p, walk[p]), {28'h0, 4'(p + 8)}, "ROUTE");
    reg_check_model(port_address(2, 63), "ROUTE of another entry");
    reg_check_model(port_address(4, 2), "ROUTE of another port");
    reg_write(port_address(3, 21), 32'h0);

    // Unmapped partition offsets read 0 and ignore writes, also where they alias a route entry
    unmapped = '{16'h0040, 16'h00FF, 16'h0107, 16'h01FF, 16'h0200, 16'h0300, 16'h03FF};
    foreach (unmapped[k]) begin
      reg_write(16'h1400 | unmapped[k], 32'hFFFF_FFFF);
      reg_check_model(16'h1400 | unmapped[k], "unmapped partition register");
    end
    reg_check_model(port_address(5, 0), "ROUTE[0] after writes to unmapped offsets");
    reg_check_model(port_address(5, 63), "ROUTE[63] after writes to unmapped offsets");

    // Tile registers: read-only ones ignore writes, unmapped ones read 0
    reg_write(tile_address(int'(REG_ID)), 32'h0);
    reg_check_model(tile_address(int'(REG_ID)), "ID after a write");
    reg_write(tile_address(int'(REG_FREE_CELLS)), 32'h0);
    reg_check(tile_address(int'(REG_FREE_CELLS)), 32'(NUM_CELLS), "FREE_CELLS after a write");
    reg_write(tile_address(int'(REG_QUEUE_LENGTH_BASE) + 3), 32'hFFFF_FFFF);
    reg_check(tile_address(int'(REG_QUEUE_LENGTH_BASE) + 3), 32'h0, "QUEUE_LENGTH after a write");
    reg_write(tile_address(int'(REG_DROP_QUEUE_FULL_BASE) + 6), 32'hFFFF_FFFF);
    reg_check(tile_address(int'(REG_DROP_QUEUE_FULL_BASE) + 6), 32'h0, "DROP_QUEUE_FULL after a write");
    reg_write(tile_address(int'(REG_CREDITS_BASE) + 1), 32'h0);
    reg_check(tile_address(int'(REG_CREDITS_BASE) + 1), 32'(CELL_BUFFERS), "CREDITS after a write");
    unmapped = '{16'h2002, 16'h2007, 16'h2020, 16'h2040, 16'h2100, 16'h3FFF, 16'h4000, 16'h6001, 16'h8000,
                 16'hE018, 16'hFFFF};
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      reg_check_model(unmapped[k], "unmapped tile register");
    end

    // Counters ignore writes
    set_route(0, 9, 6);
    run_links(8'h41);
    send_cells(0, 9, 3);
    wait_quiet(60.0);
    park_links(8'h41);
    reg_write(port_address(0, int'(REG_RX_CELLS)), 32'h0);
    reg_check(port_address(0, int'(REG_RX_CELLS)), 32'd3, "RX_CELLS after a write");
    reg_write(port_address(6, int'(REG_TX_CELLS)), 32'hFFFF_FFFF);
    reg_check(port_address(6, int'(REG_TX_CELLS)), 32'd3, "TX_CELLS after a write");
    reg_write(port_address(6, int'(REG_STATUS)), 32'hFFFF_FFFF);
    reg_check(port_address(6, int'(REG_STATUS)), 32'h0, "STATUS after a write");

    // Every route entry of every port, read by traffic: one or two entries of each port are
    // valid and a cell through each of the 64 entries either leaves at the entry's output or is
    // dropped for its route
    for (int p = 0; p < NUM_PORTS; p++) begin
      set_route(p, 40 + p, (p + 3) % NUM_PORTS);
      set_route(p, 17 + 5 * p, (p + 6) % NUM_PORTS);
    end
    run_links();
    for (int p = 0; p < NUM_PORTS; p++) begin
      int order [ROUTE_ENTRIES];
      for (int i = 0; i < ROUTE_ENTRIES; i++) order[i] = i;
      for (int i = ROUTE_ENTRIES - 1; i > 0; i--) begin
        int j;
        int t;
        j = random.below(i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      for (int i = 0; i < ROUTE_ENTRIES; i++) send_cell(p, order[i]);
    end
    wait_quiet(60.0);
    park_links();

    // STATUS[8] follows the port reset
    run_links(8'h04);
    port_rst_n[2] = 1'b0;
    #(PORT_RESET_NS);
    reg_check(port_address(2, int'(REG_STATUS)), 32'h100, "STATUS in port reset");
    reg_check(port_address(2, 9), 32'h0, "ROUTE of a port in reset");
    port_rst_n[2] = 1'b1;
    model.port_reset(2, $realtime - PORT_RESET_NS - 2 * 80.0, $realtime);
    #(20.0);
    reg_check(port_address(2, int'(REG_STATUS)), 32'h0, "STATUS after the port reset");
    park_links(8'h04);
  endtask

  // Core reset in mid-traffic, with a route write and a read waiting through it
  task automatic test_reset_core();
    localparam int CELLS = 90;
    logic [31:0] value;
    bit done;

    for (int p = 0; p < NUM_PORTS; p++) set_route(p, 0, (p + 3) % NUM_PORTS);
    run_links();
    for (int p = 0; p < NUM_PORTS; p++) send_cells(p, 0, CELLS);
    #(400.0);

    // A write raised just before the reset is performed after it
    fork
      write_pending(port_address(0, 0), {28'h0, 4'h8 | 4'(3)});
      begin
        @(negedge cfg_clk);
        #(1.0);
        pulse_core_reset(CORE_RESET_NS);
      end
    join
    for (int p = 1; p < NUM_PORTS; p++) set_route(p, 0, (p + 3) % NUM_PORTS);
    #(300.0);

    // A read raised just before the second reset returns the value after it
    fork
      begin
        reg_read(port_address(3, int'(REG_RX_CELLS)), value);
        if (value !== 32'h0) fail($sformatf("RX_CELLS read across a core reset is %0d, expected 0", value));
      end
      begin
        @(negedge cfg_clk);
        #(3.3);
        pulse_core_reset(CORE_RESET_NS + 1.7);
      end
    join
    reg_check(tile_address(int'(REG_FREE_CELLS)), 32'(NUM_CELLS), "FREE_CELLS after a core reset");
    reg_check(port_address(0, 0), 32'h0, "ROUTE after a core reset");
    for (int p = 0; p < NUM_PORTS; p++) set_route(p, 0, (p + 3) % NUM_PORTS);
    wait_quiet();
  endtask

  function automatic int closing_total();
    int total;
    total = 0;
    for (int p = 0; p < NUM_PORTS; p++) total += closing_flits[p];
    return total;
  endfunction

  // A route write whose request may meet a core reset; the write survives the reset
  task automatic write_pending(logic [15:0] address, logic [31:0] data);
    reg_write(address, data);
    reg_check(address, data & 32'hF, "ROUTE written across a core reset");
  endtask

  // Each port reset alone in mid-traffic, and one output held in reset while an input keeps
  // sending to it. During the hold every other output whose input is alive must keep streaming.
  task automatic test_reset_port();
    localparam int BACKLOG = 4;
    localparam int STEADY = 36;
    localparam int HELD = 5;

    set_backlog_routes();
    run_links();
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (o != HELD && o != (HELD ^ 4)) expect_stream(o, 2 * BACKLOG * ((o < 4) ? 2 : 1) + STEADY);
    end
    send_backlog(BACKLOG);
    for (int p = 0; p < NUM_PORTS; p++) send_cells(p, p ^ 4, STEADY);

    #(3 * BACKLOG * 19.3 + 200.0);
    pulse_port_reset(HELD, 300.0);
    wait_quiet(100.0);
    for (int o = 0; o < NUM_PORTS; o++) stream_check[o] = 1'b0;

    // Each reset alone, at the minimum length, while every link carries traffic
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 10; k++) send_cell(p, (k % 2) ? p % 4 : 4 + p % 4);
    end
    #(50.0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      #(13.0 + random.below(80) / 10.0);
      pulse_port_reset(p, PORT_RESET_NS);
    end
    wait_quiet();
  endtask

  // Register port reset in each cycle of the handshake
  realtime cfg_release_time;
  int cfg_reset_edges;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) cfg_reset_edges <= cfg_reset_edges + 1;
    else cfg_reset_edges <= 0;
  end

  always @(negedge cfg_clk) if (outputs_valid) begin
    if (cfg_reset_edges >= RESET_EDGES && cfg_ack !== 1'b0) fail("cfg_ack high during the register port reset");
  end

  task automatic pulse_cfg_reset(real length_ns);
    cfg_rst_n = 1'b0;
    #(length_ns);
    cfg_rst_n = 1'b1;
    cfg_release_time = $realtime;
  endtask

  // One access cut by a cfg reset offset_ns after the request is driven. A write takes effect
  // once or not at all, and a read returns nothing. The next access starts at the first cycle
  // after the reset.
  task automatic cfg_reset_during_access(int port, int index, bit write, real offset_ns, real length_ns);
    logic [3:0] old_value;
    logic [3:0] new_value;
    logic [31:0] read_data;
    realtime request_time;
    realtime ack_time;
    bit done;

    old_value = model.route_now(port, index);
    new_value = {1'b1, 3'(random.below(NUM_PORTS))};
    if (new_value == old_value) new_value ^= 4'h1;
    fork
      cfg_access(write, port_address(port, index), {28'h0, new_value}, read_data, request_time, ack_time, done);
      begin
        @(negedge cfg_clk);
        #(offset_ns);
        pulse_cfg_reset(length_ns);
      end
    join
    if (done && !write && read_data !== {28'h0, old_value}) begin
      fail($sformatf("register read completed before a cfg reset returned %h, expected %h", read_data, old_value));
    end

    // First access after the reset
    reg_read(port_address(port, index), read_data);
    if (write && !done) begin
      if (read_data !== {28'h0, old_value} && read_data !== {28'h0, new_value}) begin
        fail($sformatf("ROUTE written across a cfg reset reads %h, expected %h or %h", read_data, old_value, new_value));
      end
      model.route_resolve(port, index, route_change, read_data[3:0], $realtime);
    end else if (read_data !== {28'h0, model.route_now(port, index)}) begin
      fail($sformatf("ROUTE after a cfg reset reads %h, expected %h", read_data, model.route_now(port, index)));
    end
  endtask

  // A request raised during a cfg reset and held across its release is served once
  task automatic cfg_request_across_reset(int port, int index, real length_ns);
    logic [3:0] new_value;
    int edges;
    new_value = {1'b1, 3'(random.below(NUM_PORTS))};
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = port_address(port, index);
    cfg_wdata = {28'h0, new_value};
    #(length_ns);
    cfg_rst_n = 1'b1;
    cfg_release_time = $realtime;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 20);
    if (cfg_ack !== 1'b1) fail("request held across a cfg reset release was not served");
    cfg_req = 1'b0;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
    end while (cfg_ack !== 1'b0 && edges < 20);
    model.route_written(port, index, new_value, cfg_release_time, $realtime);
    reg_check(port_address(port, index), {28'h0, new_value}, "ROUTE written by a request held across a cfg reset");
  endtask

  task automatic test_reset_cfg();
    localparam int STEPS = 10;

    // Traffic between two ports runs through every cfg reset and loses nothing
    set_route(0, 0, 4);
    set_route(4, 0, 0);
    run_links(8'h11);
    send_cells(0, 0, 60);
    send_cells(4, 0, 60);
    for (int k = 0; k < STEPS; k++) begin
      cfg_reset_during_access(2, 10 + k % 3, k % 3 != 2, k * CFG_PERIOD_NS + (k * 3.7) - 10.0 * $floor(k * 0.37),
                              CFG_RESET_NS + 20.0 * (k % 2));
    end
    cfg_request_across_reset(6, 40, CFG_RESET_NS);
    cfg_request_across_reset(1, 7, 2 * CFG_RESET_NS + 3.0);
    wait_quiet(100.0);
  endtask

  // All resets together from a random state, released in random order
  task automatic test_reset_all();
    localparam int RESETS = NUM_PORTS + 2;
    localparam int CORE = NUM_PORTS;
    localparam int CFG = NUM_PORTS + 1;

    for (int round = 0; round < 2; round++) begin
      realtime assert_at [RESETS];
      realtime release_at [RESETS];
      bit asserted [RESETS];
      bit released [RESETS];
      logic [15:0] address;
      logic [31:0] read_data;
      realtime request_time;
      realtime ack_time;
      bit write;
      bit done;
      int change;

      for (int p = 0; p < NUM_PORTS; p++) set_route(p, random.below(4), random.below(NUM_PORTS));
      run_links();
      for (int p = 0; p < NUM_PORTS; p++) begin
        idle_noise[p] = random.chance(50);
        for (int k = 0; k < 16; k++) begin
          send_cell(p, random.below(4), random.below(20));
          if (random.chance(30)) queue_idle(p, random.range(1, 12));
        end
      end
      #(150.0 + random.below(300));

      // Assertions within 3 ns of each other, releases spread over 20 ns, and a register access
      // in flight
      write = random.chance(50);
      address = port_address(random.below(NUM_PORTS), random.below(4));
      fork
        cfg_access(write, address, 32'h9, read_data, request_time, ack_time, done);
        begin
          #(random.below(CFG_PERIOD_NS * 1000) / 1000.0);
          for (int r = 0; r < RESETS; r++) begin
            assert_at[r] = $realtime + random.below(3000) / 1000.0;
            release_at[r] = $realtime + 95.0 + random.below(20000) / 1000.0;
            asserted[r] = 1'b0;
            released[r] = 1'b0;
          end
          for (int r = 0; r < NUM_PORTS; r++) link_release_time[r] = release_at[r];
          for (int event_count = 0; event_count < 2 * RESETS; event_count++) begin
            realtime next;
            int which;
            next = 1.0e9;
            which = 0;
            for (int r = 0; r < RESETS; r++) begin
              if (!asserted[r] && assert_at[r] < next) begin
                next = assert_at[r];
                which = r;
              end
              if (asserted[r] && !released[r] && release_at[r] < next) begin
                next = release_at[r];
                which = r;
              end
            end
            if (next > $realtime) #(next - $realtime);
            if (!asserted[which]) begin
              asserted[which] = 1'b1;
              assert_at[which] = $realtime;
            end else begin
              released[which] = 1'b1;
              release_at[which] = $realtime;
            end
            if (which < NUM_PORTS) port_rst_n[which] = !released[which] ? 1'b0 : 1'b1;
            else if (which == CORE) core_rst_n = !released[which] ? 1'b0 : 1'b1;
            else cfg_rst_n = !released[which] ? 1'b0 : 1'b1;
            if (released[which] && which == CORE) model.core_reset(assert_at[CORE], release_at[CORE]);
            if (released[which] && which < NUM_PORTS) model.port_reset(which, assert_at[which], release_at[which]);
          end
          cfg_release_time = release_at[CFG];
        end
      join
      change = route_change;

      // Everything starts again from its reset values, except a write that the core reset made
      // wait
      wait_rx_drained();
      park_links();
      if (write && !done) begin
        reg_read(address, read_data);
        model.route_resolve(int'(address[12:10]), int'(address[5:0]), change, read_data[3:0], $realtime);
      end
      reg_check(address, {28'h0, model.route_now(int'(address[12:10]), int'(address[5:0]))}, "ROUTE after all resets");
      reg_check(tile_address(int'(REG_FREE_CELLS)), 32'(NUM_CELLS), "FREE_CELLS after all resets");
    end

    for (int p = 0; p < NUM_PORTS; p++) set_route(p, 0, (p + 6) % NUM_PORTS);
    run_links();
    for (int p = 0; p < NUM_PORTS; p++) send_cells(p, 0, 4);
    wait_quiet();
  endtask

  // Each reset at its minimum length, stepped through the cycles of a clock-crossing transfer
  // and of the register handshake, with a flit and a register request in the first cycle after
  // it ends
  task automatic first_cell_after_reset(int port, int index, int edges, bit core);
    sms_flit item;
    rx_queue[port].delete();

    // Across a core reset the partner keeps its framing, so a cell it was sending is ended
    // with a last flit that the tile must ignore
    if (core && link_packet[port] != null) begin
      if (!link_packet[port].driven) begin
        item = new(random.next(), 1'b1, 1'b1, null, -1);
        rx_queue[port].push_back(item);
        edges--;
      end
    end
    queue_idle(port, edges - 1);
    send_cells(port, index, 3);
  endtask

  task automatic test_reset_sweep();
    localparam int PORT_STEPS = 16;
    localparam int CORE_STEPS = 12;
    localparam int CFG_STEPS = 10;
    logic [31:0] value;

    // Port 3 sends to port 6 and port 6 to port 3, so both FIFOs of both carry flits
    set_route(3, 0, 6);
    set_route(6, 0, 3);
    run_links(8'h48);
    for (int step = 0; step < PORT_STEPS; step++) begin
      realtime start;
      send_cells(3, 0, 4);
      send_cells(6, 0, 4);
      start = $realtime;
      #(20.0 + step * 1.25 * PORT_NOMINAL_NS);
      pulse_port_reset((step % 2) ? 6 : 3, PORT_RESET_NS);
      fork
        first_cell_after_reset((step % 2) ? 6 : 3, 0, 1 + step % 3, 1'b0);
        reg_check(port_address(3, 0), 32'h8 | 32'd6, "ROUTE read in the first cycle after a port reset");
      join
      wait_rx_drained();
      #(30.0);
    end
    wait_quiet(60.0);

    // Port 3 sends to itself, and the route write meets the core reset in each cycle of the
    // handshake
    run_links();
    set_route(3, 1, 3);
    for (int step = 0; step < CORE_STEPS; step++) begin
      realtime request_time;
      realtime ack_time;
      realtime reset_time;
      logic [31:0] read_data;
      bit done;
      int change;
      send_cells(3, 1, 6);
      #(15.0);
      fork
        cfg_access(1'b1, port_address(3, 1), 32'h8 | 32'd3, read_data, request_time, ack_time, done);
        begin
          @(negedge cfg_clk);
          #(step * 0.93 * CFG_PERIOD_NS / 4.0);
          reset_time = $realtime;
          pulse_core_reset(CORE_RESET_NS);
          fork
            first_cell_after_reset(3, 1, 2 + step % 5, 1'b1);
          join_none
        end
      join

      // The write survives when the reset came before it completed, else the reset clears it
      change = route_change;
      reg_read(port_address(3, 1), value);
      model.route_resolve(3, 1, change, value[3:0], $realtime);
      if (reset_time < request_time + CFG_PERIOD_NS / 2.0 && value !== 32'hB) begin
        fail($sformatf("ROUTE written with the core reset %.2f ns before its capture reads %h", request_time +
                       CFG_PERIOD_NS / 2.0 - reset_time, value));
      end
      if (reset_time > request_time + 1.5 * CFG_PERIOD_NS && value !== 32'h0) begin
        fail($sformatf("ROUTE written before a core reset reads %h after it", value));
      end
      if (value !== 32'hB) set_route(3, 1, 3);
      wait_rx_drained();
      #(40.0);
    end
    wait_quiet(60.0);

    // Core resets timed from the transmitted flit count, so that on every port one cut falls
    // early in a cell and one leaves the 15-flit fragment that needs a flit without last ahead
    // of the closing flit. How many flits are on their way when the reset lands depends on the
    // pipeline between the partition and the tile's pins, so the late cut is tried again with
    // the count moved by what the last try missed, until the fragment is 15 flits long.
    park_links();
    for (int p = 0; p < NUM_PORTS; p++) begin
      int late_count;
      late_count = 13;
      run_links(1 << p);
      set_route(p, 1, p);
      send_cells(p, 1, 4);
      wait (tx_count[p] == 4);
      pulse_core_reset(CORE_RESET_NS);
      wait_rx_drained();
      #(30.0);
      for (int attempt = 0; attempt < 4; attempt++) begin
        last_cut_length[p] = 0;
        set_route(p, 1, p);
        send_cells(p, 1, 4);
        wait (tx_count[p] == late_count);
        pulse_core_reset(CORE_RESET_NS);
        wait_rx_drained();
        #(30.0);
        if (last_cut_length[p] == FLITS_PER_CELL - 1) break;
        // No cut means that the cell ended before the reset landed
        if (last_cut_length[p] == 0) late_count = late_count - 1;
        else late_count = late_count + (FLITS_PER_CELL - 1) - last_cut_length[p];
        if (late_count < 1 || late_count > FLITS_PER_CELL - 1) break;
      end
      if (last_cut_length[p] != FLITS_PER_CELL - 1) begin
        fail($sformatf("port %0d: no core reset left a 15-flit fragment (last cut after flit %0d)",
                       p, last_cut_length[p]));
      end
      park_links(1 << p);
    end

    // Register port reset at its minimum length, in quarter-cycle steps through the handshake
    park_links();
    for (int step = 0; step < CFG_STEPS; step++) begin
      cfg_reset_during_access(5, 20, step % 2 == 0, step * 1.25 * CFG_PERIOD_NS, CFG_RESET_NS);
    end
  endtask

  // Scan capture
  // With scan_mode = 1 every clock of the tile is scan_clk, so the host drives the register port
  // at the falling edge of scan_clk. scan_en stays 0 and every flop takes its functional input.
  localparam int SCAN_ACK_EDGES = 20;

  task automatic hold_core_clock(bit hold);
    core_clock_stopped = hold;
    #(2.0 * core_period_ns);
  endtask

  task automatic hold_cfg_clock(bit hold);
    cfg_clock_stopped = hold;
    #(2.0 * CFG_PERIOD_NS);
  endtask

  // The mode changes while scan_clk and every functional clock are low, so no clock mux makes
  // an edge
  task automatic set_scan_mode(bit mode);
    @(negedge scan_clk);
    #(1.0);
    scan_mode = mode;
    #(1.0);
  endtask

  task automatic scan_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output int rise_edges, output int fall_edges,
                             output bit done);
    int edges;
    done = 1'b0;
    read_data = 32'h0;
    rise_edges = 0;
    fall_edges = 0;
    @(negedge scan_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;

    edges = 0;
    do begin
      @(negedge scan_clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < SCAN_ACK_EDGES);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("scan mode: no cfg_ack for address %h within %0d scan_clk cycles", address, SCAN_ACK_EDGES));
      cfg_req = 1'b0;
      return;
    end
    rise_edges = edges;
    read_data = cfg_rdata;
    if (write && cfg_rdata !== 32'h0) fail($sformatf("scan mode: cfg_rdata %h after a write to %h", cfg_rdata, address));
    cfg_req = 1'b0;

    edges = 0;
    do begin
      @(negedge scan_clk);
      edges++;
    end while (cfg_ack !== 1'b0 && edges < SCAN_ACK_EDGES);
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("scan mode: cfg_ack stays high after the request for %h fell", address));
      return;
    end
    fall_edges = edges;
    if (cfg_rdata !== read_data) begin
      fail($sformatf("scan mode: cfg_rdata changed from %h to %h before the next access", read_data, cfg_rdata));
    end
    done = 1'b1;
    cfg_accesses++;
  endtask

  // The core domain must run on scan_clk alone in scan mode. A route entry is written and three
  // registers read with core_clk, cfg_clk and the link clocks held low, and the reads are repeated
  // with core_clk running, which must change neither their data nor their handshake timing.
  task automatic test_scan_capture();
    localparam int PORT = 5;
    localparam int INDEX = 12;
    localparam logic [3:0] ROUTE = 4'hB;
    logic [15:0] address [3];
    logic [31:0] expected [3];
    string names [3];
    int rise [2][3];
    int fall [2][3];
    int write_rise;
    int write_fall;
    logic [31:0] value;
    realtime request_time;
    bit done;

    // Element by element, because Verilator 5.046 keeps only the first function call of an
    // unpacked array pattern and leaves the other elements 0
    address[0] = tile_address(int'(REG_ID));
    expected[0] = TILE_ID;
    names[0] = "ID";
    address[1] = port_address(PORT, INDEX);
    expected[1] = {28'h0, ROUTE};
    names[1] = "ROUTE";
    address[2] = tile_address(int'(REG_FREE_CELLS));
    expected[2] = 32'(NUM_CELLS);
    names[2] = "FREE_CELLS";

    park_links();
    hold_core_clock(1'b1);
    hold_cfg_clock(1'b1);
    set_scan_mode(1'b1);

    request_time = $realtime;
    scan_access(1'b1, address[1], {28'h0, ROUTE}, value, write_rise, write_fall, done);
    if (done) model.route_written(PORT, INDEX, ROUTE, request_time, $realtime);

    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) hold_core_clock(1'b0);
      foreach (address[k]) begin
        scan_access(1'b0, address[k], 32'h0, value, rise[phase][k], fall[phase][k], done);
        if (done && value !== expected[k]) begin
          fail($sformatf("scan mode: %s at %h reads %h, expected %h (core_clk %s)", names[k], address[k], value,
                         expected[k], phase == 0 ? "held" : "running"));
        end
      end
    end

    foreach (address[k]) begin
      if (rise[0][k] > 0) begin
        $display("scan mode: %s read acknowledged after %0d scan_clk cycles, released after %0d", names[k],
                 rise[0][k], fall[0][k]);
      end
      if (rise[1][k] != rise[0][k] || fall[1][k] != fall[0][k]) begin
        fail($sformatf("scan mode: %s read took %0d and %0d scan_clk cycles with core_clk running, %0d and %0d with it held",
                       names[k], rise[1][k], fall[1][k], rise[0][k], fall[0][k]));
      end
    end

    // Back to functional mode, where the entry written on scan_clk must read back
    hold_core_clock(1'b1);
    set_scan_mode(1'b0);
    hold_core_clock(1'b0);
    hold_cfg_clock(1'b0);
    reg_check(address[1], {28'h0, ROUTE}, "ROUTE written in scan mode");
  endtask

  // Register read cut by a cfg reset on its way back
  // The host drives a read at the falling edge after c0, the tile captures it at c1 and the core
  // side completes it before c2. cfg_rst_n is then asserted offset_ns after c2 and held for
  // CFG_RESET_NS while the host keeps cfg_req high. Up to the release, any cfg_ack must carry the
  // register's value (the read returns nothing or its data, never a cleared response), and the
  // request held across the release must then be served once with that value. A read of another
  // register goes first, so that a stale response would show too.
  task automatic cfg_read_across_reset(logic [15:0] address, logic [31:0] expected, logic [15:0] other_address,
                                       logic [31:0] other_expected, real offset_ns, output int ack_sample);
    int edges;
    int samples;
    bit released;
    bit reported;

    ack_sample = 0;
    reg_check(other_address, other_expected, "register read ahead of a read cut by a cfg reset");
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    cfg_wdata = 32'(random.next());
    released = 1'b0;
    reported = 1'b0;
    samples = 0;
    fork
      begin
        // c1 is half a cycle after the request is driven, c2 one cycle later
        #(1.5 * CFG_PERIOD_NS + offset_ns);
        pulse_cfg_reset(CFG_RESET_NS);
        released = 1'b1;
      end
      begin
        while (!released) begin
          @(negedge cfg_clk);
          samples++;
          if (cfg_ack === 1'b1) begin
            if (ack_sample == 0) ack_sample = samples;
            // Reported once for each cut read
            if (cfg_rdata !== expected && !reported) begin
              fail($sformatf("register port: read of %h cut by a cfg reset %.2f ns after c2 %s %h, expected %h",
                             address, offset_ns, "acknowledged with cfg_rdata", cfg_rdata, expected));
              reported = 1'b1;
            end
          end
        end
      end
    join

    // The request held across the release is served after it
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 20);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("register port: read of %h held across a cfg reset (%.2f ns after c2) %s", address, offset_ns,
                     "was not served after the release"));
    end else if (cfg_rdata !== expected) begin
      fail($sformatf("register port: read of %h held across a cfg reset (%.2f ns after c2) %s %h, expected %h",
                     address, offset_ns, "served with cfg_rdata", cfg_rdata, expected));
    end
    cfg_req = 1'b0;
    cfg_addr = 16'(random.next());
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
    end while (cfg_ack !== 1'b0 && edges < 20);
    if (cfg_ack !== 1'b0) fail($sformatf("register port: cfg_ack stays high after the held read of %h", address));
    cfg_accesses++;
  endtask

  // cfg_rst_n in 1 ns steps from c2 to c4 of a read whose core side has completed, for the ID
  // register and for a route entry
  task automatic test_reset_cfg_read();
    localparam int STEPS = 20;
    localparam int ROUTE_STEPS = 10;
    localparam int PORT = 2;
    localparam int INDEX = 33;
    logic [15:0] id_address;
    logic [15:0] free_address;
    logic [15:0] route_address;
    int acknowledged [2][8];
    int ack_sample;
    string counts;
    string names [2];

    id_address = tile_address(int'(REG_ID));
    free_address = tile_address(int'(REG_FREE_CELLS));
    route_address = port_address(PORT, INDEX);
    park_links();
    set_route(PORT, INDEX, 5);
    foreach (acknowledged[r, k]) acknowledged[r][k] = 0;
    for (int step = 0; step < STEPS; step++) begin
      cfg_read_across_reset(id_address, TILE_ID, free_address, 32'(NUM_CELLS), 0.5 + step * 1.0, ack_sample);
      acknowledged[0][(ack_sample < 7) ? ack_sample : 7]++;
    end
    for (int step = 0; step < ROUTE_STEPS; step++) begin
      cfg_read_across_reset(route_address, 32'h8 | 32'd5, id_address, TILE_ID, 1.0 + step * 2.0, ack_sample);
      acknowledged[1][(ack_sample < 7) ? ack_sample : 7]++;
    end
    // Where the cut read was acknowledged, in cfg_clk samples after the request (0: not at all)
    names[0] = "ID";
    names[1] = "ROUTE";
    for (int r = 0; r < 2; r++) begin
      counts = "";
      for (int k = 0; k < 8; k++) begin
        if (acknowledged[r][k] > 0) counts = {counts, $sformatf(" %0d:%0d", k, acknowledged[r][k])};
      end
      $display("reset_cfg_read: %0d %s reads cut by a cfg reset from c2 to c4, acknowledged at sample (count)%s",
               r == 0 ? STEPS : ROUTE_STEPS, names[r], counts);
    end
    reg_check(route_address, 32'h8 | 32'd5, "ROUTE after the reads cut by cfg resets");
  endtask

  // Scan shift
  // The tile's second mode: scan_mode = 1, then scan_en = 1, and arbitrary data shifted into every
  // chain on scan_clk. No assertion of the RTL may fire in it. The tile leaves shift as the
  // integration notes say: scan_en and scan_mode back at 0, then every reset asserted together
  // with every clock running, as at power-up, after which normal traffic must pass.
  localparam int SHIFT_CYCLES = 64;

  task automatic shift_chains(int cycles);
    @(negedge scan_clk);
    #(1.0);
    scan_en = 1'b1;
    $display("scan_en = 1 at %t", $realtime);
    for (int k = 0; k < cycles; k++) begin
      @(negedge scan_clk);
      #(1.0);
      scan_in = 18'(random.next());
    end
    @(negedge scan_clk);
    #(1.0);
    scan_en = 1'b0;
    scan_in = 18'h0;
    $display("scan_en = 0 at %t", $realtime);
  endtask

  // Every reset asserted together, as at power-up: every clock runs (started here if stopped), and
  // 100 ns after the last clock starts every reset is released together
  task automatic reset_all_together();
    realtime assert_time;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) port_rst_n[p] = 1'b0;
    hold_core_clock(1'b0);
    hold_cfg_clock(1'b0);
    run_links();
    assert_time = $realtime;
    for (int p = 0; p < NUM_PORTS; p++) link_release_time[p] = assert_time + 100.0;
    #(50.0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      tx_count[p] = 0;
      closing_expected[p] = 0;
    end
    outputs_valid = 1'b1;
    #(50.0);
    for (int p = 0; p < NUM_PORTS; p++) port_rst_n[p] = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_release_time = $realtime;
    model.core_reset(assert_time, $realtime);
    for (int p = 0; p < NUM_PORTS; p++) model.port_reset(p, assert_time, $realtime);
    #(20.0);
  endtask

  // Traffic through every output, so that the egress buffers and the read register hold cells
  // (the counters are compared with the model at the end of the run)
  task automatic traffic_around_shift(int index, int shift, string when);
    localparam int CELLS = 4;
    int delivered_before [NUM_PORTS];
    for (int p = 0; p < NUM_PORTS; p++) set_route(p, index, (p + shift) % NUM_PORTS);
    run_links();
    for (int o = 0; o < NUM_PORTS; o++) delivered_before[o] = delivered_count[o];
    for (int p = 0; p < NUM_PORTS; p++) send_cells(p, index, CELLS);
    wait_quiet(60.0);
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (delivered_count[o] - delivered_before[o] != CELLS) begin
        fail($sformatf("output %0d delivered %0d cells %s shift, expected %0d", o,
                       delivered_count[o] - delivered_before[o], when, CELLS));
      end
    end
  endtask

  task automatic shift_and_leave(bit clocks_stopped, bit traffic_first);
    // Functional traffic first, which leaves cells in the egress buffers and the read register
    if (traffic_first) traffic_around_shift(2, 3, "before");
    $display("shift with the functional clocks %s, %0d scan_clk cycles", clocks_stopped ? "stopped" : "running",
             SHIFT_CYCLES);
    if (clocks_stopped) begin
      park_links();
      hold_core_clock(1'b1);
      hold_cfg_clock(1'b1);
    end else begin
      run_links();
    end
    // The tile's outputs carry nothing in shift
    outputs_valid = 1'b0;
    set_scan_mode(1'b1);
    shift_chains(SHIFT_CYCLES);
    set_scan_mode(1'b0);
    reset_all_together();

    // Functional mode again: the registers read their reset values and traffic passes
    reg_check(tile_address(int'(REG_ID)), TILE_ID, "ID after shift");
    reg_check(tile_address(int'(REG_FREE_CELLS)), 32'(NUM_CELLS), "FREE_CELLS after shift");
    reg_check(port_address(3, 2), 32'h0, "ROUTE after shift");
    traffic_around_shift(1, 5, "after");
    park_links();
  endtask

  task automatic test_shift_assertions();
    // From functional mode as at power-up: a scan_capture run before leaves the RTL's assertions
    // off until each domain's next reset. The traffic after the first shift fills the buffers for
    // the second.
    reset_all_together();
    shift_and_leave(1'b1, 1'b1);
    shift_and_leave(1'b0, 1'b0);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "oversubscribe": test_oversubscribe();
      "errors": test_errors();
      "route_update": test_route_update();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_port": test_reset_port();
      "reset_cfg": test_reset_cfg();
      "reset_all": test_reset_all();
      "reset_sweep": test_reset_sweep();
      "scan_capture": test_scan_capture();
      "reset_cfg_read": test_reset_cfg_read();
      "shift_assertions": test_shift_assertions();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main
  initial begin : main
    real period;
    logic [63:0] salt;

    // Flops start at random values in the gate-level runs, and so do the synchronized resets
    // that guard the design's assertions
    $assertoff;
    errors = 0;
    cfg_accesses = 0;
    foreach (core_cut_lengths[k]) core_cut_lengths[k] = 0;
    clocks_ready = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.941;
    core_period_ns = period;
    salt = mix64(64'(seed) ^ 64'h5353_4D54_4200_0000);
    random = new(salt);
    model = new(salt);

    // Ports at nominal and at +-100 ppm in three groups, each group on one phase
    for (int p = 0; p < NUM_PORTS; p++) begin
      case (p % 3)
        0: port_period_ns[p] = PORT_NOMINAL_NS;
        1: port_period_ns[p] = PORT_FAST_NS;
        default: port_period_ns[p] = PORT_SLOW_NS;
      endcase
      port_phase_ns[p] = 0.137 * (p % 3);
      port_clock_stopped[p] = 1'b0;
      idle_noise[p] = 1'b0;
      reset_edges[p] = 0;
      release_edges[p] = 0;
      port_reset_time[p] = -1000.0;
      cut_time[p] = 0.0;
      link_release_time[p] = 0.0;
      port_release_edges[p] = 100;
      link_in_reset[p] = 1'b0;
      link_packet[p] = null;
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
    core_clock_stopped = 1'b0;
    cfg_clock_stopped = 1'b0;
    core_phase_ns = 0.05;
    cfg_phase_ns = 0.71;
    if (test_name != "workload") begin
      core_phase_ns = random.below(941) / 1000.0;
      cfg_phase_ns = random.below(10000) / 1000.0;
      for (int g = 0; g < 3; g++) begin
        real phase;
        phase = random.below(1200) / 1000.0;
        for (int p = g; p < NUM_PORTS; p += 3) port_phase_ns[p] = phase;
      end
    end

    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 16'h0;
    cfg_wdata = 32'h0;
    cfg_release_time = -1000.0;
    core_reset_time = -1000.0;
    cfg_reset_edges = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 18'h0;

    $timeformat(-9, 3, " ns", 0);
    $display("test %s seed %0d core period %.4f ns", test_name, seed, core_period_ns);
    power_up();
    park_links();

    run_test(test_name);
    // The sign-off bench takes at most twelve runs, so a run can carry a second test after its
    // first (+also=NAME), from the state the first one leaves
    if ($value$plusargs("also=%s", also_name)) begin
      wait_quiet(60.0);
      $display("test %s follows", also_name);
      run_test(also_name);
    end

    wait_quiet(60.0);
    park_links();
    check_idle();
    if (closing_total() > 0) begin
      string lengths;
      lengths = "";
      for (int k = 1; k < FLITS_PER_CELL; k++) begin
        if (core_cut_lengths[k] > 0) lengths = {lengths, $sformatf(" %0d:%0d", k, core_cut_lengths[k])};
      end
      $display("closing flits %0d, cells cut by a core reset after flit (count)%s", closing_total(), lengths);
    end
    // Once scan is inserted, scan_out follows the chains' last flops, so it need only be driven
    if ($isunknown(scan_out)) fail($sformatf("scan_out is %h in functional mode", scan_out));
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
