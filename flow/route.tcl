source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_corners 4_cts

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# GLOBAL ROUTE
# The route must end without overflow; the congestion report stays for the
# layout picture.
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes repaired

# DETAILED ROUTE
set ::route_options {}
flow_hook route_options
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 \
  {*}$::route_options

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_design_area
save_stage 5_route
