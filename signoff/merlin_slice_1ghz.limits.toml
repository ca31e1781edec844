# Merlin-OIT slice partition, 1 GHz grade: limits from the specification

kind = "block"
kit = "asap7"

# set so that the size check (1.5 times this) stops at twice the estimate of 23,000 cells
cells = 30700

# core clock, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# core clock as the scan shift clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# share of the 3% static drop at 1.25 times the grade's full load, scaled to full load
[limits]
ir_drop_pct = 0.25

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
