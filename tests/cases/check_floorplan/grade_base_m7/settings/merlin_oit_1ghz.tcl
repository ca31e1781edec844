# Top routing layers of the grade

set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
