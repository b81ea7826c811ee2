// Egress buffers and serializer. The rd_valid pin register opens the clock gates of the buffer that
// the fill pointer names, so that buffer captures rd_data at the next edge. The oldest full buffer
// is read flit by flit into a flit register, which writes the egress FIFO one cycle later, and the
// buffer is freed with an rd_credit pulse once its 16th flit is in the FIFO. While the port side is
// in reset the FIFO is held too, a flit in the register is dropped, and full buffers are discarded.
module sms_egress
  import sms_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic crossing_reset_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic rd_valid,
  input  logic [CELL_BITS-1:0] rd_data,
  output logic rd_credit,
  output logic fifo_write,
  output logic [FLIT_BITS:0] fifo_data,
  input  logic fifo_full,
  output logic cell_sent,
  output logic cell_discarded,
  output logic [CREDIT_BITS-1:0] buffers_full
);

  // The assertions check functional operation: they are off in test mode (scan_mode = 1) and
  // after it until the domain's reset has been taken, since shift leaves every flop undefined.
  // The flag below drives nothing but the assertions, so synthesis removes it.
  logic test_state;
  logic checks_on;

  always @(posedge core_clk) begin
    if (scan_mode) begin
      test_state <= 1'b1;
    end else if (!core_reset_n) begin
      test_state <= 1'b0;
    end
  end

  assign checks_on = core_reset_n && !scan_mode && test_state !== 1'b1;

  localparam int BUFFER_INDEX_BITS = $clog2(CELL_BUFFERS);
  localparam logic [FLIT_INDEX_BITS-1:0] LAST_FLIT = FLIT_INDEX_BITS'(FLITS_PER_CELL - 1);

  logic capture;
  logic [BUFFER_INDEX_BITS-1:0] fill_pointer;
  logic [BUFFER_INDEX_BITS-1:0] drain_pointer;
  logic [BUFFER_INDEX_BITS-1:0] drain_step;
  logic [BUFFER_INDEX_BITS-1:0] read_pointer;
  logic [CELL_BUFFERS-1:0] buffer_full;
  logic [FLIT_INDEX_BITS-1:0] flit_index;
  logic load;
  logic load_last;
  logic flit_valid;
  logic flit_last;
  logic [FLIT_BITS-1:0] flit_data;
  logic free;
  logic [FLIT_BITS-1:0] buffer_word [CELL_BUFFERS][FLITS_PER_CELL];

  // rd_valid pin register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      capture <= 1'b0;
    end else begin
      capture <= rd_valid;
    end
  end

  // Buffer words, captured from rd_data through the gates of the named buffer
  for (genvar buffer = 0; buffer < CELL_BUFFERS; buffer++) begin : g_buffer
    logic buffer_enable;

    assign buffer_enable = (capture && fill_pointer == BUFFER_INDEX_BITS'(buffer)) || !core_reset_n;

    for (genvar word = 0; word < FLITS_PER_CELL; word++) begin : g_word
      logic word_clk;
      logic [FLIT_BITS-1:0] stored;

      sms_clock_gate u_gate (
        .clk(core_clk),
        .enable(buffer_enable),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!core_reset_n) begin
          stored <= '0;
        end else begin
          stored <= rd_data[word*FLIT_BITS +: FLIT_BITS];
        end
      end

      assign buffer_word[buffer][word] = stored;
    end
  end

  // Serializer read side
  assign load_last = flit_index == LAST_FLIT;
  assign load = buffer_full[read_pointer] && (!flit_valid || fifo_write);

  // The read pointer moves to the next buffer as soon as the 16th flit is loaded, one cycle ahead of
  // the drain pointer. A discard has to pull it back onto the drain pointer, because the buffer
  // whose last flit was dropped from the flit register is still full and is discarded first.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_pointer <= '0;
      flit_index <= '0;
    end else if (!crossing_reset_n) begin
      read_pointer <= cell_discarded ? drain_step : drain_pointer;
      flit_index <= '0;
    end else if (load) begin
      if (load_last) begin
        read_pointer <= (read_pointer == BUFFER_INDEX_BITS'(CELL_BUFFERS - 1)) ? '0 : read_pointer + 1'b1;
      end
      flit_index <= flit_index + 1'b1;
    end
  end

  // Flit register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !crossing_reset_n) begin
      flit_valid <= 1'b0;
      flit_last <= 1'b0;
      flit_data <= '0;
    end else if (load) begin
      flit_valid <= 1'b1;
      flit_last <= load_last;
      flit_data <= buffer_word[read_pointer][flit_index];
    end else if (fifo_write) begin
      flit_valid <= 1'b0;
    end
  end

  // FIFO write and buffer release
  assign fifo_write = flit_valid && !fifo_full;
  assign fifo_data = {flit_last, flit_data};
  assign cell_sent = fifo_write && flit_last;
  assign cell_discarded = !crossing_reset_n && buffer_full[drain_pointer];
  assign free = cell_sent || cell_discarded;
  assign drain_step = (drain_pointer == BUFFER_INDEX_BITS'(CELL_BUFFERS - 1)) ? '0 : drain_pointer + 1'b1;

  // Buffer ring
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fill_pointer <= '0;
      drain_pointer <= '0;
      rd_credit <= 1'b0;
    end else begin
      if (capture) begin
        fill_pointer <= (fill_pointer == BUFFER_INDEX_BITS'(CELL_BUFFERS - 1)) ? '0 : fill_pointer + 1'b1;
      end
      if (free) begin
        drain_pointer <= drain_step;
      end
      rd_credit <= free;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int buffer = 0; buffer < CELL_BUFFERS; buffer++) begin
      if (!core_reset_n) begin
        buffer_full[buffer] <= 1'b0;
      end else if (capture && fill_pointer == BUFFER_INDEX_BITS'(buffer)) begin
        buffer_full[buffer] <= 1'b1;
      end else if (free && drain_pointer == BUFFER_INDEX_BITS'(buffer)) begin
        buffer_full[buffer] <= 1'b0;
      end
    end
  end

  always_comb begin
    buffers_full = '0;
    for (int buffer = 0; buffer < CELL_BUFFERS; buffer++) begin
      buffers_full = buffers_full + CREDIT_BITS'(buffer_full[buffer]);
    end
  end

  // Capture exactly two edges after the rd_valid pin was set, and at no other edge
  logic [CELL_BITS-1:0] buffer_cell [CELL_BUFFERS];

  for (genvar buffer = 0; buffer < CELL_BUFFERS; buffer++) begin : g_capture_check
    for (genvar word = 0; word < FLITS_PER_CELL; word++) begin : g_word
      assign buffer_cell[buffer][word*FLIT_BITS +: FLIT_BITS] = buffer_word[buffer][word];
    end

    assert property (@(posedge core_clk) disable iff (!checks_on)
      ($past(rd_valid) && fill_pointer == BUFFER_INDEX_BITS'(buffer)) |=> buffer_cell[buffer] == $past(rd_data))
      else $error("sms_egress: buffer %0d did not capture rd_data at e4", buffer);

    assert property (@(posedge core_clk) disable iff (!checks_on)
      !(capture && fill_pointer == BUFFER_INDEX_BITS'(buffer)) |=> $stable(buffer_cell[buffer]))
      else $error("sms_egress: buffer %0d changed outside its capture edge", buffer);
  end

  assert property (@(posedge core_clk) disable iff (!checks_on)
    rd_valid |=> capture)
    else $error("sms_egress: rd_valid pin not registered");

  assert property (@(posedge core_clk) disable iff (!checks_on)
    capture |-> $past(rd_valid))
    else $error("sms_egress: capture without rd_valid");

  // Never into a buffer that still holds an unsent cell
  assert property (@(posedge core_clk) disable iff (!checks_on)
    capture |-> !buffer_full[fill_pointer])
    else $error("sms_egress: cell captured into a full buffer");

  // Credits only for freed buffers, and never more than the buffers filled
  int credit_balance;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit_balance <= 0;
    end else begin
      credit_balance <= credit_balance + int'(capture) - int'(rd_credit);
    end
  end

  assert property (@(posedge core_clk) disable iff (!checks_on)
    rd_credit |-> $past(free))
    else $error("sms_egress: rd_credit without a freed buffer");

  assert property (@(posedge core_clk) disable iff (!checks_on)
    credit_balance >= 0)
    else $error("sms_egress: more credits returned than buffers filled");

  assert property (@(posedge core_clk) disable iff (!checks_on)
    cell_sent |=> rd_credit)
    else $error("sms_egress: no rd_credit after the 16th flit entered the FIFO");

  // Flit register against the buffer ring
  assert property (@(posedge core_clk) disable iff (!checks_on)
    read_pointer == ((flit_valid && flit_last) ? drain_step : drain_pointer))
    else $error("sms_egress: read pointer out of step with the drain pointer");

  assert property (@(posedge core_clk) disable iff (!checks_on)
    flit_valid |-> buffer_full[drain_pointer])
    else $error("sms_egress: flit held for a buffer already freed");

  assert property (@(posedge core_clk) disable iff (!checks_on)
    !crossing_reset_n |=> !flit_valid)
    else $error("sms_egress: flit register kept through a port-side reset");

  assert property (@(posedge core_clk) disable iff (!checks_on)
    !crossing_reset_n |-> !fifo_write)
    else $error("sms_egress: FIFO written during a port-side reset");

endmodule
