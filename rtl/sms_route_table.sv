// Route table: valid bit and output port for each of the 64 route indices
module sms_route_table
  import sms_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic write_enable,
  input  logic [ROUTE_INDEX_BITS-1:0] write_index,
  input  logic [PORT_BITS:0] write_entry,
  input  logic [ROUTE_INDEX_BITS-1:0] lookup_index,
  output logic [PORT_BITS:0] lookup_entry,
  input  logic [ROUTE_INDEX_BITS-1:0] read_index,
  output logic [PORT_BITS:0] read_entry
);

  logic [ROUTE_ENTRIES-1:0][PORT_BITS:0] entry;

  // A lookup in the cycle of a write to its entry still reads the old value
  always_ff @(posedge core_clk) begin
    for (int index = 0; index < ROUTE_ENTRIES; index++) begin
      if (!core_reset_n) begin
        entry[index] <= '0;
      end else if (write_enable && write_index == ROUTE_INDEX_BITS'(index)) begin
        entry[index] <= write_entry;
      end
    end
  end

  assign lookup_entry = entry[lookup_index];
  assign read_entry = entry[read_index];

endmodule
