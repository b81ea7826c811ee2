// Switch tile top. Eight port partitions offer cells on the write bus, and the top writes one
// cell into the sixteen banks and reads one cell into the read register every two core cycles.
// Partition boundary pins are registered on the top's side (wr_req, wr_dest, wr_gnt, rd_valid,
// rd_credit and the configuration bus), and the raw core_rst_n and port resets go to the
// partitions, which synchronize their own. Each link pin passes one flop at the tile's edge
// (sms_link_stage) on its port clock.
module sms_tile
  import sms_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic port0_clk,
  input  logic port0_rst_n,
  input  logic [FLIT_BITS-1:0] port0_rx_data,
  input  logic port0_rx_valid,
  input  logic port0_rx_last,
  output logic [FLIT_BITS-1:0] port0_tx_data,
  output logic port0_tx_valid,
  output logic port0_tx_last,

  input  logic port1_clk,
  input  logic port1_rst_n,
  input  logic [FLIT_BITS-1:0] port1_rx_data,
  input  logic port1_rx_valid,
  input  logic port1_rx_last,
  output logic [FLIT_BITS-1:0] port1_tx_data,
  output logic port1_tx_valid,
  output logic port1_tx_last,

  input  logic port2_clk,
  input  logic port2_rst_n,
  input  logic [FLIT_BITS-1:0] port2_rx_data,
  input  logic port2_rx_valid,
  input  logic port2_rx_last,
  output logic [FLIT_BITS-1:0] port2_tx_data,
  output logic port2_tx_valid,
  output logic port2_tx_last,

  input  logic port3_clk,
  input  logic port3_rst_n,
  input  logic [FLIT_BITS-1:0] port3_rx_data,
  input  logic port3_rx_valid,
  input  logic port3_rx_last,
  output logic [FLIT_BITS-1:0] port3_tx_data,
  output logic port3_tx_valid,
  output logic port3_tx_last,

  input  logic port4_clk,
  input  logic port4_rst_n,
  input  logic [FLIT_BITS-1:0] port4_rx_data,
  input  logic port4_rx_valid,
  input  logic port4_rx_last,
  output logic [FLIT_BITS-1:0] port4_tx_data,
  output logic port4_tx_valid,
  output logic port4_tx_last,

  input  logic port5_clk,
  input  logic port5_rst_n,
  input  logic [FLIT_BITS-1:0] port5_rx_data,
  input  logic port5_rx_valid,
  input  logic port5_rx_last,
  output logic [FLIT_BITS-1:0] port5_tx_data,
  output logic port5_tx_valid,
  output logic port5_tx_last,

  input  logic port6_clk,
  input  logic port6_rst_n,
  input  logic [FLIT_BITS-1:0] port6_rx_data,
  input  logic port6_rx_valid,
  input  logic port6_rx_last,
  output logic [FLIT_BITS-1:0] port6_tx_data,
  output logic port6_tx_valid,
  output logic port6_tx_last,

  input  logic port7_clk,
  input  logic port7_rst_n,
  input  logic [FLIT_BITS-1:0] port7_rx_data,
  input  logic port7_rx_valid,
  input  logic port7_rx_last,
  output logic [FLIT_BITS-1:0] port7_tx_data,
  output logic port7_tx_valid,
  output logic port7_tx_last,

  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic cfg_ack,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,

  input  logic scan_clk,
  input  logic scan_en,
  input  logic scan_mode,
  // Chains 16 and 17 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out
);

  logic core_clock;
  logic cfg_clock;
  logic [NUM_PORTS-1:0] port_clock;
  logic core_reset_n;
  logic cfg_reset_n;
  logic handshake_reset_n;

  // Partition link pins, between the link stages and the partitions
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] link_rx_data;
  logic [NUM_PORTS-1:0] link_rx_valid;
  logic [NUM_PORTS-1:0] link_rx_last;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] link_tx_data;
  logic [NUM_PORTS-1:0] link_tx_valid;
  logic [NUM_PORTS-1:0] link_tx_last;

  // Partition pins
  logic [NUM_PORTS-1:0] port_wr_req;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0] port_wr_dest;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] port_wr_data;
  logic [NUM_PORTS-1:0] port_rd_credit;
  logic [NUM_PORTS-1:0][CFG_DATA_BITS-1:0] port_cfg_rdata;
  logic [NUM_PORTS-1:0][1:0] port_scan_out;

  // Pin flops
  logic [NUM_PORTS-1:0] write_request;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0] write_dest;
  logic [NUM_PORTS-1:0] wr_gnt;
  logic [NUM_PORTS-1:0] credit_return;

  // Slot arbiter
  logic write_phase;
  logic [NUM_PORTS-1:0] write_grant;
  logic write_allocate;
  logic [NUM_PORTS-1:0] drop_queue;
  logic [NUM_PORTS-1:0] read_grant;
  logic write_load;
  logic [CELL_ADDR_BITS-1:0] write_cell;
  logic [PORT_BITS-1:0] write_queue;
  logic write_commit;
  logic read_load;
  logic [PORT_BITS-1:0] read_queue;
  logic read_notify;
  logic [PORT_BITS-1:0] read_notify_queue;
  logic read_capture;
  logic [CELL_ADDR_BITS-1:0] release_cell;
  logic [NUM_PORTS-1:0][CREDIT_BITS-1:0] credits;

  // Free map and queues
  logic [CELL_ADDR_BITS-1:0] free_cell;
  logic any_free;
  logic [CELL_ADDR_BITS:0] free_count;
  logic [NUM_PORTS-1:0] queue_full;
  logic [NUM_PORTS-1:0] readable_available;
  logic [QUEUE_INDEX_BITS-1:0] read_row;
  logic [QUEUE_INDEX_BITS-1:0] write_row;
  logic [NUM_PORTS-1:0][QUEUE_COUNT_BITS-1:0] queue_length;
  logic [CELL_ADDR_BITS-1:0] read_cell;

  // Cell store
  logic [CELL_BITS-1:0] bank_write_data;
  logic [CELL_BITS-1:0] bank_read_data;
  logic [CELL_BITS-1:0] rd_data;
  logic [NUM_PORTS-1:0] rd_valid;

  // Configuration bus
  logic [NUM_PORTS-1:0] cfg_sel;
  logic bus_write;
  logic [PORT_CFG_ADDR_BITS-1:0] bus_addr;
  logic [CFG_DATA_BITS-1:0] bus_wdata;

  // Clock entry
  sms_clock_mux u_core_clock_mux (
    .clk_a(core_clk),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(core_clock)
  );

  sms_clock_mux u_cfg_clock_mux (
    .clk_a(cfg_clk),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(cfg_clock)
  );

  sms_clock_mux u_port0_clock_mux (
    .clk_a(port0_clk),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(port_clock[0])
  );

  sms_clock_mux u_port1_clock_mux (
    .clk_a(port1_clk),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(port_clock[1])
  );

  sms_clock_mux u_port2_clock_mux (
    .clk_a(port2_clk),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(port_clock[2])
  );

  sms_clock_mux u_port3_clock_mux (
    .clk_a(port3_clk),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(port_clock[3])
  );

  sms_clock_mux u_port4_clock_mux (
    .clk_a(port4_clk),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(port_clock[4])
  );

  sms_clock_mux u_port5_clock_mux (
    .clk_a(port5_clk),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(port_clock[5])
  );

  sms_clock_mux u_port6_clock_mux (
    .clk_a(port6_clk),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(port_clock[6])
  );

  sms_clock_mux u_port7_clock_mux (
    .clk_a(port7_clk),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(port_clock[7])
  );

  // The assertions check functional operation: they are off in test mode (scan_mode = 1) and
  // after it until the domain's reset has been taken, since shift leaves every flop undefined.
  // The flag below drives nothing but the assertions, so synthesis removes it.
  logic test_state;
  logic checks_on;

  always @(posedge core_clock) begin
    if (scan_mode) begin
      test_state <= 1'b1;
    end else if (!core_reset_n) begin
      test_state <= 1'b0;
    end
  end

  assign checks_on = core_reset_n && !scan_mode && test_state !== 1'b1;

  // Resets of the top
  sms_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  sms_reset_sync u_cfg_reset_sync (
    .clk(cfg_clock),
    .rst_n_in(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(cfg_reset_n)
  );

  sms_reset_sync u_handshake_reset_sync (
    .clk(core_clock),
    .rst_n_in(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(handshake_reset_n)
  );

  // Link pin flops, one stage each way for each port
  sms_link_stage u_port0_link_stage (
    .clk(port_clock[0]),
    .rx_data_in(port0_rx_data),
    .rx_valid_in(port0_rx_valid),
    .rx_last_in(port0_rx_last),
    .rx_data_out(link_rx_data[0]),
    .rx_valid_out(link_rx_valid[0]),
    .rx_last_out(link_rx_last[0]),
    .tx_data_in(link_tx_data[0]),
    .tx_valid_in(link_tx_valid[0]),
    .tx_last_in(link_tx_last[0]),
    .tx_data_out(port0_tx_data),
    .tx_valid_out(port0_tx_valid),
    .tx_last_out(port0_tx_last)
  );

  sms_link_stage u_port1_link_stage (
    .clk(port_clock[1]),
    .rx_data_in(port1_rx_data),
    .rx_valid_in(port1_rx_valid),
    .rx_last_in(port1_rx_last),
    .rx_data_out(link_rx_data[1]),
    .rx_valid_out(link_rx_valid[1]),
    .rx_last_out(link_rx_last[1]),
    .tx_data_in(link_tx_data[1]),
    .tx_valid_in(link_tx_valid[1]),
    .tx_last_in(link_tx_last[1]),
    .tx_data_out(port1_tx_data),
    .tx_valid_out(port1_tx_valid),
    .tx_last_out(port1_tx_last)
  );

  sms_link_stage u_port2_link_stage (
    .clk(port_clock[2]),
    .rx_data_in(port2_rx_data),
    .rx_valid_in(port2_rx_valid),
    .rx_last_in(port2_rx_last),
    .rx_data_out(link_rx_data[2]),
    .rx_valid_out(link_rx_valid[2]),
    .rx_last_out(link_rx_last[2]),
    .tx_data_in(link_tx_data[2]),
    .tx_valid_in(link_tx_valid[2]),
    .tx_last_in(link_tx_last[2]),
    .tx_data_out(port2_tx_data),
    .tx_valid_out(port2_tx_valid),
    .tx_last_out(port2_tx_last)
  );

  sms_link_stage u_port3_link_stage (
    .clk(port_clock[3]),
    .rx_data_in(port3_rx_data),
    .rx_valid_in(port3_rx_valid),
    .rx_last_in(port3_rx_last),
    .rx_data_out(link_rx_data[3]),
    .rx_valid_out(link_rx_valid[3]),
    .rx_last_out(link_rx_last[3]),
    .tx_data_in(link_tx_data[3]),
    .tx_valid_in(link_tx_valid[3]),
    .tx_last_in(link_tx_last[3]),
    .tx_data_out(port3_tx_data),
    .tx_valid_out(port3_tx_valid),
    .tx_last_out(port3_tx_last)
  );

  sms_link_stage u_port4_link_stage (
    .clk(port_clock[4]),
    .rx_data_in(port4_rx_data),
    .rx_valid_in(port4_rx_valid),
    .rx_last_in(port4_rx_last),
    .rx_data_out(link_rx_data[4]),
    .rx_valid_out(link_rx_valid[4]),
    .rx_last_out(link_rx_last[4]),
    .tx_data_in(link_tx_data[4]),
    .tx_valid_in(link_tx_valid[4]),
    .tx_last_in(link_tx_last[4]),
    .tx_data_out(port4_tx_data),
    .tx_valid_out(port4_tx_valid),
    .tx_last_out(port4_tx_last)
  );

  sms_link_stage u_port5_link_stage (
    .clk(port_clock[5]),
    .rx_data_in(port5_rx_data),
    .rx_valid_in(port5_rx_valid),
    .rx_last_in(port5_rx_last),
    .rx_data_out(link_rx_data[5]),
    .rx_valid_out(link_rx_valid[5]),
    .rx_last_out(link_rx_last[5]),
    .tx_data_in(link_tx_data[5]),
    .tx_valid_in(link_tx_valid[5]),
    .tx_last_in(link_tx_last[5]),
    .tx_data_out(port5_tx_data),
    .tx_valid_out(port5_tx_valid),
    .tx_last_out(port5_tx_last)
  );

  sms_link_stage u_port6_link_stage (
    .clk(port_clock[6]),
    .rx_data_in(port6_rx_data),
    .rx_valid_in(port6_rx_valid),
    .rx_last_in(port6_rx_last),
    .rx_data_out(link_rx_data[6]),
    .rx_valid_out(link_rx_valid[6]),
    .rx_last_out(link_rx_last[6]),
    .tx_data_in(link_tx_data[6]),
    .tx_valid_in(link_tx_valid[6]),
    .tx_last_in(link_tx_last[6]),
    .tx_data_out(port6_tx_data),
    .tx_valid_out(port6_tx_valid),
    .tx_last_out(port6_tx_last)
  );

  sms_link_stage u_port7_link_stage (
    .clk(port_clock[7]),
    .rx_data_in(port7_rx_data),
    .rx_valid_in(port7_rx_valid),
    .rx_last_in(port7_rx_last),
    .rx_data_out(link_rx_data[7]),
    .rx_valid_out(link_rx_valid[7]),
    .rx_last_out(link_rx_last[7]),
    .tx_data_in(link_tx_data[7]),
    .tx_valid_in(link_tx_valid[7]),
    .tx_last_in(link_tx_last[7]),
    .tx_data_out(port7_tx_data),
    .tx_valid_out(port7_tx_valid),
    .tx_last_out(port7_tx_last)
  );

  // Partitions
  sms_port u_port0 (
    .port_clk(port_clock[0]),
    .port_rst_n(port0_rst_n),
    .rx_data(link_rx_data[0]),
    .rx_valid(link_rx_valid[0]),
    .rx_last(link_rx_last[0]),
    .tx_data(link_tx_data[0]),
    .tx_valid(link_tx_valid[0]),
    .tx_last(link_tx_last[0]),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .wr_req(port_wr_req[0]),
    .wr_dest(port_wr_dest[0]),
    .wr_data(port_wr_data[0]),
    .wr_gnt(wr_gnt[0]),
    .rd_valid(rd_valid[0]),
    .rd_data(rd_data),
    .rd_credit(port_rd_credit[0]),
    .cfg_sel(cfg_sel[0]),
    .cfg_write(bus_write),
    .cfg_addr(bus_addr),
    .cfg_wdata(bus_wdata),
    .cfg_rdata(port_cfg_rdata[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(port_scan_out[0])
  );

  sms_port u_port1 (
    .port_clk(port_clock[1]),
    .port_rst_n(port1_rst_n),
    .rx_data(link_rx_data[1]),
    .rx_valid(link_rx_valid[1]),
    .rx_last(link_rx_last[1]),
    .tx_data(link_tx_data[1]),
    .tx_valid(link_tx_valid[1]),
    .tx_last(link_tx_last[1]),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .wr_req(port_wr_req[1]),
    .wr_dest(port_wr_dest[1]),
    .wr_data(port_wr_data[1]),
    .wr_gnt(wr_gnt[1]),
    .rd_valid(rd_valid[1]),
    .rd_data(rd_data),
    .rd_credit(port_rd_credit[1]),
    .cfg_sel(cfg_sel[1]),
    .cfg_write(bus_write),
    .cfg_addr(bus_addr),
    .cfg_wdata(bus_wdata),
    .cfg_rdata(port_cfg_rdata[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(port_scan_out[1])
  );

  sms_port u_port2 (
    .port_clk(port_clock[2]),
    .port_rst_n(port2_rst_n),
    .rx_data(link_rx_data[2]),
    .rx_valid(link_rx_valid[2]),
    .rx_last(link_rx_last[2]),
    .tx_data(link_tx_data[2]),
    .tx_valid(link_tx_valid[2]),
    .tx_last(link_tx_last[2]),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .wr_req(port_wr_req[2]),
    .wr_dest(port_wr_dest[2]),
    .wr_data(port_wr_data[2]),
    .wr_gnt(wr_gnt[2]),
    .rd_valid(rd_valid[2]),
    .rd_data(rd_data),
    .rd_credit(port_rd_credit[2]),
    .cfg_sel(cfg_sel[2]),
    .cfg_write(bus_write),
    .cfg_addr(bus_addr),
    .cfg_wdata(bus_wdata),
    .cfg_rdata(port_cfg_rdata[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(port_scan_out[2])
  );

  sms_port u_port3 (
    .port_clk(port_clock[3]),
    .port_rst_n(port3_rst_n),
    .rx_data(link_rx_data[3]),
    .rx_valid(link_rx_valid[3]),
    .rx_last(link_rx_last[3]),
    .tx_data(link_tx_data[3]),
    .tx_valid(link_tx_valid[3]),
    .tx_last(link_tx_last[3]),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .wr_req(port_wr_req[3]),
    .wr_dest(port_wr_dest[3]),
    .wr_data(port_wr_data[3]),
    .wr_gnt(wr_gnt[3]),
    .rd_valid(rd_valid[3]),
    .rd_data(rd_data),
    .rd_credit(port_rd_credit[3]),
    .cfg_sel(cfg_sel[3]),
    .cfg_write(bus_write),
    .cfg_addr(bus_addr),
    .cfg_wdata(bus_wdata),
    .cfg_rdata(port_cfg_rdata[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(port_scan_out[3])
  );

  sms_port u_port4 (
    .port_clk(port_clock[4]),
    .port_rst_n(port4_rst_n),
    .rx_data(link_rx_data[4]),
    .rx_valid(link_rx_valid[4]),
    .rx_last(link_rx_last[4]),
    .tx_data(link_tx_data[4]),
    .tx_valid(link_tx_valid[4]),
    .tx_last(link_tx_last[4]),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .wr_req(port_wr_req[4]),
    .wr_dest(port_wr_dest[4]),
    .wr_data(port_wr_data[4]),
    .wr_gnt(wr_gnt[4]),
    .rd_valid(rd_valid[4]),
    .rd_data(rd_data),
    .rd_credit(port_rd_credit[4]),
    .cfg_sel(cfg_sel[4]),
    .cfg_write(bus_write),
    .cfg_addr(bus_addr),
    .cfg_wdata(bus_wdata),
    .cfg_rdata(port_cfg_rdata[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(port_scan_out[4])
  );

  sms_port u_port5 (
    .port_clk(port_clock[5]),
    .port_rst_n(port5_rst_n),
    .rx_data(link_rx_data[5]),
    .rx_valid(link_rx_valid[5]),
    .rx_last(link_rx_last[5]),
    .tx_data(link_tx_data[5]),
    .tx_valid(link_tx_valid[5]),
    .tx_last(link_tx_last[5]),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .wr_req(port_wr_req[5]),
    .wr_dest(port_wr_dest[5]),
    .wr_data(port_wr_data[5]),
    .wr_gnt(wr_gnt[5]),
    .rd_valid(rd_valid[5]),
    .rd_data(rd_data),
    .rd_credit(port_rd_credit[5]),
    .cfg_sel(cfg_sel[5]),
    .cfg_write(bus_write),
    .cfg_addr(bus_addr),
    .cfg_wdata(bus_wdata),
    .cfg_rdata(port_cfg_rdata[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:10]),
    .scan_out(port_scan_out[5])
  );

  sms_port u_port6 (
    .port_clk(port_clock[6]),
    .port_rst_n(port6_rst_n),
    .rx_data(link_rx_data[6]),
    .rx_valid(link_rx_valid[6]),
    .rx_last(link_rx_last[6]),
    .tx_data(link_tx_data[6]),
    .tx_valid(link_tx_valid[6]),
    .tx_last(link_tx_last[6]),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .wr_req(port_wr_req[6]),
    .wr_dest(port_wr_dest[6]),
    .wr_data(port_wr_data[6]),
    .wr_gnt(wr_gnt[6]),
    .rd_valid(rd_valid[6]),
    .rd_data(rd_data),
    .rd_credit(port_rd_credit[6]),
    .cfg_sel(cfg_sel[6]),
    .cfg_write(bus_write),
    .cfg_addr(bus_addr),
    .cfg_wdata(bus_wdata),
    .cfg_rdata(port_cfg_rdata[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[13:12]),
    .scan_out(port_scan_out[6])
  );

  sms_port u_port7 (
    .port_clk(port_clock[7]),
    .port_rst_n(port7_rst_n),
    .rx_data(link_rx_data[7]),
    .rx_valid(link_rx_valid[7]),
    .rx_last(link_rx_last[7]),
    .tx_data(link_tx_data[7]),
    .tx_valid(link_tx_valid[7]),
    .tx_last(link_tx_last[7]),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .wr_req(port_wr_req[7]),
    .wr_dest(port_wr_dest[7]),
    .wr_data(port_wr_data[7]),
    .wr_gnt(wr_gnt[7]),
    .rd_valid(rd_valid[7]),
    .rd_data(rd_data),
    .rd_credit(port_rd_credit[7]),
    .cfg_sel(cfg_sel[7]),
    .cfg_write(bus_write),
    .cfg_addr(bus_addr),
    .cfg_wdata(bus_wdata),
    .cfg_rdata(port_cfg_rdata[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:14]),
    .scan_out(port_scan_out[7])
  );

  assign scan_out = {2'b00, port_scan_out};

  // Pin flops of the write and read buses
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      write_request <= '0;
      write_dest <= '0;
      wr_gnt <= '0;
      credit_return <= '0;
    end else begin
      write_request <= port_wr_req;
      write_dest <= port_wr_dest;
      wr_gnt <= write_grant;
      credit_return <= port_rd_credit;
    end
  end

  sms_slot_arbiter u_slot_arbiter (
    .scan_mode(scan_mode),
    .clk(core_clock),
    .rst_n(core_reset_n),
    .write_request(write_request),
    .write_dest(write_dest),
    .queue_full(queue_full),
    .any_free(any_free),
    .free_cell(free_cell),
    .readable_available(readable_available),
    .credit_return(credit_return),
    .read_cell(read_cell),
    .write_phase(write_phase),
    .write_grant(write_grant),
    .write_allocate(write_allocate),
    .drop_queue(drop_queue),
    .read_grant(read_grant),
    .write_load(write_load),
    .write_cell(write_cell),
    .write_queue(write_queue),
    .write_commit(write_commit),
    .read_load(read_load),
    .read_queue(read_queue),
    .read_notify(read_notify),
    .read_notify_queue(read_notify_queue),
    .read_capture(read_capture),
    .release_cell(release_cell),
    .credits(credits)
  );

  sms_free_map u_free_map (
    .scan_mode(scan_mode),
    .clk(core_clock),
    .rst_n(core_reset_n),
    .allocate(write_load),
    .allocate_cell(write_cell),
    .release_valid(read_capture),
    .release_cell(release_cell),
    .free_cell(free_cell),
    .any_free(any_free),
    .free_count(free_count)
  );

  sms_queue_ctrl u_queue_ctrl (
    .scan_mode(scan_mode),
    .clk(core_clock),
    .rst_n(core_reset_n),
    .write_phase(write_phase),
    .write_load(write_load),
    .write_commit(write_commit),
    .write_queue(write_queue),
    .read_grant(read_grant),
    .queue_full(queue_full),
    .readable_available(readable_available),
    .read_row(read_row),
    .write_row(write_row),
    .queue_length(queue_length)
  );

  sms_queue_ram u_queue_ram (
    .scan_mode(scan_mode),
    .rst_n(core_reset_n),
    .clk(core_clock),
    .write_enable(write_commit),
    .write_row(write_row),
    .write_lane(write_queue),
    .write_cell(write_cell),
    .read_enable(read_grant != '0),
    .read_row(read_row),
    .read_lane(read_queue),
    .read_cell(read_cell)
  );

  sms_write_xbar u_write_xbar (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .write_grant(write_grant),
    .port_data(port_wr_data),
    .bank_data(bank_write_data)
  );

  // Banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    sms_bank u_bank (
      .clk(core_clock),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .write_load(write_load),
      .write_cell(write_cell),
      .write_data(bank_write_data[b*BANK_BITS +: BANK_BITS]),
      .read_load(read_load),
      .read_cell(read_cell),
      .read_data(bank_read_data[b*BANK_BITS +: BANK_BITS])
    );

    // Write grant to bank write at exactly 2 edges, writes on even and reads on odd edges
    always @(posedge core_clock) begin
      assert (!checks_on || ((u_bank.chip_enable && u_bank.write_enable) == $past(write_allocate, 2)));
      assert (!checks_on || !u_bank.write_enable || (u_bank.address == $past(free_cell, 2)));
      assert (!checks_on || !u_bank.chip_enable || (u_bank.write_enable == write_phase));
    end
  end

  sms_read_reg u_read_reg (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .capture(read_capture),
    .bank_data(bank_read_data),
    .notify(read_notify),
    .notify_queue(read_notify_queue),
    .rd_data(rd_data),
    .rd_valid(rd_valid)
  );

  sms_reg_port u_reg_port (
    .scan_mode(scan_mode),
    .cfg_clk(cfg_clock),
    .cfg_rst_n(cfg_reset_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk(core_clock),
    .handshake_rst_n(handshake_reset_n),
    .rst_n(core_reset_n),
    .port_sel(cfg_sel),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .port_rdata(port_cfg_rdata),
    .free_count(free_count),
    .queue_length(queue_length),
    .credits(credits),
    .drop_queue(drop_queue)
  );

  // Read grant to the rd_valid pin flop in exactly 2 edges. The flop is set at e2, so it is
  // sampled one edge later.
  always @(posedge core_clock) begin
    assert (!checks_on || (rd_valid == $past(read_grant, 3)));
  end

endmodule
