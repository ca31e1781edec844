# Merlin-OIT slice partition, low-power build of the 800 MHz grade: limits from the specification

kind = "block"
kit = "asap7"

# set so that the size check (1.5 times this) stops at twice the estimate of 23,000 cells
cells = 30700

# core clock, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# core clock as the scan shift clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# share of the 3% static drop at 1.25 times full load, scaled to full load
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# outline of release 1.1, kept by the drop-in build: the frozen netlist's cell area at 56% utilization, 3:2
[[goal]]
figure = "die_area_um2"
min = 5050
max = 5060
