// Sizes and register map shared by the tile and the port partition
package sms_pkg;

  // Datapath
  localparam int NUM_PORTS = 8;
  localparam int PORT_BITS = 3;
  localparam int FLIT_BITS = 64;
  localparam int FLITS_PER_CELL = 16;
  localparam int FLIT_INDEX_BITS = 4;
  localparam int CELL_BITS = FLIT_BITS * FLITS_PER_CELL;
  localparam int NUM_BANKS = 16;
  localparam int BANK_BITS = CELL_BITS / NUM_BANKS;

  // Cell store and queues
  localparam int NUM_CELLS = 256;
  localparam int CELL_ADDR_BITS = 8;
  localparam int QUEUE_DEPTH = 64;
  localparam int QUEUE_INDEX_BITS = 6;
  localparam int QUEUE_COUNT_BITS = 7;

  // Cell buffers in each direction of a partition; 2 or 3
  localparam int CELL_BUFFERS = 3;
  localparam int CREDIT_BITS = 2;

  // The egress FIFO covers the credit loop left open by the buffers
  localparam int EGRESS_FIFO_DEPTH = (CELL_BUFFERS == 2) ? 16 : 8;
  localparam int INGRESS_FIFO_DEPTH = 8;

  // Route table
  localparam int ROUTE_ENTRIES = 64;
  localparam int ROUTE_INDEX_BITS = 6;

  // Register port
  localparam int CFG_ADDR_BITS = 16;
  localparam int CFG_DATA_BITS = 32;
  localparam int PORT_CFG_ADDR_BITS = 10;
  localparam int COUNTER_BITS = 32;

  // Partition registers (word addresses inside a partition)
  localparam logic [9:0] REG_ROUTE_BASE = 10'h000;
  localparam logic [9:0] REG_RX_CELLS = 10'h100;
  localparam logic [9:0] REG_RX_DROP_FRAMING = 10'h101;
  localparam logic [9:0] REG_RX_DROP_ROUTE = 10'h102;
  localparam logic [9:0] REG_RX_DROP_NO_BUFFER = 10'h103;
  localparam logic [9:0] REG_TX_CELLS = 10'h104;
  localparam logic [9:0] REG_TX_DISCARDED = 10'h105;
  localparam logic [9:0] REG_STATUS = 10'h106;

  // Tile registers (word addresses from TILE_REG_BASE)
  localparam logic [15:0] TILE_REG_BASE = 16'h2000;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_FREE_CELLS = 8'h01;
  localparam logic [7:0] REG_QUEUE_LENGTH_BASE = 8'h08;
  localparam logic [7:0] REG_DROP_QUEUE_FULL_BASE = 8'h10;
  localparam logic [7:0] REG_CREDITS_BASE = 8'h18;
  localparam logic [31:0] TILE_ID = 32'h534D_0001;

endpackage
