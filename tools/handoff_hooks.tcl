# Layout tool hooks of the hand-off sessions

# Delay rules of the timing model. The tool times the inputs of a gate that carry one signal as switching
# together, which makes such a gate faster on its early paths; flat timing at sign-off times them one at a
# time. The model is made under sign-off's rules, so that its port arcs give what flat timing gives.
proc hook_model_delays {} {
    set_joint_inputs 0
}
