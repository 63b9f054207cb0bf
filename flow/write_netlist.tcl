source [file join [file dirname [info script]] common.tcl]

# The placed netlist for the equivalence check. Taps and end caps carry no
# logic and stay out.
read_kit
read_db $results/3_place.odb
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $results/3_place.v
