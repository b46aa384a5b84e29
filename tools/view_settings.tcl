# ============================================================================
# view_settings.tcl
# laypnr settings for writing Liberty timing views
# ============================================================================

# Early delays one input at a time
# laypnr times inputs of one gate that carry one signal as switching
# together and shortens their early delays. Sign-off and the chip's timer
# time them one by one, so a view written with that credit asks for more
# hold than the netlist needs (0.041 ns at corr_valid of the top, slow).
set_joint_inputs 0
