// Free-cell bitmap. The cell allocated by a write grant at e0 is cleared at e1, and a cell is set
// free again when its read reaches the read register at read e3. The lowest free index and the
// any-free flag are registered from the bitmap with the cell still waiting to be cleared masked
// out, so the write slot at the next even edge never sees it as free.
module sms_free_map
  import sms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic allocate,
  input  logic [CELL_ADDR_BITS-1:0] allocate_cell,
  input  logic release_valid,
  input  logic [CELL_ADDR_BITS-1:0] release_cell,
  output logic [CELL_ADDR_BITS-1:0] free_cell,
  output logic any_free,
  output logic [CELL_ADDR_BITS:0] free_count
);

  // The assertions check functional operation: they are off in test mode (scan_mode = 1) and
  // after it until the domain's reset has been taken, since shift leaves every flop undefined.
  // The flag below drives nothing but the assertions, so synthesis removes it.
  logic test_state;
  logic checks_on;

  always @(posedge clk) begin
    if (scan_mode) begin
      test_state <= 1'b1;
    end else if (!rst_n) begin
      test_state <= 1'b0;
    end
  end

  assign checks_on = rst_n && !scan_mode && test_state !== 1'b1;

  logic [NUM_CELLS-1:0] free_bits;
  logic [NUM_CELLS-1:0] search_bits;

  // Priority tree, level k holds one node per 2^k cells
  logic [NUM_CELLS-1:0] node_any [0:CELL_ADDR_BITS];
  logic [CELL_ADDR_BITS-1:0] node_index [0:CELL_ADDR_BITS][0:NUM_CELLS-1];

  // Bitmap
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_CELLS; i++) begin
      if (!rst_n) begin
        free_bits[i] <= 1'b1;
      end else if (allocate && allocate_cell == i[CELL_ADDR_BITS-1:0]) begin
        free_bits[i] <= 1'b0;
      end else if (release_valid && release_cell == i[CELL_ADDR_BITS-1:0]) begin
        free_bits[i] <= 1'b1;
      end
    end
  end

  // Lowest free cell
  always_comb begin
    for (int i = 0; i < NUM_CELLS; i++) begin
      search_bits[i] = free_bits[i] && !(allocate && allocate_cell == i[CELL_ADDR_BITS-1:0]);
    end
  end

  always_comb begin
    for (int k = 0; k <= CELL_ADDR_BITS; k++) begin
      node_any[k] = '0;
      for (int n = 0; n < NUM_CELLS; n++) begin
        node_index[k][n] = '0;
      end
    end
    node_any[0] = search_bits;
    for (int k = 1; k <= CELL_ADDR_BITS; k++) begin
      for (int n = 0; n < (NUM_CELLS >> k); n++) begin
        node_any[k][n] = node_any[k-1][2*n] | node_any[k-1][2*n+1];
        if (node_any[k-1][2*n]) begin
          node_index[k][n] = node_index[k-1][2*n];
        end else begin
          node_index[k][n] = node_index[k-1][2*n+1] | CELL_ADDR_BITS'(1 << (k - 1));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cell <= '0;
      any_free <= 1'b1;
    end else begin
      free_cell <= node_index[CELL_ADDR_BITS][0];
      any_free <= node_any[CELL_ADDR_BITS][0];
    end
  end

  // Count for FREE_CELLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= (CELL_ADDR_BITS + 1)'(NUM_CELLS);
    end else if (allocate) begin
      free_count <= free_count - 1'b1;
    end else if (release_valid) begin
      free_count <= free_count + 1'b1;
    end
  end

  // A cell is owned once: cleared only while free, freed only while allocated, and allocation and
  // release fall on edges of opposite parity
  always @(posedge clk) begin
    assert (!checks_on || !allocate || free_bits[allocate_cell]);
    assert (!checks_on || !release_valid || !free_bits[release_cell]);
    assert (!checks_on || !(allocate && release_valid));
  end

endmodule
