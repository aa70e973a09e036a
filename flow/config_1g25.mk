# BASE
# The 1.0 GHz grade's settings, with the outline, pins, macros, grid and
# chains unchanged
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# PLACEMENT
# At 0.8 ns the phase outputs and the credit return have no time for the
# wire from the clock and reset unit to the pin, so their registers move
# beside the pins after global placement, and the long wire is on their input.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PORT_REGISTERS_AT_PINS = clk_in_phase clk_out_phase in_credit

# CLOCK TREE
# A macro's gate never hangs on the output of its branch's clock gate.
export MACRO_CLOCK_BELOW_GATES = 1
