# ROUTING RESERVE
# The platform holds back a quarter of the tracks on every layer for detailed
# routing. M4 carries the macro pins and the horizontal wiring out of the
# channels, and its reserve is a fifth, so that the mouths of the channels
# route without overflow. M2 carries the cells' pin wiring, at 14% of its
# tracks overall; its reserve is a fifth as well, since a quarter left one
# track short in two gcells of the inner SISO's logic above the channel
# buffer's third column (global route of the frozen RTL).
# The other layers keep theirs.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.20
