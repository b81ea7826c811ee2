// Transmit output registers and the closing sequence for a cell that a core reset cut off. The
// port side keeps the open cell's flit position through a core reset, and on leaving the reset it
// ends the fragment so that the receiver drops it as a framing error and takes the next cell whole.
// A fragment of 15 flits gets one flit without last first, because a last on flit 16 would make it
// a well-framed cell.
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

  localparam logic [FLIT_INDEX_BITS-1:0] LAST_POSITION = FLIT_INDEX_BITS'(FLITS_PER_CELL - 1);

  logic closing;
  logic tx_cell_open;
  logic [FLIT_INDEX_BITS-1:0] tx_position;
  logic close_flit;
  logic close_last;
  logic sent;
  logic sent_last;

  // Closing flits, zero data, sent before anything from the FIFO
  assign close_flit = closing && tx_cell_open;
  assign close_last = tx_position != LAST_POSITION;
  assign fifo_read = fifo_valid && !close_flit;
  assign sent = close_flit || fifo_valid;
  assign sent_last = close_flit ? close_last : fifo_data[FLIT_BITS];

  always_ff @(posedge port_clk) begin
    if (!crossing_reset_n) begin
      closing <= 1'b1;
    end else begin
      closing <= close_flit && !close_last;
    end
  end

  // Output registers
  always_ff @(posedge port_clk) begin
    if (!crossing_reset_n) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      tx_data <= '0;
    end else if (close_flit) begin
      tx_valid <= 1'b1;
      tx_last <= close_last;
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

  // Open cell and flit position on the link, kept through a core reset
  always_ff @(posedge port_clk) begin
    if (!port_reset_n) begin
      tx_cell_open <= 1'b0;
      tx_position <= '0;
    end else if (sent && crossing_reset_n) begin
      tx_cell_open <= !sent_last;
      tx_position <= sent_last ? '0 : tx_position + 1'b1;
    end
  end

endmodule
