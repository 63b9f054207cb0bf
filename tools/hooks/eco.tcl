# Routed repair: the router sizes and buffers on extracted parasitics, then
# reroutes and extracts the changed nets, round by round, and takes back a
# round that loses. Fillers leave room first and come back after.
remove_fillers
unset_dont_use $::env(HOLD_CELLS)
repair_routed_timing -rounds 4 -more_rounds \
  -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RC_RULES)]
set_dont_use $::env(HOLD_CELLS)
filler_placement $::env(FILL_CELLS)
global_connect
