# Netlist and estimated parasitics of a stage that has no routed views yet,
# in the form that the flat sessions read.
set stage $::env(MEASURE_STAGE)
set out $::env(MEASURE_OUT)
file mkdir [file dirname $out]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(MEASURE_DB)
source $::env(SET_RC_TCL)

estimate_parasitics -placement -spef_file $out.spef
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out.v
puts "prepared $out.v and $out.spef from $stage"
