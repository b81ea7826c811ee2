// Configuration registers of the port partition: bus pin registers, counters and read data
module sms_port_regs
  import sms_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic cfg_sel,
  input  logic cfg_write,
  input  logic [PORT_CFG_ADDR_BITS-1:0] cfg_addr,
  // Only the route entry bits are writable, so the upper data bits are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,
  output logic route_write,
  output logic [ROUTE_INDEX_BITS-1:0] route_index,
  output logic [PORT_BITS:0] route_write_entry,
  input  logic [PORT_BITS:0] route_read_entry,
  input  logic rx_cell,
  input  logic rx_drop_framing,
  input  logic rx_drop_route,
  input  logic rx_drop_no_buffer,
  input  logic tx_cell,
  input  logic tx_discarded,
  input  logic [CREDIT_BITS-1:0] ingress_buffers_held,
  input  logic [CREDIT_BITS-1:0] egress_buffers_full,
  input  logic port_in_reset
);

  logic select;
  logic write;
  logic [PORT_CFG_ADDR_BITS-1:0] address;
  logic [PORT_BITS:0] write_data;
  logic route_selected;
  logic [CFG_DATA_BITS-1:0] status;
  logic [CFG_DATA_BITS-1:0] read_value;
  logic [COUNTER_BITS-1:0] rx_cells;
  logic [COUNTER_BITS-1:0] rx_drops_framing;
  logic [COUNTER_BITS-1:0] rx_drops_route;
  logic [COUNTER_BITS-1:0] rx_drops_no_buffer;
  logic [COUNTER_BITS-1:0] tx_cells;
  logic [COUNTER_BITS-1:0] tx_discards;

  // Bus pin registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      select <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      select <= cfg_sel;
      write <= cfg_write;
      address <= cfg_addr;
      write_data <= cfg_wdata[PORT_BITS:0];
    end
  end

  // Route table access
  assign route_selected = address[PORT_CFG_ADDR_BITS-1:ROUTE_INDEX_BITS] == '0;
  assign route_write = select && write && route_selected;
  assign route_index = address[ROUTE_INDEX_BITS-1:0];
  assign route_write_entry = write_data;

  // Event counters
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_cells <= '0;
      rx_drops_framing <= '0;
      rx_drops_route <= '0;
      rx_drops_no_buffer <= '0;
      tx_cells <= '0;
      tx_discards <= '0;
    end else begin
      if (rx_cell) begin
        rx_cells <= rx_cells + 1'b1;
      end
      if (rx_drop_framing) begin
        rx_drops_framing <= rx_drops_framing + 1'b1;
      end
      if (rx_drop_route) begin
        rx_drops_route <= rx_drops_route + 1'b1;
      end
      if (rx_drop_no_buffer) begin
        rx_drops_no_buffer <= rx_drops_no_buffer + 1'b1;
      end
      if (tx_cell) begin
        tx_cells <= tx_cells + 1'b1;
      end
      if (tx_discarded) begin
        tx_discards <= tx_discards + 1'b1;
      end
    end
  end

  // Read data
  assign status = {23'b0, port_in_reset, 2'b0, egress_buffers_full, 2'b0, ingress_buffers_held};

  always_comb begin
    case (address)
      REG_RX_CELLS: read_value = rx_cells;
      REG_RX_DROP_FRAMING: read_value = rx_drops_framing;
      REG_RX_DROP_ROUTE: read_value = rx_drops_route;
      REG_RX_DROP_NO_BUFFER: read_value = rx_drops_no_buffer;
      REG_TX_CELLS: read_value = tx_cells;
      REG_TX_DISCARDED: read_value = tx_discards;
      REG_STATUS: read_value = status;
      default: read_value = route_selected ? CFG_DATA_BITS'(route_read_entry) : '0;
    endcase
  end

  // Held until the next read
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_rdata <= '0;
    end else if (select && !write) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
