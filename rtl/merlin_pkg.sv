// Merlin-OIT shared constants

package merlin_pkg;

  // resolve rate, layers composited a cycle (1, 2 or 4)
  localparam int RESOLVE_LAYERS = 2;

  // tile and slice geometry
  localparam int SLICES = 8;
  localparam int SLOTS = 3;
  localparam int LAYERS = 8;
  localparam int WINDOW = 8;
  localparam int LANES = 4;

  // layer fields
  localparam int DEPTH_BITS = 24;
  localparam int COLOR_BITS = 32;
  localparam int LAYER_BITS = 64;
  localparam int BEAT_BITS = 256;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 7;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + 1;

endpackage
