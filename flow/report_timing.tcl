source [file join [file dirname [info script]] common.tcl]

# One mode's constraints on the placed design, with placement parasitics and
# ideal clocks, since no tree is built yet.
set mode $::env(TIMING_MODE)
read_kit
read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set out $reports/timing_$mode.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out
report_checks -path_delay min -group_path_count 3 >> $out
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set file [open $reports/timing_$mode.summary w]
puts $file [format "%s all setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $mode $setup_wns $setup_tns $hold_wns]

# Worst setup slack by capturing clock, against the target of 5% of its period.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set limit [expr {-0.05 * [get_property $clock period]}]
  puts $file [format "%s %s setup_wns_ps %.1f limit_ps %.1f" $mode $name $slack $limit]
}
close $file
puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $setup_wns $setup_tns $hold_wns]
