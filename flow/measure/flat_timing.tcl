source [file join [file dirname [info script]] common.tcl]

# One mode at one corner a session, since a session with several corners
# mixes their delays. The view is the top flat with its ports, or one level
# alone (the top then sees each port through its timing view).
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set view [expr {$flat ? "flat" : $level}]
set tag $mode/$corner
set paths_file [file rootname $part_file].paths

read_kit
read_netlists
read_parasitics
if {$flat} {
  note "flat: the port's netlist and parasitics under [join $::env(MEASURE_PORT_INSTANCES) {, }], the top's constraints and flow/measure/flat_ports.tcl"
}
if {$level eq "zinnia_fcle"} {
  note "the SRAMs are timed by their one Liberty view at every corner, with the SDC's 10% derate"
}

# TREE
# Port delays follow the tree once it is built, as the mean-arrival procedure expects.
set treed 0
set bare 0
foreach pin [all_registers -clock_pins] {
  set iterm [db_iterm [get_full_name $pin]]
  if {$iterm eq "NULL"} continue
  if {[is_tree_cell [net_driver $iterm]]} {
    incr treed
  } else {
    incr bare
  }
}
set ::clock_tree_built [expr {$treed > 0}]
note "tree $view/$tag: $treed register clock pins behind a tree cell, $bare on a root net"

read_sdc $::env(SDC_FILE)
if {$flat && $mode ne "shift"} {
  source [file join [file dirname [info script]] flat_ports.tcl]
}
read_parasitics
set_propagated_clock [all_clocks]

# SRAM DERATE
# The SRAMs' one typical view serves every corner, behind the SDC's derate.
if {$level eq "zinnia_fcle"} {
  set sram_master [lindex [split $::env(SRAM_CLOCK_PIN) /] 0]
  set early 0
  set late 0
  foreach words $derate_calls {
    if {[regexp {^-|^[0-9.]+$} [lindex $words end]]} continue
    set names [lmap object [lindex $words end] {get_name $object}]
    if {$sram_master ni $names || "-cell_delay" ni $words} continue
    set value [lsearch -inline -regexp $words {^[0-9.]+$}]
    if {"-early" in $words && $value == 0.90} {
      set early 1
    }
    if {"-late" in $words && $value == 1.10} {
      set late 1
    }
  }
  if {$early && $late} {
    item PASS sram_derate/$view/$tag "$sram_master derated 0.90 early and 1.10 late by [file tail $::env(SDC_FILE)]"
  } else {
    item FAIL sram_derate/$view/$tag "[file tail $::env(SDC_FILE)] does not derate $sram_master by 10% early and late"
  }
}

# FIGURES
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    abort "no slack was computed ($value)"
  }
}
note [format "figures %s %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $view $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $paths_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $paths_file

# VERDICT
if {$flat} {
  set setup_limit [limit setup_slack_min_ps]
  set hold_limit [limit hold_slack_min_ps]
  foreach check {setup hold} wns [list $setup_wns $hold_wns] tns [list $setup_tns $hold_tns] \
      bound [list $setup_limit $hold_limit] {
    set figure [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]
    if {!$::clock_tree_built} {
      item FAIL $check/$tag "no tree is built, so the clocks are not those of the layout ($figure)"
    } elseif {$wns < $bound} {
      item FAIL $check/$tag "$figure, below [format %.1f $bound] ps"
    } else {
      item PASS $check/$tag "$figure, limit [format %.1f $bound] ps"
    }
  }

  # CROSSING PATHS
  foreach instance $::env(MEASURE_PORT_INSTANCES) {
    set boundary [get_pins $instance/*]
    foreach check {max min} name {setup hold} {
      set ends [find_timing_paths -path_delay $check -through $boundary -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        note "crossing $name $instance/$tag: no constrained path"
        continue
      }
      set end [lindex $ends 0]
      note [format "crossing %s %s/%s: slack %.1f ps from %s (%s) to %s (%s)" $name $instance $tag \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_name [get_property $end startpoint_clock]] [get_full_name [get_property $end endpoint]] \
        [get_name [get_property $end endpoint_clock]]]
      report_checks -path_delay $check -through $boundary -group_path_count 1 -format full_clock_expanded >> $paths_file
    }
  }
}

finish
