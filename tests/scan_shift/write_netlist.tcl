source [file join [file dirname [info script]] .. .. flow common.tcl]

# The database is only read, and the netlist goes to the simulation's own
# folder. Taps carry no logic and stay out, as in the flow's netlist.
read_kit
read_db $::env(STAGE_DB)
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(STAGE_NETLIST)
