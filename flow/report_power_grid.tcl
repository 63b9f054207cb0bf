source [file join [file dirname [info script]] common.tcl]

# Static drop of each supply on the placed cells, fed at the level's own
# pins, against the level's share of the drop budget.
load_stage 3_place
estimate_parasitics -placement
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0

# The level is fed over its pins, which are its top-layer straps.
set file [open $reports/ir_drop.txt w]
foreach net {VDD VSS} supply {0.63 0.0} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/ir_$net.csv
  set worst 0.0
  set csv [open $reports/ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {[string is double -strict $volts]} {
      set worst [expr {max($worst, abs($volts - $supply))}]
    }
  }
  close $csv
  set drop [expr {100.0 * $worst / 0.63}]
  puts $file [format "%s ir_drop_pct %.2f limit_pct %.1f" $net $drop $::env(IR_DROP_PCT)]
  if {$drop > $::env(IR_DROP_PCT)} {
    close $file
    flow_fail [format "%s drops %.2f%%, over the level's %.1f%%" $net $drop $::env(IR_DROP_PCT)]
  }
}
close $file
