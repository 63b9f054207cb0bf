source [file join [file dirname [info script]] .. common.tcl]

set start [clock seconds]
read_db $::env(HANDOFF_DB)

if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# Every placed instance stays in the netlist with supply pins, taps, fillers
# and decaps included, since it serves LVS and power analysis.
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
puts "handoff: abstract of $design in [expr {[clock seconds] - $start}] s"
