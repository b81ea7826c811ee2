// Transmit output registers, with the closing flit for a cell cut off by a core reset
module sms_link_tx
  import sms_pkg::*;
(
  input  logic port_clk,
  input  logic port_reset_n,
  input  logic crossing_reset_n,
  input  logic fifo_valid,
  input  logic [FLIT_BITS:0] fifo_data,
  output logic fifo_read,
  output logic [FLIT_BITS-1:0] tx_data,
  output logic tx_valid,
  output logic tx_last
);

  logic restart;
  logic tx_cell_open;
  logic close_cell;

  // First cycle after a reset of either domain
  always_ff @(posedge port_clk) begin
    if (!crossing_reset_n) begin
      restart <= 1'b1;
    end else begin
      restart <= 1'b0;
    end
  end

  // A cell that a core reset cut off is ended with one flit of zeros and last set, so that the
  // receiver drops the fragment as a framing error and takes the next cell whole.
  assign close_cell = restart && tx_cell_open;
  assign fifo_read = fifo_valid && !close_cell;

  // Output registers
  always_ff @(posedge port_clk) begin
    if (!crossing_reset_n) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      tx_data <= '0;
    end else if (close_cell) begin
      tx_valid <= 1'b1;
      tx_last <= 1'b1;
      tx_data <= '0;
    end else if (fifo_valid) begin
      tx_valid <= 1'b1;
      tx_last <= fifo_data[FLIT_BITS];
      tx_data <= fifo_data[FLIT_BITS-1:0];
    end else begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      tx_data <= '0;
    end
  end

  // Cell open on the link
  always_ff @(posedge port_clk) begin
    if (!port_reset_n) begin
      tx_cell_open <= 1'b0;
    end else if (tx_valid) begin
      tx_cell_open <= !tx_last;
    end
  end

endmodule
