// Egress buffers and serializer. The rd_valid pin register opens the clock gates of the buffer that
// the fill pointer names, so that buffer captures rd_data at the next edge. The oldest full buffer
// is sent flit by flit into the egress FIFO and freed with an rd_credit pulse once its 16th flit is
// in. While the port side is in reset the FIFO is held too, and full buffers are discarded instead.
module sms_egress
  import sms_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic crossing_reset_n,
  input  logic scan_en,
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

  localparam int BUFFER_INDEX_BITS = $clog2(CELL_BUFFERS);
  localparam logic [FLIT_INDEX_BITS-1:0] LAST_FLIT = FLIT_INDEX_BITS'(FLITS_PER_CELL - 1);

  logic capture;
  logic [BUFFER_INDEX_BITS-1:0] fill_pointer;
  logic [BUFFER_INDEX_BITS-1:0] drain_pointer;
  logic [CELL_BUFFERS-1:0] buffer_full;
  logic [FLIT_INDEX_BITS-1:0] flit_index;
  logic drain_ready;
  logic last_flit;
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

  // Serializer
  assign drain_ready = buffer_full[drain_pointer];
  assign last_flit = flit_index == LAST_FLIT;
  assign fifo_write = drain_ready && !fifo_full;
  assign fifo_data = {last_flit, buffer_word[drain_pointer][flit_index]};
  assign cell_sent = fifo_write && last_flit;
  assign cell_discarded = !crossing_reset_n && drain_ready;
  assign free = cell_sent || cell_discarded;

  // A discard also drops a cell that was partly sent, and the next cell starts again from flit 0.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !crossing_reset_n) begin
      flit_index <= '0;
    end else if (fifo_write) begin
      flit_index <= flit_index + 1'b1;
    end
  end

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
        drain_pointer <= (drain_pointer == BUFFER_INDEX_BITS'(CELL_BUFFERS - 1)) ? '0 : drain_pointer + 1'b1;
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

    assert property (@(posedge core_clk) disable iff (!core_reset_n)
      ($past(rd_valid) && fill_pointer == BUFFER_INDEX_BITS'(buffer)) |=> buffer_cell[buffer] == $past(rd_data))
      else $error("sms_egress: buffer %0d did not capture rd_data at e4", buffer);

    assert property (@(posedge core_clk) disable iff (!core_reset_n)
      !(capture && fill_pointer == BUFFER_INDEX_BITS'(buffer)) |=> $stable(buffer_cell[buffer]))
      else $error("sms_egress: buffer %0d changed outside its capture edge", buffer);
  end

  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    rd_valid |=> capture)
    else $error("sms_egress: rd_valid pin not registered");

  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    capture |-> $past(rd_valid))
    else $error("sms_egress: capture without rd_valid");

  // Never into a buffer that still holds an unsent cell
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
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

  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    rd_credit |-> $past(free))
    else $error("sms_egress: rd_credit without a freed buffer");

  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    credit_balance >= 0)
    else $error("sms_egress: more credits returned than buffers filled");

endmodule
