# timing models as the sign-off timer times the block
# The router times the inputs of a gate that one signal drives as switching together, which gave AO332x1 and
# OA332x1 arcs 10 to 23 ps shorter on hold paths and longer on setup paths than sign-off's timer, where each
# input switches alone. A top read with the models is timed by sign-off's timer, so they are written its way.
set_joint_inputs 0
