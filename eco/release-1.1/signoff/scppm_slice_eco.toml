include = "signoff/scppm_slice.limits.toml"
# The patched copy's design, with its paths from the project's root
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/build/synth/scppm_slice.v"
def = "build/flow/eco_final/scppm_slice.def"
gds = "build/flow/eco_final/scppm_slice.gds"

# RELEASE 1.0 AS THE START
# Four new flops join the clock tree as sinks on the leaves of the flops
# that they copy (current_limit[3], buffer_limit[0][3], buffer_limit[1][3]
# and limit[3]). Nothing else of the tree, and no cell of the start, may
# move or go.
[frozen]
start = "build/flow/final/scppm_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_channel_memory.current_fixed$_DFFE_PP_",
    "u_channel_memory.buffer_fixed[0]$_DFFE_PP_",
    "u_channel_memory.buffer_fixed[1]$_DFFE_PP_",
    "u_decode_control.fixed$_DFFE_PP_",
]
reason = "new sinks of the clock tree: the fixed-iteration setting's registers (current_fixed, buffer_fixed[0], buffer_fixed[1], fixed), each on the clock leaf of the limit register that it follows"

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

# ECO GOALS
# Bounds derived in the ECO plan from the netlist change
[[goal]]
figure = "cells_added"             # 14 cells of the change, at most 12 hold buffers
max = 26

[[goal]]
figure = "nets_rerouted"           # 14 new and 23 rewired nets, 12 hold buffers' nets, 10 neighbours
max = 59

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"           # filler and decap cells are not counted
max = 0
