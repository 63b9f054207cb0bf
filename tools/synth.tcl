set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set sdc_file $::env(SYNTH_SDC)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the time unit (ps), macros last.
read_liberty {*}$::env(LIB_FILES)
if {[info exists ::env(MACRO_LIB_FILES)] && $::env(MACRO_LIB_FILES) ne ""} {
  read_liberty {*}$::env(MACRO_LIB_FILES)
}
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity, so that the sign-off comparison
# with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# The clock structures and synchronizers of the wrappers are kit cells placed
# by hand and stay exactly as written.
set hand_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $hand_cells] > 0} {
  set_dont_touch $hand_cells
}

# SYNTHESIS
synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
