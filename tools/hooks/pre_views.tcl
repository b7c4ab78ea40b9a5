# The timing views are read by OpenSTA at the chip, which times the inputs of a gate one
# by one. Joined, as the router times them by default, a gate whose inputs share one
# signal reads its early edge sooner, which made the views up to 16 ps pessimistic on
# hold at the AHB inputs.
set_joint_inputs 0
