# Metal-only ECO settings

# New wires stay on M2 to M5, and clock wires on M4 and M5 as in the
# flow, so that M6, M7 and their vias keep their release 1.1 masks
set ECO_BOTTOM_LAYER M2
set ECO_TOP_LAYER M5
set ECO_CLOCK_BOTTOM_LAYER M4

# Router calls before the stage gives up
set ECO_ROUTE_CALLS 4
