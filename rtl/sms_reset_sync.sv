// Reset synchronizer. Assertion and release both pass through the two flops, so every functional
// flop of the domain sees the reset change at the same edge and uses it as synchronous data.
// In scan mode the output is held released so that the chains can shift and capture.
module sms_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2 | scan_mode;

endmodule
