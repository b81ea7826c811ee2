// Write crossbar. Each bank's 64-bit slice passes three 2:1 stages placed as in the floorplan:
// north or south port at each column, west or east column of each column pair, then west or east
// half at the bank. Every slice has its own registered copy of the stage selects, loaded with the
// write grant at e0, so that no select drives more than 64 muxes.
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
    logic [COLUMNS-1:0] south_select;
    logic [1:0] east_column_select;
    logic east_half_select;
    logic [COLUMNS-1:0][BANK_BITS-1:0] column_data;
    logic [1:0][BANK_BITS-1:0] pair_data;

    // The copies are identical on purpose, so keep synthesis from merging them.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        south_select <= '0;
        east_column_select <= '0;
        east_half_select <= 1'b0;
      end else if (write_grant != '0) begin
        south_select <= write_grant[NUM_PORTS-1:COLUMNS];
        east_column_select[0] <= write_grant[1] | write_grant[5];
        east_column_select[1] <= write_grant[3] | write_grant[7];
        east_half_select <= write_grant[2] | write_grant[3] | write_grant[6] | write_grant[7];
      end
    end

    // North or south at each column
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      assign column_data[c] = south_select[c] ? port_data[c+COLUMNS][b*BANK_BITS +: BANK_BITS]
                                              : port_data[c][b*BANK_BITS +: BANK_BITS];
    end

    // West or east column of each pair
    assign pair_data[0] = east_column_select[0] ? column_data[1] : column_data[0];
    assign pair_data[1] = east_column_select[1] ? column_data[3] : column_data[2];

    // West or east half at the bank
    assign bank_data[b*BANK_BITS +: BANK_BITS] = east_half_select ? pair_data[1] : pair_data[0];
  end

endmodule
