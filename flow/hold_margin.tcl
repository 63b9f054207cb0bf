source [file join [file dirname [info script]] common.tcl]

# Worst hold slack of every endpoint within 150 ps of failing, in each scene,
# on the routed level's wires as each repair stage estimates them and as the
# flow extracts them. The budgets note compares them with sign-off's.
set ::clock_tree_built 1
load_stage_corners final
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set out [open $reports/hold_margin.tsv w]

proc write_slacks {wires} {
  foreach mode [mode_names] {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      foreach end [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max 150] {
        puts $::out [format "%s\t%s\t%s\t%.2f" $wires $scene [get_full_name [get_property $end endpoint]] \
          [get_property $end slack]]
      }
    }
  }
}

# EXTRACTED
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $reports/hold_margin.spef
read_spef $reports/hold_margin.spef
write_slacks extracted

# PLACEMENT ESTIMATE, AS AT THE CLOCK TREE STAGE
estimate_parasitics -placement
write_slacks placement

# GLOBAL ROUTE ESTIMATE, AS AT THE ROUTE STAGE
global_route -allow_congestion
estimate_parasitics -global_routing
write_slacks global_route
close $out
file delete $reports/hold_margin.spef
