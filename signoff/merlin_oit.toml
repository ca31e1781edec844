# Merlin-OIT block top: implementation settings

include = ["signoff/merlin_oit.limits.toml", "signoff/merlin_oit.bumps.toml"]
design = "designs/merlin_oit.json"
patience = 4

[files]
synth = "build/merlin_oit/synth/merlin_oit.v"
def = "build/merlin_oit/final/merlin_oit.def"
gds = "build/merlin_oit/final/merlin_oit.gds"

[[mode]]
name = "func"
sdc = ["constraints/merlin_oit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merlin_oit.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "merlin_slice"
lef = "build/merlin_slice/views/merlin_slice.lef"
gds = "build/merlin_slice/final/merlin_slice.gds"
lib = { slow = "build/merlin_slice/views/merlin_slice_slow.lib", fast = "build/merlin_slice/views/merlin_slice_fast.lib", typical = "build/merlin_slice/views/merlin_slice_typical.lib" }

# scan chains are stitched by location after the first global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Port budgets in the shift mode, the functional ones at the 10 ns shift clock
[[timing.port]]
name = "frag_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks and resets: the same driver as every other port
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Test ports: driven and sampled only in the shift mode, so in the
# functional mode they have the whole period less 10 ps
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.01]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.01]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
