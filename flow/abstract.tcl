source [file join [file dirname [info script]] common.tcl]

# The views that the top places and times the port by, from the routed port
# and its extracted parasitics. Each corner is written in a session of its
# own, since a session with several corners gives every view the slow
# clock-to-output. The views' own constraints open both gates of the clock
# mux, so that one view serves every mode at the top, and set no drivers,
# whose delay would otherwise be counted into every arc.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_kit
read_db $results/final.odb
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/final.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
