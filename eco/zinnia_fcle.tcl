source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] patch.tcl]

# START
# The start build's final database of the top, with its extracted
# parasitics, timed with the ECO'd port's views.
set ::clock_tree_built 1
read_kit_corners
read_db $::env(ECO_START_DATABASE)
read_mode_constraints
define_mode_scenes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
define_process_corner -ext_model_index 0 X
read_spef $::env(ECO_START_SPEF)
report_scenes start

# CONES
# The changed registers' new fan-in cones go in beside the old ones, which
# are swept once nothing reads them. Fillers leave room first.
set spares [spare_connections]
remove_fillers
global_route -start_incremental
lassign [apply_cone_patch $::env(ECO_CONES)] new_cells touched old_nets edge_pins
seed_new_cells $new_cells
set edge_buffers [rehang_edge_pins $edge_pins touched]
set removed [sweep_dead_gates $old_nets touched]
seed_new_cells $new_cells
set new_cells [concat $new_cells $edge_buffers]
place_new_cells $new_cells
set endpoints [patch_endpoints $::env(ECO_CONES)]
set destroyed [destroy_wires [dict keys $touched]]
global_route -end_incremental

# TIMING ON GLOBAL ROUTES
# The new paths are judged on the router's estimates before any wire is
# drawn; a hold miss there goes to the repair round.
estimate_parasitics -global_routing
set slacks [endpoint_slacks [get_pins $endpoints]]
puts "eco: endpoint slacks on global routes: $slacks"
repair_new_paths $endpoints new_cells $slacks touched

# DETAILED ROUTE
set ::route_options {}
flow_hook route_options
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 0 \
  {*}$::route_options

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $results/6_eco.spef
read_spef $results/6_eco.spef
report_scenes eco
puts "eco: endpoint slacks extracted: [endpoint_slacks [get_pins $endpoints]]"

check_spares $spares
write_eco_record $reports/eco_changes.txt $new_cells $removed [dict keys $touched] $destroyed $endpoints
report_design_area
save_stage 6_eco
