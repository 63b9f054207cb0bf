# Netlist and slow-corner delays of a port layout, written together so that their names agree.
# A routed layout brings its SPEF, a placed one gets placement parasitics.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

if {$::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

# The trees are built, so their wires and slews must reach the SDF. With ideal clocks every
# clock net is written with no delay and every clock pin with no slew.
set_propagated_clock [all_clocks]

write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $::env(NETLIST_OUT)
write_sdf -divider . -digits 1 -compute_unused_arcs $::env(SDF_OUT)
