// Queue RAM: one byte lane of fakeregfile_64x64 per output, one row per queue entry
module sms_queue_ram
  import sms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic write_enable,
  input  logic [QUEUE_INDEX_BITS-1:0] write_row,
  input  logic [PORT_BITS-1:0] write_lane,
  input  logic [CELL_ADDR_BITS-1:0] write_cell,
  input  logic read_enable,
  input  logic [QUEUE_INDEX_BITS-1:0] read_row,
  input  logic [PORT_BITS-1:0] read_lane,
  output logic [CELL_ADDR_BITS-1:0] read_cell
);

  // The assertions check functional operation: they are off in test mode (scan_mode = 1) and
  // after it until the domain's reset has been taken, since shift leaves every flop undefined.
  // The flag below drives nothing but the assertions, so synthesis removes it.
  logic test_state;
  logic checks_on;

  always @(posedge clk) begin
    if (scan_mode) begin
      test_state <= 1'b1;
    end else if (!rst_n) begin
      test_state <= 1'b0;
    end
  end

  assign checks_on = rst_n && !scan_mode && test_state !== 1'b1;

  logic [NUM_PORTS*CELL_ADDR_BITS-1:0] write_mask;
  logic [NUM_PORTS*CELL_ADDR_BITS-1:0] read_word;

  assign write_mask = {{(NUM_PORTS-1)*CELL_ADDR_BITS{1'b0}}, {CELL_ADDR_BITS{1'b1}}} << (write_lane * CELL_ADDR_BITS);

  fakeregfile_64x64 u_regfile (
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_row),
    .wdata_in({NUM_PORTS{write_cell}}),
    .wmask_in(write_mask),
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_row),
    .rdata_out(read_word)
  );

  // Lane of the output read at e0
  assign read_cell = read_word[read_lane*CELL_ADDR_BITS +: CELL_ADDR_BITS];

  // Writes on even edges and reads on odd ones never meet
  always @(posedge clk) begin
    assert (!checks_on || !(write_enable && read_enable));
  end

endmodule
