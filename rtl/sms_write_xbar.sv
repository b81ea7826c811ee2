// Write crossbar. Each bank's 64-bit slice passes three 2:1 stages placed as in the floorplan:
// north or south port at each column, west or east column of each column pair, then west or east
// half at the bank. The first stage is an AND-OR on one-hot selects registered from the write
// grant at e0 and cleared at e1, so a column that holds no granted port gives zero and the two
// later stages are ORs. Every slice has its own copy of the selects, so that no select drives
// more than 64 gates.
module sms_write_xbar
  import sms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_PORTS-1:0] write_grant,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] port_data,
  output logic [CELL_BITS-1:0] bank_data
);

  localparam int COLUMNS = NUM_PORTS / 2;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_slice
    logic [NUM_PORTS-1:0] port_select;
    logic [COLUMNS-1:0][BANK_BITS-1:0] column_data;
    logic [1:0][BANK_BITS-1:0] pair_data;

    // The copies are identical on purpose, so keep synthesis from merging them
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_select <= '0;
      end else begin
        port_select <= write_grant;
      end
    end

    // North or south at each column
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      assign column_data[c] = ({BANK_BITS{port_select[c]}} & port_data[c][b*BANK_BITS +: BANK_BITS])
                            | ({BANK_BITS{port_select[c+COLUMNS]}} & port_data[c+COLUMNS][b*BANK_BITS +: BANK_BITS]);
    end

    // West or east column of each pair
    assign pair_data[0] = column_data[0] | column_data[1];
    assign pair_data[1] = column_data[2] | column_data[3];

    // West or east half at the bank
    assign bank_data[b*BANK_BITS +: BANK_BITS] = pair_data[0] | pair_data[1];
  end

endmodule
