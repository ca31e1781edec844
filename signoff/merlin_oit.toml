# Merlin-OIT block top: implementation settings

include = "signoff/merlin_oit.limits.toml"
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
