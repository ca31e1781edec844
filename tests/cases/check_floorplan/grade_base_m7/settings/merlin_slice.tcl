# Slice routing layers, one layer too high

set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
