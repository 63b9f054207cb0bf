# Reset gates stay provable for sign-off's register check, and an output
# port without a slew limit is held to its driver's slew, which the block's
# timing model then states.
set_opt_config -keep_reset_gates 1 -limit_ports 1
