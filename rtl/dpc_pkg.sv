// Shared sizes and codes
package dpc_pkg;

  // Addressing
  localparam int ADDR_W   = 48;
  localparam int VMID_W   = 4;
  localparam int WAVE_W   = 8;
  localparam int SGPR_W   = 7;
  localparam int META_W   = WAVE_W + SGPR_W;
  localparam int BANKS    = 4;
  localparam int SETS     = 32;
  localparam int WAYS     = 2;
  localparam int TAG_W    = 35;
  localparam int TAG_CODE_W = 46;

  // Wave slots in the launch gate
  localparam int WAVES    = 32;
  localparam int SLOT_W   = $clog2(WAVES);
  localparam int MAP_ENTRIES = 128;

  // Misses and fills
  localparam int MSHRS       = 4;
  localparam int MSHR_W      = 2;
  localparam int MISSQ_DEPTH = 8;
  localparam int FILL_ID_W   = 5;
  localparam int LINE_BITS   = 512;
  localparam int HALF_BITS   = 256;

  // Request lanes into a bank
  localparam int LANES    = 3;
  localparam int LANE_SLOAD0 = 0;
  localparam int LANE_SLOAD1 = 1;
  localparam int LANE_WALKER = 2;

  // Lookup kinds
  localparam logic [1:0] KIND_LOAD    = 2'd0;
  localparam logic [1:0] KIND_TABLE   = 2'd1;
  localparam logic [1:0] KIND_FETCH   = 2'd2;
  localparam logic [1:0] KIND_PRELOAD = 2'd3;

  // Response destinations
  localparam logic [1:0] DEST_PRELOAD0 = 2'd0;
  localparam logic [1:0] DEST_PRELOAD1 = 2'd1;
  localparam logic [1:0] DEST_WALKER   = 2'd2;

  // Scan chains of each level
  localparam int SCAN_BANK   = 28;
  localparam int SCAN_WALKER = 12;
  localparam int SCAN_TOP    = 32;
  localparam int SCAN_CHAINS = BANKS * SCAN_BANK + SCAN_WALKER + SCAN_TOP;

endpackage
