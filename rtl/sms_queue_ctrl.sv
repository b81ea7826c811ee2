// Pointer queues of the eight outputs. A write granted at e0 raises the tail and the reserved
// count at e1 and the readable count at e2, when its entry lands in the queue RAM, and a read
// grant at read e0 takes the head entry and lowers both counts. The full flag is registered at
// odd edges from the counts and both updates of that edge, so the write slot at the next even
// edge sees the exact reserved count without an adder in its grant cycle.
module sms_queue_ctrl
  import sms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic write_phase,
  input  logic write_load,
  input  logic write_commit,
  input  logic [PORT_BITS-1:0] write_queue,
  input  logic [NUM_PORTS-1:0] read_grant,
  output logic [NUM_PORTS-1:0] queue_full,
  output logic [NUM_PORTS-1:0] readable_available,
  output logic [QUEUE_INDEX_BITS-1:0] read_row,
  output logic [QUEUE_INDEX_BITS-1:0] write_row,
  output logic [NUM_PORTS-1:0][QUEUE_COUNT_BITS-1:0] queue_length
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

  logic [NUM_PORTS-1:0][QUEUE_INDEX_BITS-1:0] head;
  logic [NUM_PORTS-1:0][QUEUE_INDEX_BITS-1:0] tail;
  logic [NUM_PORTS-1:0][QUEUE_COUNT_BITS-1:0] reserved;
  logic [NUM_PORTS-1:0][QUEUE_COUNT_BITS-1:0] readable;
  logic [NUM_PORTS-1:0] reserved_increment;
  logic [NUM_PORTS-1:0] readable_increment;
  logic [NUM_PORTS-1:0] reaches_depth;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      reserved_increment[o] = write_load && write_queue == o[PORT_BITS-1:0];
      readable_increment[o] = write_commit && write_queue == o[PORT_BITS-1:0];
      reaches_depth[o] = reserved[o] == QUEUE_COUNT_BITS'(QUEUE_DEPTH)
                         || (reserved_increment[o] && reserved[o] == QUEUE_COUNT_BITS'(QUEUE_DEPTH - 1));
    end
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (!rst_n) begin
        head[o] <= '0;
        tail[o] <= '0;
        reserved[o] <= '0;
        readable[o] <= '0;
      end else begin
        if (reserved_increment[o]) begin
          tail[o] <= tail[o] + 1'b1;
        end
        if (reserved_increment[o] && !read_grant[o]) begin
          reserved[o] <= reserved[o] + 1'b1;
        end else if (read_grant[o] && !reserved_increment[o]) begin
          reserved[o] <= reserved[o] - 1'b1;
        end
        if (read_grant[o]) begin
          head[o] <= head[o] + 1'b1;
        end
        if (readable_increment[o]) begin
          readable[o] <= readable[o] + 1'b1;
        end else if (read_grant[o]) begin
          readable[o] <= readable[o] - 1'b1;
        end
      end
    end
  end

  // Full flags for the next write slot
  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (!rst_n) begin
        queue_full[o] <= 1'b0;
      end else if (!write_phase) begin
        queue_full[o] <= reaches_depth[o] && !read_grant[o];
      end
    end
  end

  // Readable after this edge, for the read eligibility registered at even edges
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      readable_available[o] = (readable[o] != '0) | readable_increment[o];
    end
  end

  // Queue RAM rows
  always_comb begin
    read_row = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      read_row = read_row | (read_grant[o] ? head[o] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
    end else if (write_load) begin
      write_row <= tail[write_queue];
    end
  end

  assign queue_length = readable;

  // Counts stay within the queue
  always @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      assert (!checks_on || (reserved[o] <= QUEUE_COUNT_BITS'(QUEUE_DEPTH)));
      assert (!checks_on || (readable[o] <= reserved[o]));
      assert (!checks_on || !(reserved_increment[o] && reserved[o] == QUEUE_COUNT_BITS'(QUEUE_DEPTH)));
      assert (!checks_on || !(read_grant[o] && readable[o] == '0));
    end
  end

endmodule
