# Merlin-OIT block top, release 1.2: the merged flag in metal only on the
# release 1.1 top

include = ["signoff/merlin_oit.limits.toml", "signoff/merlin_oit.bumps.toml", "signoff/merlin_oit.slice_power.toml"]
design = "designs/merlin_oit_eco.json"
patience = 4

# The patched RTL's resynthesis, and the layout after the ECO stage
[files]
synth = "build/eco/synth/merlin_oit.v"
def = "build/eco/final/merlin_oit.def"
gds = "build/eco/final/merlin_oit.gds"

# Base layers, ports, pins and outline of the rebuilt release 1.1 top, whose
# DEF and GDS match their recorded checksums before the stage starts, and
# the metal and via layers that the change leaves alone. The GDS comparison
# of make eco-masks finds M1 to M6 and V1 to V5 changed, the masks to remake.
[frozen]
start = "build/merlin_oit/final/merlin_oit.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8", "V9"]

# No cell added, removed, moved or resized, and no more nets rerouted than
# the stage's plan names
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 93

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

# Crossings between the ring and core domains

# The ring node's request, the core side's acknowledge and the core domain's
# ready flag each cross through merlin_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_registers.access_ack", "u_ring_node.u_stop.access_request", "u_ring_node.u_registers.core_ready"]
reason = "four-phase handshake between the ring stop and the core-domain registers, and the core domain's ready flag, each through a two-flop synchroniser"

# The access is held in the ring domain from the request until the
# acknowledge; the core domain takes it only after its synchronised request.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_stop.access_data", "u_ring_node.u_stop.access_write", "u_ring_node.u_stop.access_register"]
reason = "held stable by the ring stop from the request until the acknowledge, and read by the core domain only once the synchronised request is high"

# The result is held in the core domain until the request falls; the ring
# stop loads it only after its synchronised acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_registers.access_status", "u_ring_node.u_registers.access_result"]
reason = "held stable by the core-domain registers from the acknowledge until the request falls, and loaded by the ring stop only once the synchronised acknowledge is high"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset.first", "u_clock_reset.u_core_reset.second"]
reason = "the core reset pin, synchronised in the core domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_clock_reset.u_ring_reset.first", "u_clock_reset.u_ring_reset.second"]
reason = "the ring reset pin, synchronised in the ring domain"

# Committed views of release 1.2, renewed by make views, against the hand-off
# just built
[[rebuilt]]
committed = "views/merlin_oit.lef"
built = "build/handoff/merlin_oit.lef"

[[rebuilt]]
committed = "views/merlin_oit_*.lib"
built = "build/handoff/merlin_oit_*.lib"

[[rebuilt]]
committed = "views/merlin_oit.*.slow.sdc"
built = "build/handoff/merlin_oit.*.slow.sdc"

[[rebuilt]]
committed = "views/merlin_oit.*.fast.sdc"
built = "build/handoff/merlin_oit.*.fast.sdc"

[[rebuilt]]
committed = "views/merlin_oit.bumps.*"
built = "build/handoff/merlin_oit.bumps.*"

[[rebuilt]]
committed = "views/merlin_oit.pins.rst"
built = "build/handoff/merlin_oit.pins.rst"

[[rebuilt]]
committed = "views/merlin_oit.power.*"
built = "build/handoff/merlin_oit.power.*"

[[rebuilt]]
committed = "signoff/merlin_oit.slice_power.toml"
built = "build/handoff/merlin_oit.slice_power.toml"
