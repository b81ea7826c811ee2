// Asynchronous FIFO with Gray-coded pointers and two-flop pointer synchronizers. The storage is
// written on the write clock and read through a mux on the read clock, so the read data is held
// data that read_valid qualifies from the synchronized write pointer. The storage has no reset: a
// word changes only when the write end writes it, so a word that the read end may still take stays
// stable through a reset of either end. Both ends must be reset together, because neither pointer
// follows the other through a reset.
module sms_async_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8
) (
  input  logic write_clk,
  input  logic scan_mode,
  input  logic write_reset_n,
  input  logic write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic write_full,
  input  logic read_clk,
  input  logic read_reset_n,
  input  logic read_enable,
  output logic read_valid,
  output logic [WIDTH-1:0] read_data
);

  // The assertions check functional operation: they are off in test mode (scan_mode = 1) and
  // after it until the domain's reset has been taken, since shift leaves every flop undefined.
  // The flag below drives nothing but the assertions, so synthesis removes it.
  logic test_state_write;
  logic checks_on_write;

  always @(posedge write_clk) begin
    if (scan_mode) begin
      test_state_write <= 1'b1;
    end else if (!write_reset_n) begin
      test_state_write <= 1'b0;
    end
  end

  assign checks_on_write = write_reset_n && !scan_mode && test_state_write !== 1'b1;

  // The assertions check functional operation: they are off in test mode (scan_mode = 1) and
  // after it until the domain's reset has been taken, since shift leaves every flop undefined.
  // The flag below drives nothing but the assertions, so synthesis removes it.
  logic test_state_read;
  logic checks_on_read;

  always @(posedge read_clk) begin
    if (scan_mode) begin
      test_state_read <= 1'b1;
    end else if (!read_reset_n) begin
      test_state_read <= 1'b0;
    end
  end

  assign checks_on_read = read_reset_n && !scan_mode && test_state_read !== 1'b1;

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_gray_lapped;

  // Write pointer
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage: held data, written only out of reset and never cleared
  always_ff @(posedge write_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_reset_n && write_enable && write_binary[INDEX_BITS-1:0] == INDEX_BITS'(entry)) begin
        storage[entry] <= write_data;
      end
    end
  end

  // Full when the write pointer is one lap ahead of the read pointer, and while the write end is in
  // reset
  sms_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign read_gray_lapped = {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};
  assign write_full = !write_reset_n || write_gray == read_gray_lapped;

  // Read pointer
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Read data
  sms_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign read_valid = read_gray != write_gray_synced;
  assign read_data = storage[read_binary[INDEX_BITS-1:0]];

  // Overrun and underrun
  assert property (@(posedge write_clk) disable iff (!checks_on_write)
    !(write_enable && write_full))
    else $error("sms_async_fifo: write while full");

  assert property (@(posedge read_clk) disable iff (!checks_on_read)
    !(read_enable && !read_valid))
    else $error("sms_async_fifo: read while empty");

endmodule
