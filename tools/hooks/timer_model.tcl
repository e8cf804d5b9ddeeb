# The router's timer by default times the inputs of a gate that carry one signal as
# switching together, which sign-off's timer does not. The flat check times them one
# by one, as sign-off does (make timer-model-test).
set_joint_inputs 0
