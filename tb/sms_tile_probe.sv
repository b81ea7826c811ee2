// Whitebox checks run around the testbench, outside the sign-off bench
module sms_tile_probe;

  import sms_pkg::*;

  sms_tile_tb bench ();

  // Bank write-data registers
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assert property (@(posedge bench.dut.core_clock) disable iff (!bench.dut.core_reset_n || bench.scan_en)
      !bench.dut.write_load |=> $stable(bench.dut.g_bank[b].u_bank.write_word))
      else bench.fail($sformatf("probe: bank %0d write data changed outside a write slot", b));
  end

  // Read register slices
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_slice
    assert property (@(posedge bench.dut.core_clock) disable iff (!bench.dut.core_reset_n || bench.scan_en)
      !bench.dut.read_capture |=> $stable(bench.dut.rd_data[b*BANK_BITS +: BANK_BITS]))
      else bench.fail($sformatf("probe: read register slice %0d changed outside a read capture", b));
  end

  // Partitions
  sms_port_probe u_port0 (
    .core_clk(bench.dut.core_clock),
    .core_reset_n(bench.dut.u_port0.core_reset_n),
    .scan_en(bench.scan_en),
    .flit_valid(bench.dut.u_port0.u_ingress.flit_valid),
    .buffer_word(bench.dut.u_port0.u_ingress.buffer_word)
  );

  sms_port_probe u_port1 (
    .core_clk(bench.dut.core_clock),
    .core_reset_n(bench.dut.u_port1.core_reset_n),
    .scan_en(bench.scan_en),
    .flit_valid(bench.dut.u_port1.u_ingress.flit_valid),
    .buffer_word(bench.dut.u_port1.u_ingress.buffer_word)
  );

  sms_port_probe u_port2 (
    .core_clk(bench.dut.core_clock),
    .core_reset_n(bench.dut.u_port2.core_reset_n),
    .scan_en(bench.scan_en),
    .flit_valid(bench.dut.u_port2.u_ingress.flit_valid),
    .buffer_word(bench.dut.u_port2.u_ingress.buffer_word)
  );

  sms_port_probe u_port3 (
    .core_clk(bench.dut.core_clock),
    .core_reset_n(bench.dut.u_port3.core_reset_n),
    .scan_en(bench.scan_en),
    .flit_valid(bench.dut.u_port3.u_ingress.flit_valid),
    .buffer_word(bench.dut.u_port3.u_ingress.buffer_word)
  );

  sms_port_probe u_port4 (
    .core_clk(bench.dut.core_clock),
    .core_reset_n(bench.dut.u_port4.core_reset_n),
    .scan_en(bench.scan_en),
    .flit_valid(bench.dut.u_port4.u_ingress.flit_valid),
    .buffer_word(bench.dut.u_port4.u_ingress.buffer_word)
  );

  sms_port_probe u_port5 (
    .core_clk(bench.dut.core_clock),
    .core_reset_n(bench.dut.u_port5.core_reset_n),
    .scan_en(bench.scan_en),
    .flit_valid(bench.dut.u_port5.u_ingress.flit_valid),
    .buffer_word(bench.dut.u_port5.u_ingress.buffer_word)
  );

  sms_port_probe u_port6 (
    .core_clk(bench.dut.core_clock),
    .core_reset_n(bench.dut.u_port6.core_reset_n),
    .scan_en(bench.scan_en),
    .flit_valid(bench.dut.u_port6.u_ingress.flit_valid),
    .buffer_word(bench.dut.u_port6.u_ingress.buffer_word)
  );

  sms_port_probe u_port7 (
    .core_clk(bench.dut.core_clock),
    .core_reset_n(bench.dut.u_port7.core_reset_n),
    .scan_en(bench.scan_en),
    .flit_valid(bench.dut.u_port7.u_ingress.flit_valid),
    .buffer_word(bench.dut.u_port7.u_ingress.buffer_word)
  );

  // Egress buffers held across a core reset
  logic [CREDIT_BITS-1:0] egress_full [NUM_PORTS];
  int forced_resets = 0;

  assign egress_full[0] = bench.dut.u_port0.u_egress.buffers_full;
  assign egress_full[1] = bench.dut.u_port1.u_egress.buffers_full;
  assign egress_full[2] = bench.dut.u_port2.u_egress.buffers_full;
  assign egress_full[3] = bench.dut.u_port3.u_egress.buffers_full;
  assign egress_full[4] = bench.dut.u_port4.u_egress.buffers_full;
  assign egress_full[5] = bench.dut.u_port5.u_egress.buffers_full;
  assign egress_full[6] = bench.dut.u_port6.u_egress.buffers_full;
  assign egress_full[7] = bench.dut.u_port7.u_egress.buffers_full;

  // Every partition is held with rd_valid high from its first core reset edge through its last.
  // The tile never drives it there, so this is the only place that shows whether a partition in
  // core reset ignores rd_valid. Variables keep a forced value after release, so the pin is
  // forced low over the first edge after the reset before it is let go.
  initial forever begin
    wait (bench.dut.u_port0.core_reset_n === 1'b0);
    force bench.dut.rd_valid = '1;
    @(posedge bench.dut.u_port0.core_reset_n);
    force bench.dut.rd_valid = '0;
    @(negedge bench.dut.core_clock);
    release bench.dut.rd_valid;
    forced_resets++;

    repeat (4) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (egress_full[p] != '0) begin
          bench.fail($sformatf("probe: port %0d holds %0d egress buffers after a core reset with rd_valid high",
                               p, egress_full[p]));
        end
      end
      @(negedge bench.dut.core_clock);
    end
  end

  // Counter carries
  // At an event of a counter that the bus is not reading, the counter is set to 2^k - 1, for
  // k = 31 down to 1 at its successive events. It must read 2^k after the event, and still 2^k
  // after the next edge if that edge has no event and no read. It is then put back at its own
  // value plus one, so the bench's reads are unchanged.
  int carries = 0;

`define SMS_CARRY_CHECK(port, counter, strobe) \
  begin : g_``port``_``counter \
    int carry_bit = 31; \
    int stage = 0; \
    logic [COUNTER_BITS-1:0] kept; \
    logic [COUNTER_BITS-1:0] carried; \
    always @(negedge bench.dut.core_clock) begin \
      if (stage == 1 && bench.dut.port.u_regs.counter !== carried) begin \
        bench.fail($sformatf("probe: %s.%s reads %h one event after %h", `"port`", `"counter`", \
                             bench.dut.port.u_regs.counter, carried - 1'b1)); \
      end \
      if (stage == 2 && bench.dut.port.u_regs.counter !== carried) begin \
        bench.fail($sformatf("probe: %s.%s went from %h to %h at an edge without an event", \
                             `"port`", `"counter`", carried, bench.dut.port.u_regs.counter)); \
      end \
      if (stage == 1 && bench.dut.port.core_reset_n && !bench.dut.port.u_regs.strobe \
          && !bench.dut.port.u_regs.select) begin \
        stage = 2; \
      end else if (stage > 0) begin \
        bench.dut.port.u_regs.counter = kept + 1'b1; \
        stage = 0; \
        carries++; \
      end else if (carry_bit > 0 && bench.dut.port.core_reset_n && bench.dut.port.u_regs.strobe \
                   && !bench.dut.port.u_regs.select) begin \
        kept = bench.dut.port.u_regs.counter; \
        carried = COUNTER_BITS'(1) << carry_bit; \
        bench.dut.port.u_regs.counter = carried - 1'b1; \
        carry_bit--; \
        stage = 1; \
      end \
    end \
  end

`define SMS_CARRY_CHECKS(port) \
  if (1) `SMS_CARRY_CHECK(port, rx_cells, rx_cell) \
  if (1) `SMS_CARRY_CHECK(port, rx_drops_framing, rx_drop_framing) \
  if (1) `SMS_CARRY_CHECK(port, rx_drops_route, rx_drop_route) \
  if (1) `SMS_CARRY_CHECK(port, rx_drops_no_buffer, rx_drop_no_buffer) \
  if (1) `SMS_CARRY_CHECK(port, tx_cells, tx_cell) \
  if (1) `SMS_CARRY_CHECK(port, tx_discards, tx_discarded)

  `SMS_CARRY_CHECKS(u_port0)
  `SMS_CARRY_CHECKS(u_port1)
  `SMS_CARRY_CHECKS(u_port2)
  `SMS_CARRY_CHECKS(u_port3)
  `SMS_CARRY_CHECKS(u_port4)
  `SMS_CARRY_CHECKS(u_port5)
  `SMS_CARRY_CHECKS(u_port6)
  `SMS_CARRY_CHECKS(u_port7)

`undef SMS_CARRY_CHECKS
`undef SMS_CARRY_CHECK

  // FIFO words held for their reader
  // The storage of both async FIFOs of every partition is held data that the read end takes
  // through its mux. A word written at one edge of the write clock must stay unchanged until the
  // read end has taken it, or, if it is never taken, until the read end has taken its own reset.
  int fifo_words = 0;
  int fifo_reset_words = 0;

`define SMS_FIFO_CHECK(port, fifo, depth) \
  sms_fifo_probe #(.WIDTH(FLIT_BITS + 1), .DEPTH(depth), .NAME({`"port`", ".", `"fifo`"})) g_``port``_``fifo ( \
    .write_clk(bench.dut.port.fifo.write_clk), \
    .write_reset_n(bench.dut.port.fifo.write_reset_n), \
    .write_enable(bench.dut.port.fifo.write_enable), \
    .write_data(bench.dut.port.fifo.write_data), \
    .write_binary(bench.dut.port.fifo.write_binary), \
    .read_clk(bench.dut.port.fifo.read_clk), \
    .read_reset_n(bench.dut.port.fifo.read_reset_n), \
    .read_enable(bench.dut.port.fifo.read_enable), \
    .read_binary(bench.dut.port.fifo.read_binary), \
    .scan_mode(bench.scan_mode), \
    .storage(bench.dut.port.fifo.storage) \
  );

`define SMS_FIFO_CHECKS(port) \
  `SMS_FIFO_CHECK(port, u_ingress_fifo, INGRESS_FIFO_DEPTH) \
  `SMS_FIFO_CHECK(port, u_egress_fifo, EGRESS_FIFO_DEPTH)

  `SMS_FIFO_CHECKS(u_port0)
  `SMS_FIFO_CHECKS(u_port1)
  `SMS_FIFO_CHECKS(u_port2)
  `SMS_FIFO_CHECKS(u_port3)
  `SMS_FIFO_CHECKS(u_port4)
  `SMS_FIFO_CHECKS(u_port5)
  `SMS_FIFO_CHECKS(u_port6)
  `SMS_FIFO_CHECKS(u_port7)

`undef SMS_FIFO_CHECKS
`undef SMS_FIFO_CHECK

  final $display("probe: %0d core resets with rd_valid forced high, %0d counter carries, %s checked", forced_resets,
                 carries, $sformatf("%0d FIFO words (%0d held to a read end's reset)", fifo_words, fifo_reset_words));

endmodule

// Ingress buffer words of one partition
module sms_port_probe
  import sms_pkg::*;
(
  input logic core_clk,
  input logic core_reset_n,
  input logic scan_en,
  input logic flit_valid,
  input logic [FLIT_BITS-1:0] buffer_word [CELL_BUFFERS][FLITS_PER_CELL]
);

  for (genvar buffer = 0; buffer < CELL_BUFFERS; buffer++) begin : g_buffer
    for (genvar word = 0; word < FLITS_PER_CELL; word++) begin : g_word
      assert property (@(posedge core_clk) disable iff (!core_reset_n || scan_en)
        !flit_valid |=> $stable(buffer_word[buffer][word]))
        else sms_tile_probe.bench.fail($sformatf("probe: %m ingress buffer word changed without a flit"));
    end
  end

endmodule

// Words of one async FIFO. A word is live from the write clock edge that writes it until the read
// clock edge that takes it (read enable with the read pointer on it), or until the first read
// clock edge at which the read end is in reset, whichever comes first. A live word must keep the
// value written and must not be written again. Both sides sample at their own rising edge, before
// the design's flops update, and each keeps its own record (write serials and retired serials),
// so that edges of the two clocks at the same instant do not race. Scan mode ends every word.
module sms_fifo_probe #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8,
  parameter string NAME = "fifo"
) (
  input logic write_clk,
  input logic write_reset_n,
  input logic write_enable,
  input logic [WIDTH-1:0] write_data,
  input logic [$clog2(DEPTH):0] write_binary,
  input logic read_clk,
  input logic read_reset_n,
  input logic read_enable,
  input logic [$clog2(DEPTH):0] read_binary,
  input logic scan_mode,
  input logic [DEPTH-1:0][WIDTH-1:0] storage
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] written [DEPTH];
  int write_serial [DEPTH] = '{default: 0};
  int retired_serial [DEPTH] = '{default: 0};

  // Each live word is reported once
  int reported_serial [DEPTH] = '{default: 0};

  function automatic void check_words(string edge_name);
    if (scan_mode) return;
    for (int e = 0; e < DEPTH; e++) begin
      if (write_serial[e] != retired_serial[e] && reported_serial[e] != write_serial[e]
          && storage[e] !== written[e]) begin
        sms_tile_probe.bench.fail($sformatf("probe: %s word %0d changed from %h to %h before the read end took it (at a %s)",
                                            NAME, e, written[e], storage[e], edge_name));
        reported_serial[e] = write_serial[e];
      end
    end
  endfunction

  always @(posedge write_clk) begin
    int entry;
    check_words("write clock edge");
    entry = int'(write_binary[INDEX_BITS-1:0]);
    if (!scan_mode && write_reset_n === 1'b1 && write_enable === 1'b1) begin
      if (write_serial[entry] != retired_serial[entry]) begin
        sms_tile_probe.bench.fail($sformatf("probe: %s word %0d written again before the read end took it", NAME,
                                            entry));
      end
      written[entry] <= write_data;
      write_serial[entry] <= write_serial[entry] + 1;
    end
  end

  always @(posedge read_clk) begin
    int entry;
    check_words("read clock edge");
    entry = int'(read_binary[INDEX_BITS-1:0]);
    if (scan_mode || read_reset_n !== 1'b1) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (write_serial[e] != retired_serial[e]) begin
          retired_serial[e] <= write_serial[e];
          sms_tile_probe.fifo_words++;
          if (!scan_mode) sms_tile_probe.fifo_reset_words++;
        end
      end
    end else if (read_enable === 1'b1 && write_serial[entry] != retired_serial[entry]) begin
      retired_serial[entry] <= write_serial[entry];
      sms_tile_probe.fifo_words++;
    end
  end

endmodule
