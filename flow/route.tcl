# ROUTING RESERVE
# The platform holds back a quarter of the tracks on every layer for detailed
# routing. M4 carries the macro pins and the horizontal wiring out of the
# channels, and its reserve is a fifth, so that the mouths of the channels
# route without overflow. The other layers keep theirs.
set_global_routing_layer_adjustment M4 0.20
