# The 1.25 GHz speed grade: the same RTL, outline and pins as the 1.0 GHz
# grade, with its own limits, design description, constraints and layout.
include = "signoff/scppm_slice_1g25.limits.toml"
design = "design_1g25.json"
patience = 3

[files]
synth = "build/1g25/synth/scppm_slice.v"
def = "build/1g25/rehearsal/scppm_slice.def"
gds = "build/1g25/rehearsal/scppm_slice.gds"

# METAL-ONLY ECO
# The start is the copy of the routed base that the rehearsal stage took.
[frozen]
start = "build/1g25/rehearsal/base.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the metal-only ECO rebuilds a register and its cone from spare cells by new connections, wires and vias alone, so every cell, fill cell and tap keeps its place, and the pins and outline stay as they are"

[[mode]]
name = "func"
sdc = ["constraints/func_1g25.sdc"]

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

# PORTS THAT THE LOCKED LIMITS LEAVE OUT
# Budgets from the specification's port budget table.
[[timing.port]]
name = "clk_*_phase"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port, both modes: the chip's boundary buffer and wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# LOCK-UP LATCHES
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lock-up latches (DLLx1) where a scan chain crosses from one clock tree to another, added by the scan stitch"

# GOALS OF THE GRADE
# Setup slack left at SS in both modes for later ECOs.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020
