source [file join [file dirname [info script]] common.tcl]

# The hand-off files of the level: netlist, DEF, parasitics, and the timing
# of every mode and corner on them.
set ::clock_tree_built 1
load_stage_corners 6_eco

check_placement -verbose
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $results/final.spef
read_spef $results/final.spef
report_scenes final

set file [open $reports/final_timing.txt w]
foreach mode [mode_names] {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts $file [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}
close $file
# Mean clock arrival at the registers of each clock at the slow corner, which
# the level above balances its own clock against.
set file [open $reports/clock_latency.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_generated] && $name ne "lclk"} {
    continue
  }
  puts $file [format "%s %.1f" $name [mean_clock_arrival $name [lindex [mode_names] 0]_slow]]
}
close $file

report_checks -path_delay max -group_path_count 2 -format full_clock_expanded > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded >> $reports/final_paths.txt
report_design_area

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat [list $::env(TAP_CELL_NAME)] $::env(FILL_CELLS)] $results/final.v
