# Timer settings of the layout tool, sourced by the layout scripts after the libraries

# Inputs of one gate that carry the same signal are timed one at a time, as
# sign-off's timer times them. Timed as switching together, the default here,
# some paths of the routed block read 10 ps worse than at sign-off on the same
# parasitics.
set_joint_inputs 0
