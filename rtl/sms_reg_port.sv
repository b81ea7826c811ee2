// Register port. The cfg_clk side registers cfg_req and holds the request fields, and a level
// request and acknowledge cross between cfg_clk and core_clk through two-flop synchronizers, with
// the fields and the read data crossing as held data. The core side runs one access per request:
// a strobe to one partition with the fixed latency of the configuration bus, or a read of the
// tile registers. Its handshake flops are reset by cfg_rst_n, so an access that meets a core reset
// is abandoned and started again once the core reset has ended. The held fields and the response
// have no reset: each side's reset reaches it at a different time, so a held word that one side
// cleared could still be taken by the other. The request fields change only at a request's first
// cfg_clk edge and the response only when an access completes.
module sms_reg_port
  import sms_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic cfg_ack,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,

  input  logic clk,
  input  logic handshake_rst_n,
  input  logic rst_n,
  input  logic scan_mode,
  output logic [NUM_PORTS-1:0] port_sel,
  output logic bus_write,
  output logic [PORT_CFG_ADDR_BITS-1:0] bus_addr,
  output logic [CFG_DATA_BITS-1:0] bus_wdata,
  input  logic [NUM_PORTS-1:0][CFG_DATA_BITS-1:0] port_rdata,

  input  logic [CELL_ADDR_BITS:0] free_count,
  input  logic [NUM_PORTS-1:0][QUEUE_COUNT_BITS-1:0] queue_length,
  input  logic [NUM_PORTS-1:0][CREDIT_BITS-1:0] credits,
  input  logic [NUM_PORTS-1:0] drop_queue
);

  // The assertions check functional operation: they are off in test mode (scan_mode = 1) and
  // after it until the domain's reset has been taken, since shift leaves every flop undefined.
  // The flag below drives nothing but the assertions, so synthesis removes it.
  logic test_state;
  logic checks_on;

  always @(posedge clk) begin
    if (scan_mode) begin
      test_state <= 1'b1;
    end else if (!handshake_rst_n) begin
      test_state <= 1'b0;
    end
  end

  assign checks_on = handshake_rst_n && !scan_mode && test_state !== 1'b1;

  localparam logic [1:0] LAST_STEP = 2'd3;
  localparam logic [1:0] CAPTURE_STEP = 2'd2;

  logic request;
  logic request_write;
  logic [CFG_ADDR_BITS-1:0] request_addr;
  logic [CFG_DATA_BITS-1:0] request_wdata;
  logic acknowledge_seen;

  logic request_seen;
  logic acknowledge;
  logic busy;
  logic [1:0] step;
  logic start;
  logic to_partition;
  logic to_tile;
  logic [PORT_BITS-1:0] target_port;
  logic [NUM_PORTS-1:0][CFG_DATA_BITS-1:0] port_capture;
  logic [CFG_DATA_BITS-1:0] response;
  logic [CFG_DATA_BITS-1:0] tile_value;
  logic [CFG_DATA_BITS-1:0] read_value;

  logic [NUM_PORTS-1:0] drop_strobe;
  logic [NUM_PORTS-1:0][COUNTER_BITS-1:0] drop_count;

  // cfg_clk side
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      request <= cfg_req;
      cfg_ack <= acknowledge_seen;
      if (acknowledge_seen && !cfg_ack) begin
        cfg_rdata <= response;
      end
    end
  end

  // Request fields, held data for the core side, loaded out of reset only
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && cfg_req && !request) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  sms_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // core_clk side
  sms_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // A request is not started while the core is in reset
  assign start = request_seen && !busy && !acknowledge && rst_n;

  // Access sequence: strobe at t, capture at t+3, acknowledge at t+4
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      busy <= 1'b0;
      step <= '0;
      acknowledge <= 1'b0;
      port_sel <= '0;
      to_partition <= 1'b0;
      to_tile <= 1'b0;
      target_port <= '0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      port_sel <= '0;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        to_partition <= request_addr[CFG_ADDR_BITS-1:PORT_CFG_ADDR_BITS+PORT_BITS] == '0;
        to_tile <= request_addr[CFG_ADDR_BITS-1:8] == TILE_REG_BASE[CFG_ADDR_BITS-1:8];
        target_port <= request_addr[PORT_CFG_ADDR_BITS +: PORT_BITS];
        bus_write <= request_write;
        bus_addr <= request_addr[PORT_CFG_ADDR_BITS-1:0];
        bus_wdata <= request_wdata;
        if (request_addr[CFG_ADDR_BITS-1:PORT_CFG_ADDR_BITS+PORT_BITS] == '0) begin
          port_sel[request_addr[PORT_CFG_ADDR_BITS +: PORT_BITS]] <= 1'b1;
        end
      end else if (busy && !rst_n) begin
        busy <= 1'b0;
      end else if (busy && step == LAST_STEP) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end else if (busy) begin
        step <= step + 1'b1;
      end
      if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Response, held data for the cfg_clk side, which takes it once the acknowledge has crossed.
  // It changes only when an access completes, never at a reset.
  always_ff @(posedge clk) begin
    if (handshake_rst_n && !start && rst_n && busy && step == LAST_STEP) begin
      response <= bus_write ? '0 : read_value;
    end
  end

  // Read data capture at the partition pins
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!handshake_rst_n) begin
        port_capture[p] <= '0;
      end else if (busy && step == CAPTURE_STEP && to_partition && target_port == p[PORT_BITS-1:0]) begin
        port_capture[p] <= port_rdata[p];
      end
    end
  end

  // Tile registers
  always_comb begin
    case (bus_addr[7:3])
      5'h00: begin
        if (bus_addr[2:0] == REG_ID[2:0]) begin
          tile_value = TILE_ID;
        end else if (bus_addr[2:0] == REG_FREE_CELLS[2:0]) begin
          tile_value = CFG_DATA_BITS'(free_count);
        end else begin
          tile_value = '0;
        end
      end
      REG_QUEUE_LENGTH_BASE[7:3]: tile_value = CFG_DATA_BITS'(queue_length[bus_addr[2:0]]);
      REG_DROP_QUEUE_FULL_BASE[7:3]: tile_value = drop_count[bus_addr[2:0]];
      REG_CREDITS_BASE[7:3]: tile_value = CFG_DATA_BITS'(credits[bus_addr[2:0]]);
      default: tile_value = '0;
    endcase
  end

  always_comb begin
    if (to_partition) begin
      read_value = port_capture[target_port];
    end else if (to_tile) begin
      read_value = tile_value;
    end else begin
      read_value = '0;
    end
  end

  // DROP_QUEUE_FULL counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_strobe <= '0;
    end else begin
      drop_strobe <= drop_queue;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (!rst_n) begin
        drop_count[o] <= '0;
      end else if (drop_strobe[o]) begin
        drop_count[o] <= drop_count[o] + 1'b1;
      end
    end
  end

  // One strobe per access, and only while the core is out of reset
  always @(posedge clk) begin
    assert (!checks_on || ((port_sel & (port_sel - 1'b1)) == '0));
    assert (!checks_on || (port_sel == '0) || $past(rst_n));
  end

endmodule
