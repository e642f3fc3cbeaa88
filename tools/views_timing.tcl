# The sign-off timer takes the inputs of a gate that one net drives one at a time, so the models are
# written that way too. With this tool's default, which has them switch together, the SS model's
# pix_tuser[1] arcs were up to 18 ps off the routed block.
set_joint_inputs 0
