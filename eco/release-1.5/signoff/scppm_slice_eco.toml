include = "signoff/scppm_slice.limits.toml"
# The patched copy's design description, with its paths from the project's root
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/build/synth/scppm_slice.v"
def = "build/eco/layout/scppm_slice.def"
gds = "build/eco/layout/scppm_slice.gds"

# METAL-ONLY ECO
# The start is the copy of the routed base that the ECO stage took.
[frozen]
start = "build/eco/layout/base.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the iteration count is built from spare cells of release 1.4's base by new connections, wires and vias alone, so every cell, fill cell and tap keeps its master and place, and the pins and outline stay as they are"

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

# AREA AND POWER RECOVERY
# Release 1.2's targets: the power and cell area that release 1.1 spent, less
# what the recovery plan takes back, and setup slack left for later ECOs.
[[goal]]
figure = "power_mw"
max = 84.0

# The logic keeps 15,100 um2. The spares come on top with their own Liberty
# area: 94 grid islands and 6 channel islands, 2,892 cells and 293.816 um2
# (specification, Spare cells and metal-only fixes, Cell area).
[[goal]]
figure = "cell_area_um2"
max = 15393.9

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

# METAL-ONLY FIX
# Every cell of the fix is a spare of the base, so the cell area and the
# frozen check's counts stay the base's. The bound on rerouted nets follows
# the fix's cell list (specification, Iteration count in the last beat).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
