// Slot arbiter. Write slots fall on even core edges and read slots on odd ones, and each kind of
// slot is granted round-robin over the eight ports, starting after the port it granted last. The
// read eligibility vector is registered one edge ahead, and write eligibility is formed from the
// registered request, destination, queue-full and free-cell flags, so the grant cycle holds little
// more than the pick and the muxes behind it. The arbiter also keeps the egress credits and the
// valid and address stages of both slot pipelines.
module sms_slot_arbiter
  import sms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  input  logic [NUM_PORTS-1:0] write_request,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0] write_dest,
  input  logic [NUM_PORTS-1:0] queue_full,
  input  logic any_free,
  input  logic [CELL_ADDR_BITS-1:0] free_cell,
  input  logic [NUM_PORTS-1:0] readable_available,
  input  logic [NUM_PORTS-1:0] credit_return,
  input  logic [CELL_ADDR_BITS-1:0] read_cell,

  output logic write_phase,
  output logic [NUM_PORTS-1:0] write_grant,
  output logic write_allocate,
  output logic [NUM_PORTS-1:0] drop_queue,
  output logic [NUM_PORTS-1:0] read_grant,

  output logic write_load,
  output logic [CELL_ADDR_BITS-1:0] write_cell,
  output logic [PORT_BITS-1:0] write_queue,
  output logic write_commit,
  output logic read_load,
  output logic [PORT_BITS-1:0] read_queue,
  output logic read_notify,
  output logic [PORT_BITS-1:0] read_notify_queue,
  output logic read_capture,
  output logic [CELL_ADDR_BITS-1:0] release_cell,

  output logic [NUM_PORTS-1:0][CREDIT_BITS-1:0] credits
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

  // Ports above the lowest set bit
  function automatic logic [NUM_PORTS-1:0] above(input logic [NUM_PORTS-1:0] port);
    logic [NUM_PORTS-1:0] after;
    after[0] = 1'b0;
    for (int i = 1; i < NUM_PORTS; i++) begin
      after[i] = after[i-1] | port[i-1];
    end
    return after;
  endfunction

  // Round-robin pick. Port j is ahead of port i when it comes first in the order that starts
  // after the last grant; that order depends only on the registered position, so the requests
  // pass just one AND-OR level.
  function automatic logic [NUM_PORTS-1:0] pick(input logic [NUM_PORTS-1:0] request,
                                                 input logic [NUM_PORTS-1:0] after_last);
    logic [NUM_PORTS-1:0] grant;
    logic [NUM_PORTS-1:0] ahead;
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (j < i) begin
          ahead[j] = after_last[j] | !after_last[i];
        end else begin
          ahead[j] = after_last[j] & !after_last[i];
        end
      end
      grant[i] = request[i] && (request & ahead) == '0;
    end
    return grant;
  endfunction

  logic [NUM_PORTS-1:0] write_excluded;
  logic [NUM_PORTS-1:0] write_after_last;
  logic [NUM_PORTS-1:0] read_after_last;
  logic [NUM_PORTS-1:0] read_eligible;
  logic [NUM_PORTS-1:0][CREDIT_BITS-1:0] credit_count;

  logic [NUM_PORTS-1:0] dest_full;
  logic [NUM_PORTS-1:0] write_eligible;
  logic write_drop;
  logic [NUM_PORTS-1:0] grant_queue;
  logic [PORT_BITS-1:0] grant_queue_index;
  logic [PORT_BITS-1:0] read_grant_index;
  logic [NUM_PORTS-1:0] credit_available;
  logic [NUM_PORTS-1:0] read_queue_onehot;

  // Slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= !write_phase;
    end
  end

  // Write eligibility
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      dest_full[p] = queue_full[write_dest[p]];
      write_eligible[p] = write_phase & write_request[p] & !write_excluded[p] & (any_free | dest_full[p]);
    end
  end

  assign write_grant = pick(write_eligible, write_after_last);
  assign write_allocate = (write_grant & ~dest_full) != '0;
  assign write_drop = (write_grant & dest_full) != '0;

  // Queue of the granted cell
  always_comb begin
    grant_queue = '0;
    grant_queue_index = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (write_grant[p]) begin
        grant_queue[write_dest[p]] = 1'b1;
        grant_queue_index = write_dest[p];
      end
    end
  end

  assign drop_queue = write_drop ? grant_queue : '0;

  // Write round-robin state. The position is derived in the read cycle after a grant, which keeps
  // it out of the grant cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_excluded <= '0;
      write_after_last <= '0;
    end else if (write_phase) begin
      write_excluded <= write_grant;
    end else if (write_excluded != '0) begin
      write_after_last <= above(write_excluded);
    end
  end

  // Read eligibility, registered at even edges for the read slot that follows
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      credit_available[o] = (credit_count[o] != '0) | credit_return[o];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_eligible <= '0;
    end else if (write_phase) begin
      read_eligible <= readable_available & credit_available;
    end else begin
      read_eligible <= '0;
    end
  end

  assign read_grant = pick(read_eligible, read_after_last);

  always_comb begin
    read_grant_index = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (read_grant[o]) begin
        read_grant_index = o[PORT_BITS-1:0];
      end
    end
  end

  // Read round-robin position, from the grant registered at e0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_after_last <= '0;
    end else if (read_load) begin
      read_after_last <= above(read_queue_onehot);
    end
  end

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      read_queue_onehot[o] = read_queue == o[PORT_BITS-1:0];
    end
  end

  // Egress credits
  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (!rst_n) begin
        credit_count[o] <= CREDIT_BITS'(CELL_BUFFERS);
      end else if (credit_return[o] && !read_grant[o]) begin
        credit_count[o] <= credit_count[o] + 1'b1;
      end else if (read_grant[o] && !credit_return[o]) begin
        credit_count[o] <= credit_count[o] - 1'b1;
      end
    end
  end

  assign credits = credit_count;

  // Write pipeline: e0 allocation, e1 bank registers, e2 bank and queue RAM write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_load <= 1'b0;
      write_commit <= 1'b0;
      write_cell <= '0;
      write_queue <= '0;
    end else begin
      write_load <= write_allocate;
      write_commit <= write_load;
      if (write_phase) begin
        write_cell <= free_cell;
        write_queue <= grant_queue_index;
      end
    end
  end

  // Read pipeline: e0 queue RAM read, e1 bank address, e2 bank read, e3 read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_load <= 1'b0;
      read_notify <= 1'b0;
      read_capture <= 1'b0;
      read_queue <= '0;
      read_notify_queue <= '0;
      release_cell <= '0;
    end else begin
      read_load <= read_grant != '0;
      read_notify <= read_load;
      read_capture <= read_notify;
      if (read_grant != '0) begin
        read_queue <= read_grant_index;
      end
      if (read_load) begin
        read_notify_queue <= read_queue;
        release_cell <= read_cell;
      end
    end
  end

  // Slot rules
  always @(posedge clk) begin
    assert (!checks_on || ((write_grant & $past(write_grant, 2)) == '0));
    assert (!checks_on || (write_grant == '0) || write_phase);
    assert (!checks_on || (read_grant == '0) || !write_phase);
  end

  // An eligible port waits at most seven slots of its kind, so it is granted within 16 cycles
  logic [NUM_PORTS-1:0] write_waiting;
  logic [NUM_PORTS-1:0] read_waiting;

  assign write_waiting = write_eligible & ~write_grant;
  assign read_waiting = read_eligible & ~read_grant;

  always @(posedge clk) begin
    assert (!checks_on || (write_waiting & $past(write_waiting, 2) & $past(write_waiting, 4) & $past(write_waiting, 6)
                       & $past(write_waiting, 8) & $past(write_waiting, 10) & $past(write_waiting, 12)
                       & $past(write_waiting, 14)) == '0);
    assert (!checks_on || (read_waiting & $past(read_waiting, 2) & $past(read_waiting, 4) & $past(read_waiting, 6)
                       & $past(read_waiting, 8) & $past(read_waiting, 10) & $past(read_waiting, 12)
                       & $past(read_waiting, 14)) == '0);
  end

  // Credits stay between 0 and CELL_BUFFERS
  always @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      assert (!checks_on || !(read_grant[o] && credit_count[o] == '0));
      assert (!checks_on || !(credit_return[o] && !read_grant[o] && credit_count[o] == CREDIT_BITS'(CELL_BUFFERS)));
    end
  end

endmodule
