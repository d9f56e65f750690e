# Inputs of one gate are timed one at a time, as sign-off's timer does. By default the layout tool adds delay
# where they switch together, up to 0.06 ns on a gate and 0.32 ns on a path of run 11.
set_joint_inputs 0
