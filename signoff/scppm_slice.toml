include = "signoff/scppm_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/scppm_slice.v"
def = "build/flow/final/scppm_slice.def"
gds = "build/flow/final/scppm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into 16 chains after placement"
