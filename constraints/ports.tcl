# PORT DRIVERS AND LOADS
# The chip drives every input, clocks included, through an x4 repeater beside
# the slice, and each output sees such a repeater's input (0.5 fF) and about
# 25 um of wire at 0.17 fF/um.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
