# Routed repair of the hold misses that the trim left: only the ends under
# the margin get cells, and the others keep what they have.
remove_fillers
unset_dont_use $::env(HOLD_CELLS)
repair_routed_timing -rounds 2 -skip_design \
  -setup_margin 0 -hold_margin $::missed_hold_margin \
  -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RC_RULES)]
set_dont_use $::env(HOLD_CELLS)
filler_placement $::env(FILL_CELLS)
global_connect
