// Port partition. Link flits are received on port_clk, cross into core_clk through the ingress FIFO
// and are assembled into cells for the write bus. Cells from the read bus are captured into egress
// buffers and cross back through the egress FIFO to the link. Both ends of each FIFO are reset
// while either core_rst_n or port_rst_n is asserted, from the AND of the two synchronized into each
// clock.
module sms_port
  import sms_pkg::*;
(
  input  logic port_clk,
  input  logic port_rst_n,
  input  logic [FLIT_BITS-1:0] rx_data,
  input  logic rx_valid,
  input  logic rx_last,
  output logic [FLIT_BITS-1:0] tx_data,
  output logic tx_valid,
  output logic tx_last,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic wr_req,
  output logic [PORT_BITS-1:0] wr_dest,
  output logic [CELL_BITS-1:0] wr_data,
  input  logic wr_gnt,
  input  logic rd_valid,
  input  logic [CELL_BITS-1:0] rd_data,
  output logic rd_credit,
  input  logic cfg_sel,
  input  logic cfg_write,
  input  logic [PORT_CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,
  input  logic scan_en,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out
);

  logic crossing_rst_n;
  logic core_reset_n;
  logic core_crossing_reset_n;
  logic port_reset_n;
  logic port_crossing_reset_n;

  logic ingress_write;
  logic [FLIT_BITS:0] ingress_write_data;
  logic ingress_valid;
  logic [FLIT_BITS:0] ingress_read_data;
  logic ingress_read;
  logic egress_write;
  logic [FLIT_BITS:0] egress_write_data;
  logic egress_full;
  logic egress_valid;
  logic [FLIT_BITS:0] egress_read_data;
  logic egress_read;

  logic [ROUTE_INDEX_BITS-1:0] lookup_index;
  logic [PORT_BITS:0] lookup_entry;
  logic route_write;
  logic [ROUTE_INDEX_BITS-1:0] route_index;
  logic [PORT_BITS:0] route_write_entry;
  logic [PORT_BITS:0] route_read_entry;

  logic cell_complete;
  logic drop_framing;
  logic drop_route;
  logic drop_no_buffer;
  logic cell_sent;
  logic cell_discarded;
  logic [CREDIT_BITS-1:0] ingress_buffers_held;
  logic [CREDIT_BITS-1:0] egress_buffers_full;

  // Resets
  assign crossing_rst_n = core_rst_n & port_rst_n;

  sms_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  sms_reset_sync u_core_crossing_reset_sync (
    .clk(core_clk),
    .rst_n_in(crossing_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_crossing_reset_n)
  );

  sms_reset_sync u_port_reset_sync (
    .clk(port_clk),
    .rst_n_in(port_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(port_reset_n)
  );

  sms_reset_sync u_port_crossing_reset_sync (
    .clk(port_clk),
    .rst_n_in(crossing_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(port_crossing_reset_n)
  );

  // Ingress
  sms_link_rx u_link_rx (
    .port_clk(port_clk),
    .port_reset_n(port_reset_n),
    .crossing_reset_n(port_crossing_reset_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_last(rx_last),
    .fifo_write(ingress_write),
    .fifo_data(ingress_write_data)
  );

  // The link has no back-pressure and the core side reads faster than the port writes, so the
  // ingress FIFO's full flag is left to its overrun assertion.
  /* verilator lint_off PINCONNECTEMPTY */
  sms_async_fifo #(
    .WIDTH(FLIT_BITS + 1),
    .DEPTH(INGRESS_FIFO_DEPTH)
  ) u_ingress_fifo (
    .scan_mode(scan_mode),
    .write_clk(port_clk),
    .write_reset_n(port_crossing_reset_n),
    .write_enable(ingress_write),
    .write_data(ingress_write_data),
    .write_full(),
    .read_clk(core_clk),
    .read_reset_n(core_crossing_reset_n),
    .read_enable(ingress_read),
    .read_valid(ingress_valid),
    .read_data(ingress_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sms_ingress u_ingress (
    .scan_mode(scan_mode),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .crossing_reset_n(core_crossing_reset_n),
    .scan_en(scan_en),
    .fifo_valid(ingress_valid),
    .fifo_data(ingress_read_data),
    .fifo_read(ingress_read),
    .lookup_index(lookup_index),
    .lookup_entry(lookup_entry),
    .wr_req(wr_req),
    .wr_dest(wr_dest),
    .wr_data(wr_data),
    .wr_gnt(wr_gnt),
    .cell_complete(cell_complete),
    .drop_framing(drop_framing),
    .drop_route(drop_route),
    .drop_no_buffer(drop_no_buffer),
    .buffers_held(ingress_buffers_held)
  );

  sms_route_table u_route_table (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .write_enable(route_write),
    .write_index(route_index),
    .write_entry(route_write_entry),
    .lookup_index(lookup_index),
    .lookup_entry(lookup_entry),
    .read_index(route_index),
    .read_entry(route_read_entry)
  );

  // Egress
  sms_egress u_egress (
    .scan_mode(scan_mode),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .crossing_reset_n(core_crossing_reset_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_credit(rd_credit),
    .fifo_write(egress_write),
    .fifo_data(egress_write_data),
    .fifo_full(egress_full),
    .cell_sent(cell_sent),
    .cell_discarded(cell_discarded),
    .buffers_full(egress_buffers_full)
  );

  sms_async_fifo #(
    .WIDTH(FLIT_BITS + 1),
    .DEPTH(EGRESS_FIFO_DEPTH)
  ) u_egress_fifo (
    .scan_mode(scan_mode),
    .write_clk(core_clk),
    .write_reset_n(core_crossing_reset_n),
    .write_enable(egress_write),
    .write_data(egress_write_data),
    .write_full(egress_full),
    .read_clk(port_clk),
    .read_reset_n(port_crossing_reset_n),
    .read_enable(egress_read),
    .read_valid(egress_valid),
    .read_data(egress_read_data)
  );

  sms_link_tx u_link_tx (
    .port_clk(port_clk),
    .port_reset_n(port_reset_n),
    .crossing_reset_n(port_crossing_reset_n),
    .fifo_valid(egress_valid),
    .fifo_data(egress_read_data),
    .fifo_read(egress_read),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_last(tx_last)
  );

  // Registers
  sms_port_regs u_regs (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .route_write(route_write),
    .route_index(route_index),
    .route_write_entry(route_write_entry),
    .route_read_entry(route_read_entry),
    .rx_cell(cell_complete),
    .rx_drop_framing(drop_framing),
    .rx_drop_route(drop_route),
    .rx_drop_no_buffer(drop_no_buffer),
    .tx_cell(cell_sent),
    .tx_discarded(cell_discarded),
    .ingress_buffers_held(ingress_buffers_held),
    .egress_buffers_full(egress_buffers_full),
    .port_in_reset(!core_crossing_reset_n)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
