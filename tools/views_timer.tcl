# Inputs of a gate that share one net are timed one at a time, as sign-off
# and a top time them, before the hand-off views are written.
set_joint_inputs 0
