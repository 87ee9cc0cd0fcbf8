// Sizes and latency shared by the Glen-SPM RTL.
package glen_pkg;

  // PORTS AND BANKS
  localparam int PORTS = 16;
  localparam int GROUPS = 8;
  localparam int COLUMNS = 3;           // return bundles into the hub
  localparam int BANKS_TOTAL = 32;
  localparam int GROUP_SLOTS = 4;       // bank numbers per group, present or not
  localparam int GROUP_BANKS = 4;       // banks built per group, three or four
  localparam int MACROS_PER_BANK = 2;
  localparam int REQUESTERS = PORTS + 1;

  // FIELD WIDTHS
  localparam int DATA_WIDTH = 64;
  localparam int BANK_WIDTH = 5;
  localparam int GROUP_WIDTH = 3;
  localparam int LOCAL_WIDTH = 2;
  localparam int ADDR_WIDTH = 9;
  localparam int MACRO_ADDR_WIDTH = 8;
  localparam int PAIR_WIDTH = 4;
  localparam int BEAT_WIDTH = 13;
  localparam int DMA_TAG_WIDTH = 3;

  // PIPELINE
  localparam int RETURN_LATENCY = 5;

endpackage
