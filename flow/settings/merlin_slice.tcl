# Merlin-OIT slice layout settings

# Libraries
set VT_LIST {LVT RVT SLVT}
set MACRO_NAMES {}
set BLOCK_NAMES {}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG* *_ASAP7_75t_SL}

# Floorplan
source [file join [file dirname [info script]] merlin_slice.outline.tcl]
set PLACE_SITE asap7sc7p5t
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4

# The slice is placed mirrored as well as upright, so its M3 and M5 tracks
# must be symmetric about its vertical centre line. M3 keeps the stock
# offset, which needs an odd number of sites, and M5 is shifted to half the
# width. The top uses the same M5 offset.
set TRACK_OFFSETS [dict create M5 $SLICE_M5_OFFSET]

# Pins, spread over the edge that faces the spine in data-flow order, west
# to east
set PIN_GROUPS {
  fragments {frag_*}
  fill      {fill_*}
  evict     {evict_*}
  results   {resolve_* result_*}
  control   {clk rst_n cfg_* event_* status_*}
  test      {scan_*}
}
set PIN_EDGES {bottom {fragments fill evict results control test}}
set PIN_LAYERS {bottom {M3 M5}}
set PIN_GROUP_GAP 1.0
set PIN_EDGE_KEEPOUT 2.0

# Every third M6 track is left to the top
set M6_FREE_TRACK_STEP 3

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set MACRO_HALO 2.0
set MACRO_ROW_HALO 2.7

# Power grid
set PDN_PIN_LAYER M6
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 5.4
set PDN_M5_OFFSET 1.2
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 5.4
set PDN_M6_OFFSET 1.2

# Scan
set SCAN_ENABLE scan_en
set SCAN_CHAINS {
  core_clk {0 1 2 3}
}
set SCAN_MAX_LENGTH 1000
set SCAN_SYNC_FIRST_STAGES {}
set SCAN_BLOCK_CHAINS 0
set SCAN_BAND_HEIGHT 5.4

# Global placement
set PLACE_DENSITY 0.70
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1
set PLACE_SEED 1

# Repair and detailed placement
set MAX_FANOUT 24
set ROUTING_LAYER_ADJUSTMENT 0.25
set DPL_MAX_DISPLACEMENT {40 10}
