# Merlin-OIT block top layout settings

# Libraries
set VT_LIST {LVT RVT SLVT}
set MACRO_NAMES {fakeram_256x128}
set BLOCK_NAMES {merlin_slice}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG* *_ASAP7_75t_SL}

# Floorplan
set PLACE_SITE asap7sc7p5t
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set MACRO_HALO 2.0
set MACRO_ROW_HALO 2.7

# The slices' M5 tracks sit at half their width; the top's must match.
set TRACK_OFFSETS [dict create M5 $SLICE_M5_OFFSET]

# Pins, fragments and control on the west edge and results on the east
# edge, both within the spine, packed two M4 tracks apart from south to
# north. They stay off M6, whose power straps run out to the die edge
# between them, which left end-of-line and short violations. Each edge's
# block starts where the pin placer of the first routed top put it, which
# that top's placement and timing were closed with.
set PIN_GROUPS {
  fragments {frag_*}
  clocks    {clk rst_n}
  ring      {ring_*}
  test      {scan_*}
  results   {result_*}
}
set PIN_EDGES {
  left  {test ring clocks fragments}
  right {results}
}
set PIN_LAYERS {left M4 right M4}
set PIN_EDGE_START {left 117.084 right 121.692}
set PIN_PITCH_TRACKS 2
set PIN_SPINE_EDGES {left right}

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# Power grid
set PDN_PIN_LAYER M9
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 10.8
set PDN_M5_OFFSET 2.0
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 5.4
set PDN_M6_OFFSET 1.2
set PDN_M7_WIDTH 0.544
set PDN_M7_SPACING 0.512
set PDN_M7_PITCH 10.8
set PDN_M7_OFFSET 3.0
set PDN_M8_WIDTH 1.6
set PDN_M9_WIDTH 1.6
set BUMP_PITCH 50.0
set PDN_MACRO_M5_PITCH 2.7
set PDN_MACRO_M5_OFFSET 1.0
set PDN_V6_CUT_PITCH 0.078
set PDN_V8_CUT_PITCH 0.114

# Scan: chains 0 to 31 run through the slices, four each; 32 to 38 take the
# top's core flops and 39 its ring flops.
set SCAN_ENABLE scan_en
set SCAN_BLOCK_CHAINS 4
set SCAN_CHAINS {
  core_clk {32 33 34 35 36 37 38}
  ring_clk {39}
}
set SCAN_MAX_LENGTH 1000
set SCAN_SYNC_FIRST_STAGES {*.first$*}
set SCAN_BAND_HEIGHT 5.4

# Global placement
set PLACE_DENSITY 0.45
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1
set PLACE_SEED 1

# Repair and detailed placement
set MAX_FANOUT 24
set ROUTING_LAYER_ADJUSTMENT 0.25
set DPL_MAX_DISPLACEMENT {40 10}
