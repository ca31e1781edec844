# Slice routing layers, as the targets ask

set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
