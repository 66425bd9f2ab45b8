# Timer settings of the views session

# Time the inputs of a gate that carry one signal one at a time
# The layout tool otherwise counts them as switching together, on one net or on
# a net and its inverse, and takes up to 16 ps off such an early arc. Neither
# OpenROAD nor the sign-off does, so the model's hold checks grew by that much.
set_joint_inputs 0
