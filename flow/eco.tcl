source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_corners 5_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_scenes routed

# ECO
# The last setup and hold misses are repaired on extracted parasitics; the
# router's own loop reroutes and extracts the changed nets.
flow_hook eco

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $results/6_eco.spef
read_spef $results/6_eco.spef
report_scenes eco
report_design_area
save_stage 6_eco
