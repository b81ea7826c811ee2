// Read register at the bank outputs, broadcast to every partition, and the rd_valid flops
module sms_read_reg
  import sms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic capture,
  input  logic [CELL_BITS-1:0] bank_data,
  input  logic notify,
  input  logic [PORT_BITS-1:0] notify_queue,
  output logic [CELL_BITS-1:0] rd_data,
  output logic [NUM_PORTS-1:0] rd_valid
);

  // Cell, one clock gate per bank slice
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_slice
    logic slice_clk;
    logic [BANK_BITS-1:0] slice_data;

    sms_clock_gate u_gate (
      .clk(clk),
      .enable(capture | !rst_n),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        slice_data <= '0;
      end else begin
        slice_data <= bank_data[b*BANK_BITS +: BANK_BITS];
      end
    end

    assign rd_data[b*BANK_BITS +: BANK_BITS] = slice_data;
  end

  // Owner strobes
  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (!rst_n) begin
        rd_valid[o] <= 1'b0;
      end else begin
        rd_valid[o] <= notify && notify_queue == o[PORT_BITS-1:0];
      end
    end
  end

endmodule
