// Cell assembler and ingress buffers. Each flit from the ingress FIFO is registered and written into
// one word of the current buffer, whose words each sit behind their own clock gate, while the
// assembler checks the framing and looks up the route at the first flit. Buffers are taken in ring
// order, so complete cells leave in arrival order through the wr_data register. A buffer stays
// allocated until the grant of its cell is captured.
module sms_ingress
  import sms_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic crossing_reset_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic fifo_valid,
  input  logic [FLIT_BITS:0] fifo_data,
  output logic fifo_read,
  output logic [ROUTE_INDEX_BITS-1:0] lookup_index,
  input  logic [PORT_BITS:0] lookup_entry,
  output logic wr_req,
  output logic [PORT_BITS-1:0] wr_dest,
  output logic [CELL_BITS-1:0] wr_data,
  input  logic wr_gnt,
  output logic cell_complete,
  output logic drop_framing,
  output logic drop_route,
  output logic drop_no_buffer,
  output logic [CREDIT_BITS-1:0] buffers_held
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

  logic flit_valid;
  logic flit_last;
  logic [FLIT_BITS-1:0] flit_data;
  logic [FLIT_INDEX_BITS-1:0] flit_index;
  logic discarding;
  logic buffer_taken;
  logic route_valid;
  logic cell_buffered;
  logic [PORT_BITS-1:0] route_port;
  logic framed_flit;
  logic last_expected;
  logic cell_end;
  logic buffer_free;
  logic write_flit;
  logic [BUFFER_INDEX_BITS-1:0] fill_pointer;
  logic [BUFFER_INDEX_BITS-1:0] send_pointer;
  logic [CREDIT_BITS-1:0] complete_count;
  logic [PORT_BITS-1:0] buffer_dest [CELL_BUFFERS];
  logic [FLIT_BITS-1:0] buffer_word [CELL_BUFFERS][FLITS_PER_CELL];
  logic grant;
  logic load;
  logic output_enable;

  // Flit register, loaded only from a valid FIFO entry
  assign fifo_read = fifo_valid;

  always_ff @(posedge core_clk) begin
    if (!crossing_reset_n) begin
      flit_valid <= 1'b0;
      flit_last <= 1'b0;
      flit_data <= '0;
    end else begin
      flit_valid <= fifo_valid;
      if (fifo_valid) begin
        flit_last <= fifo_data[FLIT_BITS];
        flit_data <= fifo_data[FLIT_BITS-1:0];
      end
    end
  end

  // Framing
  assign framed_flit = flit_valid && !discarding;
  assign last_expected = flit_index == LAST_FLIT;
  assign cell_end = framed_flit && flit_last && last_expected;
  assign drop_framing = framed_flit && (flit_last != last_expected);
  assign drop_no_buffer = cell_end && !buffer_taken;
  assign drop_route = cell_end && buffer_taken && !route_valid;
  assign cell_complete = cell_end && cell_buffered;

  // Route lookup at the first flit
  assign lookup_index = flit_data[ROUTE_INDEX_BITS-1:0];

  // A reset seen from the port side drops the unfinished cell. The link side then writes the FIFO
  // again from a first flit, so the assembler expects one.
  always_ff @(posedge core_clk) begin
    if (!crossing_reset_n) begin
      flit_index <= '0;
      discarding <= 1'b0;
      buffer_taken <= 1'b0;
      route_valid <= 1'b0;
      route_port <= '0;
    end else if (flit_valid) begin
      if (discarding) begin
        discarding <= !flit_last;
      end else if (flit_last || last_expected) begin
        flit_index <= '0;
        buffer_taken <= 1'b0;
        discarding <= !flit_last;
      end else begin
        flit_index <= flit_index + 1'b1;
        if (flit_index == '0) begin
          buffer_taken <= buffer_free;
          route_valid <= lookup_entry[PORT_BITS];
          route_port <= lookup_entry[PORT_BITS-1:0];
        end
      end
    end
  end

  // Buffer ring. Flit 1 goes into the free buffer before its route is known, which is harmless
  // because a cell with an invalid route writes nothing more and leaves the buffer free.
  assign cell_buffered = buffer_taken && route_valid;
  assign buffer_free = complete_count + CREDIT_BITS'(wr_req) != CREDIT_BITS'(CELL_BUFFERS);
  assign write_flit = framed_flit && (cell_buffered || (flit_index == '0 && buffer_free));
  assign buffers_held = complete_count + CREDIT_BITS'(wr_req) + CREDIT_BITS'(cell_buffered);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fill_pointer <= '0;
      send_pointer <= '0;
      complete_count <= '0;
    end else begin
      if (cell_complete) begin
        fill_pointer <= (fill_pointer == BUFFER_INDEX_BITS'(CELL_BUFFERS - 1)) ? '0 : fill_pointer + 1'b1;
      end
      if (load) begin
        send_pointer <= (send_pointer == BUFFER_INDEX_BITS'(CELL_BUFFERS - 1)) ? '0 : send_pointer + 1'b1;
      end
      complete_count <= complete_count + CREDIT_BITS'(cell_complete) - CREDIT_BITS'(load);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int buffer = 0; buffer < CELL_BUFFERS; buffer++) begin
      if (!core_reset_n) begin
        buffer_dest[buffer] <= '0;
      end else if (cell_complete && fill_pointer == BUFFER_INDEX_BITS'(buffer)) begin
        buffer_dest[buffer] <= route_port;
      end
    end
  end

  // Buffer words, each gated by its own write and open in reset to clear
  for (genvar buffer = 0; buffer < CELL_BUFFERS; buffer++) begin : g_buffer
    for (genvar word = 0; word < FLITS_PER_CELL; word++) begin : g_word
      logic word_enable;
      logic word_clk;
      logic [FLIT_BITS-1:0] stored;

      assign word_enable = (write_flit && fill_pointer == BUFFER_INDEX_BITS'(buffer) && flit_index == FLIT_INDEX_BITS'(word)) || !core_reset_n;

      sms_clock_gate u_gate (
        .clk(core_clk),
        .enable(word_enable),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!core_reset_n) begin
          stored <= '0;
        end else begin
          stored <= flit_data;
        end
      end

      assign buffer_word[buffer][word] = stored;
    end
  end

  // Write request. The grant is registered at the pin, and the next complete cell is loaded in the
  // edge that drops the old request, so wr_req stays high for back-to-back cells.
  assign load = complete_count != '0 && (!wr_req || grant);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      grant <= 1'b0;
      wr_req <= 1'b0;
      wr_dest <= '0;
    end else begin
      grant <= wr_gnt;
      if (load) begin
        wr_req <= 1'b1;
        wr_dest <= buffer_dest[send_pointer];
      end else if (grant) begin
        wr_req <= 1'b0;
      end
    end
  end

  // Write data register, one clock gate for each bank's slice
  assign output_enable = load || !core_reset_n;

  for (genvar word = 0; word < FLITS_PER_CELL; word++) begin : g_output_word
    logic word_clk;
    logic [FLIT_BITS-1:0] stored;

    sms_clock_gate u_gate (
      .clk(core_clk),
      .enable(output_enable),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!core_reset_n) begin
        stored <= '0;
      end else begin
        stored <= buffer_word[send_pointer][word];
      end
    end

    assign wr_data[word*FLIT_BITS +: FLIT_BITS] = stored;
  end

  // Grant only for a pending request, which holds until its grant
  assert property (@(posedge core_clk) disable iff (!checks_on)
    grant |-> wr_req)
    else $error("sms_ingress: wr_gnt without wr_req");

  assert property (@(posedge core_clk) disable iff (!checks_on)
    (wr_req && !grant) |=> (wr_req && $stable(wr_data) && $stable(wr_dest)))
    else $error("sms_ingress: request changed before its grant");

endmodule
