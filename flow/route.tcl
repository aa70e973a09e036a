# ROUTING RESERVE
# The platform holds back a quarter of the tracks on every layer for detailed
# routing. M4 carries the macro pins and the horizontal wiring out of the
# channels, and its reserve is 15%. At a fifth, one gcell at the mouth of the
# channel between the second buffer's middle macros (66 to 73 um, 54 to 57 um)
# stayed one track short once the scan and ingress inputs got their extra hold
# buffers, while M4 is 28% used overall. M2 carries the cells' pin wiring, at
# 13% of its tracks overall. Its reserve is a fifth, since a quarter left one
# track short in two gcells of the inner SISO's logic above the channel
# buffer's third column (global route of the frozen RTL).
# The other layers keep theirs.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.15

# HOLD TARGETS
# Read before the repair that follows the global route, and by the routed
# layout's hold ECO, which sources this file too.
source [file join [file dirname [info script]] hold_targets.tcl]
set_hold_targets {clk_dec clk_in clk_out}
