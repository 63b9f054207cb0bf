source [file join [file dirname [info script]] .. common.tcl]

# One corner a session: with several corners loaded, every view takes the slow
# clock-to-output, which hides hold at the fast corner.
set start [clock seconds]
read_kit
read_db $::env(HANDOFF_DB)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
puts "handoff: $::env(HANDOFF_LIBRARY) in [expr {[clock seconds] - $start}] s"
