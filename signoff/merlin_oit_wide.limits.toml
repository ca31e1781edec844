# Merlin-OIT block top, derivative with the layer store on 256x256 macros: limits from the specification

kind = "block"
kit = "asap7"

# set so that the size check (1.5 times this) stops at twice the estimate of 17,000 top cells
cells = 22700

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# both clocks shift scan chains at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# fragment interface, toward the rasterizer
[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# result interface, toward the ROP cache
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# share of the 3% static drop at 1.25 times full load, scaled to full load
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# full load: every slice inserting, with merges; each 256x256 SRAM counted as two 256x128 ones, 4 mW each and the Liberty power of the second
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
macro_mw.fakeram7_256x256 = 10.3

# tile resolve: cycles from the first to the last result beat of a tile
[[goal]]
figure = "bench_resolve_cycles"
max = 256

# block outline of release 1.2, kept by the derivative: two rows of four slices, channels of at most 10 um, and the spine
[[goal]]
figure = "die_area_um2"
min = 98560
max = 98600
