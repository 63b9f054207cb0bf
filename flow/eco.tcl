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
keep_port_buffers {
  flow_hook eco
}
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $results/6_eco.spef
read_spef $results/6_eco.spef
report_scenes eco

# HOLD CELL TRIM
# Hold cells that the final wires do not need come out, and the joined nets
# are routed again. The margins are derived in the budgets note.
source [file join [file dirname [info script]] hold_trim.tcl]
remove_fillers
global_route -start_incremental
trim_hold_cells $::env(HOLD_TRIM_MARGINS)
detailed_placement
global_route -end_incremental
set ::route_options {}
flow_hook route_options
detailed_route \
  -output_drc $reports/trim_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 0 \
  {*}$::route_options
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $results/6_eco.spef
read_spef $results/6_eco.spef
report_scenes trimmed

# The trim judges each cell on the wires before the reroute, and the
# rerouted top came out up to 8 ps under its margins. A mode left under its
# trim margin goes back to the routed repair, which pads only the ends under
# the largest margin that was missed.
set missed {}
foreach mode [mode_names] {
  foreach corner {slow fast} {
    if {[worst_slack -min -scene ${mode}_$corner] < [dict get $::env(HOLD_TRIM_MARGINS) $mode]} {
      lappend missed [dict get $::env(HOLD_TRIM_MARGINS) $mode]
    }
  }
}
if {[llength $missed] > 0} {
  set ::missed_hold_margin [tcl::mathfunc::max {*}$missed]
  keep_port_buffers {
    flow_hook eco_missed
  }
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $results/6_eco.spef
  read_spef $results/6_eco.spef
  report_scenes repaired_after_trim
}

# TEST CONTROLS
# The nets behind scan_en and test_mode are buffered for slew with the
# modes' case on them lifted; their routes are mended as after the trim.
# Timing is not reported after this, since the constraints no longer hold
# them.
remove_fillers
global_route -start_incremental
flow_hook scan_enable
detailed_placement
global_route -end_incremental
detailed_route \
  -output_drc $reports/scan_enable_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 0 \
  {*}$::route_options
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $results/6_eco.spef

report_design_area
save_stage 6_eco
