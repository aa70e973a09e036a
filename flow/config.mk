FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
export DESIGN_NAME = scppm_slice
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)/../build/synth/scppm_slice.v
export SDC_FILE ?= $(FLOW_DIR)/../constraints/flow.sdc

# LIBRARIES
# Slow corner throughout. LVT comes first, as in synthesis, and gives the
# flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Setup is repaired at the slow corner and hold at both. The macro has a
# typical view only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PINS
# Ports by edge, as glob patterns. The clock pin goes to the middle of the
# south edge. Scan stitching reads the west and east lists too.
export PINS_WEST = in_* clk_in_phase
export PINS_EAST = out_* clk_out_phase
export PINS_SOUTH = rst clk_scan scan_*
export PINS_MIDDLE = clk_dec

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# After global placement: the scan enable tree, then the spare islands
# (flow/spares.tcl), placed fixed before the tree.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.2

# ROUTING LAYERS
# Signals stay on M1 to M7. M1 carries only cell pins, so the router starts
# on M2. M8 and M9 are the chip's.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# The macro and divider clock pins leave their nets while the tree is built.
# After it, each macro hangs on the tree beside its own flops and each divider
# on the clk_dec root, and timing is repaired in the hook once the
# constraints are read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The flow drops SDC_FILE before the tree is built, so the hook reads the
# constraints under a name of its own.
export TREE_SDC_FILE := $(SDC_FILE)

# TIMING REPAIR
# Units are the SDC's (ps). The hold margin is in the flow's constraints,
# and the repair's own is just under 0, which keeps it from padding ends
# that meet hold.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = -0.01

# POWER RECOVERY
# The routed layout's hold ECO first sizes down, or moves to a higher
# threshold, the cells on paths with setup slack beyond the margin. The
# stock step at global route stops on a report that takes one corner only.
export FINAL_RECOVER_POWER = 100

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_names.tcl

# REPORTS
# The stock metric reports are left out. The placement target prints its own
# timing summary.
export SKIP_REPORT_METRICS = 1
