// Receive pin registers and the framing flag that aligns ingress FIFO writes to cell starts
module sms_link_rx
  import sms_pkg::*;
(
  input  logic port_clk,
  input  logic port_reset_n,
  input  logic crossing_reset_n,
  input  logic [FLIT_BITS-1:0] rx_data,
  input  logic rx_valid,
  input  logic rx_last,
  output logic fifo_write,
  output logic [FLIT_BITS:0] fifo_data
);

  logic [FLIT_BITS-1:0] pin_data;
  logic pin_valid;
  logic pin_last;
  logic rx_in_cell;
  logic write_open;

  // Pin registers
  always_ff @(posedge port_clk) begin
    if (!port_reset_n) begin
      pin_data <= '0;
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
    end else begin
      pin_data <= rx_data;
      pin_valid <= rx_valid;
      pin_last <= rx_last;
    end
  end

  // The flag follows the link through a core reset, so it knows where the next cell starts.
  always_ff @(posedge port_clk) begin
    if (!port_reset_n) begin
      rx_in_cell <= 1'b0;
    end else if (pin_valid) begin
      rx_in_cell <= !pin_last;
    end
  end

  // Writes resume at the first flit of a cell
  always_ff @(posedge port_clk) begin
    if (!crossing_reset_n) begin
      write_open <= 1'b0;
    end else if (pin_valid && !rx_in_cell) begin
      write_open <= 1'b1;
    end
  end

  assign fifo_write = pin_valid && (write_open || !rx_in_cell);
  assign fifo_data = {pin_last, pin_data};

endmodule
