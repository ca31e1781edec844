# Merlin-OIT slice partition: implementation settings

include = "signoff/merlin_slice.limits.toml"
design = "designs/merlin_slice.json"
patience = 3

[files]
synth = "build/merlin_slice/synth/merlin_slice.v"
def = "build/merlin_slice/final/merlin_slice.def"
gds = "build/merlin_slice/final/merlin_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/merlin_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merlin_slice.shift.sdc"]

# scan chains are stitched by location after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
