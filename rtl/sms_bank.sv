// One 64-bit slice of the cell store with its address, enable and write-data registers
module sms_bank
  import sms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_load,
  input  logic [CELL_ADDR_BITS-1:0] write_cell,
  input  logic [BANK_BITS-1:0] write_data,
  input  logic read_load,
  input  logic [CELL_ADDR_BITS-1:0] read_cell,
  output logic [BANK_BITS-1:0] read_data
);

  logic chip_enable;
  logic write_enable;
  logic [CELL_ADDR_BITS-1:0] address;
  logic [BANK_BITS-1:0] write_word;
  logic write_word_clk;

  // Write path loads on odd edges (write e1), read path on even edges (read e1). Every bank keeps
  // its own copy of these registers in its channel, so keep synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      address <= '0;
    end else begin
      chip_enable <= write_load | read_load;
      write_enable <= write_load;
      if (write_load) begin
        address <= write_cell;
      end else if (read_load) begin
        address <= read_cell;
      end
    end
  end

  // Write data
  sms_clock_gate u_write_word_gate (
    .clk(clk),
    .enable(write_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_word_clk)
  );

  always_ff @(posedge write_word_clk) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      write_word <= write_data;
    end
  end

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_word),
    .rd_out(read_data)
  );

endmodule
