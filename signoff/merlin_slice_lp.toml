# Merlin-OIT slice partition, low-power build of the 800 MHz grade:
# implementation settings

include = "signoff/merlin_slice_lp.limits.toml"
design = "designs/merlin_slice_lp.json"
patience = 3

[files]
synth = "build/merlin_slice_lp/synth/merlin_slice.v"
def = "build/merlin_slice_lp/final/merlin_slice.def"
gds = "build/merlin_slice_lp/final/merlin_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/merlin_slice_lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merlin_slice_lp.shift.sdc"]

# scan chains are stitched by location after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Port budgets: 40% of the period outside, as the spine's registers leave it
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Committed views, renewed by make views-lp, against the build's hand-off
# just built
[[rebuilt]]
committed = "views/lp/merlin_slice.lef"
built = "build/handoff_lp/merlin_slice.lef"

[[rebuilt]]
committed = "views/lp/merlin_slice_*.lib"
built = "build/handoff_lp/merlin_slice_*.lib"

[[rebuilt]]
committed = "views/lp/merlin_slice.*.slow.sdc"
built = "build/handoff_lp/merlin_slice.*.slow.sdc"

[[rebuilt]]
committed = "views/lp/merlin_slice.*.fast.sdc"
built = "build/handoff_lp/merlin_slice.*.fast.sdc"

# Faults of the block's own risks
[[fault]]
name = "stale_insert_array"
patch = "tests/faults/stale_insert_array.patch"
fails = "bench"

# The slice's pins must all face the spine, where the top's buses reach them.
[[fault]]
name = "slice_pin_off_spine"
patch = "tests/faults/slice_pin_off_spine.patch"
command = "make check-floorplan-slice-lp"
says = "slice pins on the spine edge                 FAIL"
