source [file join [file dirname [info script]] common.tcl]

# One mode at one corner a session. The level is read from its routed
# database and parasitics, and the top sees each port through its timing
# view, as the flow's repair saw it.
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set tag $mode/$corner
set records_file [file rootname $part_file].tsv

need_file $::env(MEASURE_DB)
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set hold_masters $::env(HOLD_CELLS)
set delay_pin_cells [lmap pin $::env(HOLD_DELAY_PINS) {string cat [string map {/ _} $pin] _hold}]

# NAME RULES
# Buffers that no rule names are counted as unclassed. The clock plan's own
# delay cells are HB masters too, so a clock net or a clock-plan name is
# checked before the master.
set clock_patterns {
  {^clkbuf_}                   clock_tree
  {_(trunk|tap)_}              clock_plan
  {_root(_delay_\d+)?$}        clock_plan
  {^[a-z_]+_clk_input$}        clock_port_buffer
}
set repair_patterns {
  {^hold\d+$}                  hold
  {^rebuffer\d+$}              setup_repair
  {^split\d+$}                 setup_repair
  {^(load_slew|max_cap|wire|fanout)\d+$}  design_repair
  {^(input|output)\d+$}        port_buffer
  {^_\d+_$}                    synthesis
  {^spare_\d+_}                spare
}
note "hold cell: an instance of [join $hold_masters {, }], or an instance named hold<N> (the repair's inserted buffers),\
  or a delay cell on HOLD_DELAY_PINS ([expr {[llength $delay_pin_cells] ? [join $delay_pin_cells {, }] : {none}}])"
note "clock cell, never a hold cell: output on a CLOCK net, or a name matching\
  [join [lmap {pattern kind} $clock_patterns {string cat $pattern " ($kind)"}] {, }]"
note "other buffers by name: [join [lmap {pattern kind} $repair_patterns {string cat $pattern " ($kind)"}] {, }]"

proc name_kind {name patterns} {
  foreach {pattern kind} $patterns {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc drives_clock {inst} {
  set iterm [output_iterm $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  expr {[[$iterm getNet] getSigType] eq "CLOCK"}
}

# INVENTORY
set hold_cells {}
set buffer_kinds {}
set unclassed {}
set clock_net_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set is_buffer [regexp {^(BUF|HB)} $master]
  set is_hold [expr {$master in $hold_masters || [regexp {^hold\d+$} $name] || $name in $delay_pin_cells}]
  if {!$is_buffer && !$is_hold} continue
  set clock_kind [name_kind $name $clock_patterns]
  if {$clock_kind eq "" && [drives_clock $inst]} {
    set clock_kind clock_net
    lappend clock_net_buffers "$name ($master)"
  }
  if {$clock_kind ne ""} {
    dict incr buffer_kinds $clock_kind
    continue
  }
  if {$is_hold} {
    if {$name in $delay_pin_cells} {
      set kind delay_pin
    } elseif {[regexp {^hold\d+$} $name]} {
      set kind inserted
    } else {
      set kind resized
    }
    lappend hold_cells [list $name $master $kind]
    dict incr buffer_kinds hold_$kind
    continue
  }
  set kind [name_kind $name $repair_patterns]
  if {$kind eq ""} {
    lappend unclassed "$name ($master)"
    set kind unclassed
  }
  dict incr buffer_kinds $kind
}
note "buffers $level: [join [lmap {kind count} $buffer_kinds {string cat $kind " " $count}] {, }]"
if {[llength $clock_net_buffers]} {
  note "buffers on clock nets $level: [join [lrange $clock_net_buffers 0 19] {, }][expr {[llength $clock_net_buffers] > 20 ? ", ..." : ""}]"
}
if {[llength $unclassed]} {
  note "unclassed buffers $level: [llength $unclassed], [join [lrange $unclassed 0 19] {, }][expr {[llength $unclassed] > 20 ? ", ..." : ""}]"
} else {
  note "unclassed buffers $level: 0"
}
if {[llength $hold_cells] == 0} {
  abort "no hold cell in $::env(MEASURE_DB)"
}

# TIMING
need_file $::env(MEASURE_SPEF)
foreach lib $::env(LIB_FILES) {
  need_file $lib
  read_liberty $lib
}
if {$level eq "zinnia_fcle"} {
  foreach lib [list $::env(SRAM_LIB) $::env(PORT_LIB)] {
    need_file $lib
    read_liberty $lib
  }
}
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CLOCK ROOTS
# A register's root is the first driver up its clock net that is neither a
# buffer, an inverter nor a clock gate: a bypass mux, the line clock mux or a
# clock port.
set root_of {}
proc clock_root {pin_name} {
  if {[dict exists $::root_of $pin_name]} {
    return [dict get $::root_of $pin_name]
  }
  set iterm [db_iterm $pin_name]
  set root "-"
  for {set step 0} {$iterm ne "NULL" && $step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        set root [[lindex $bterms 0] getName]
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
      set root [$inst getName]/[[$driver getMTerm] getName]
      break
    }
    set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  }
  dict set ::root_of $pin_name $root
  return $root
}

# A clock's arrival at a pin, early for a launch and late for a capture.
set arrival_of {}
proc clock_arrival {pin_name clock which} {
  set key $pin_name/$clock/$which
  if {[dict exists $::arrival_of $key]} {
    return [dict get $::arrival_of $key]
  }
  set value "-"
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin_name]}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r\s+(\S+):(\S+)} $line -> name early late] && $name eq $clock} {
      set value [expr {$which eq "early" ? $early : $late}]
      break
    }
  }
  dict set ::arrival_of $key $value
  return $value
}

# The clock pin of a register or SRAM that launches a path.
proc launch_clock_pin {inst_name clock} {
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

# KIND OF A PATH END
# port, sram, port_macro or register, with the pin's name for a cell.
proc end_kind {name} {
  if {[string first / $name] < 0 && [$::block findBTerm $name] ne "NULL"} {
    return [list port $name]
  }
  set iterm [db_iterm $name]
  if {$iterm eq "NULL"} {
    return [list unknown $name]
  }
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeram* [$master getName]]} {
    return [list sram $pin]
  }
  if {[$master isBlock]} {
    return [list port_macro $pin]
  }
  return [list register $pin]
}

# TRACE
# The worst hold path through each hold cell's output, the number of
# endpoints behind it, and the delay of the hold cells on that path.
set hold_names [dict create]
foreach cell $hold_cells {
  dict set hold_names [lindex $cell 0] 1
}
set records [open $records_file w]
puts $records [join {cell master kind mode corner start start_kind start_pin start_clock end end_kind end_pin end_clock\
  slack_ps hold_delay_ps hold_count launch_ps capture_ps launch_root capture_root endpoints} \t]
set traced 0
set untraced 0
foreach cell $hold_cells {
  lassign $cell name master kind
  set output [output_iterm [$block findInst $name]]
  set out_pin [get_pins $name/[[$output getMTerm] getName]]
  set ends [find_timing_paths -path_delay min -through $out_pin -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 1e6 -sort_by_slack]
  if {[llength $ends] == 0} {
    incr untraced
    puts $records [join [list $name $master $kind $mode $corner - none - - - none - - - - - - - - - 0] \t]
    continue
  }
  incr traced
  set worst [lindex $ends 0]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set start_clock "-"
  set end_clock "-"
  catch {set start_clock [get_name [get_property $worst startpoint_clock]]}
  catch {set end_clock [get_name [get_property $worst endpoint_clock]]}
  set slack [get_property $worst slack]

  # Hold cells on the path: each one's delay from input to output point.
  set hold_delay 0.0
  set hold_count 0
  set previous ""
  foreach point [get_property $worst points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set cut [string last / $pin_name]
    set inst_name [expr {$cut > 0 ? [string range $pin_name 0 [expr {$cut - 1}]] : ""}]
    if {$previous ne "" && [lindex $previous 0] eq $inst_name && [dict exists $hold_names $inst_name]} {
      set hold_delay [expr {$hold_delay + $arrival - [lindex $previous 1]}]
      incr hold_count
    }
    set previous [list $inst_name $arrival]
  }

  # Launch: the register's clock pin, or the data arrival at a port or a
  # hardened port's output. Capture: the endpoint's clock pin, or at an output
# the required time, which is the reference pin's arrival and the uncertainty.
  lassign [end_kind $start] start_kind start_pin
  set launch "-"
  set launch_root "-"
  if {$start_kind in {register sram}} {
    set inst_name [string range $start 0 [expr {[string last / $start] - 1}]]
    set clock_pin [launch_clock_pin $inst_name $start_clock]
    if {$clock_pin ne ""} {
      set launch [clock_arrival $clock_pin $start_clock early]
      set launch_root [clock_root $clock_pin]
    }
  } else {
    set launch [get_property [lindex [get_property $worst points] 0] arrival]
  }
  lassign [end_kind $end] end_kind end_pin
  set capture "-"
  set capture_root "-"
  set capture_pin ""
  catch {set capture_pin [get_property $worst endpoint_clock_pin]}
  if {$end_kind eq "port"} {
    set capture [format %.3f [get_property $worst required]]
  } elseif {$capture_pin ne ""} {
    set capture_name [get_full_name $capture_pin]
    set capture [clock_arrival $capture_name $end_clock late]
    if {$end_kind in {register sram}} {
      set capture_root [clock_root $capture_name]
    }
  }
  puts $records [join [list $name $master $kind $mode $corner $start $start_kind $start_pin $start_clock $end $end_kind \
    $end_pin $end_clock [format %.2f $slack] [format %.2f $hold_delay] $hold_count $launch $capture $launch_root \
    $capture_root [llength $ends]] \t]
}
close $records

# VERDICT
# A hold cell that no constrained path passes in this scene is counted, and
# judged across the scenes by the summary.
note [format "traced %s %s %s: %d hold cells, %d on a hold path, %d on none" $level $mode $corner \
  [llength $hold_cells] $traced $untraced]
if {$traced == 0} {
  item FAIL trace/$level/$tag "no hold cell lies on a constrained hold path, so the constraints did not apply"
} else {
  item PASS trace/$level/$tag "$traced of [llength $hold_cells] hold cells on a constrained hold path, records in [file tail $records_file]"
}

finish
