# The port's gfc64 constraints with a clock-path slew limit that no tree meets.
source constraints/fcle_port_gfc64.sdc

# A limit of 1 ps on every clock path, for the slew fault of flow/measure.mk.
set_max_transition 1 -clock_path [all_clocks]
