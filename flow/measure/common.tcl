set level $::env(MEASURE_LEVEL)
set flat [expr {$level eq "zinnia_fcle" && ![info exists ::env(PORT_LIB)]}]
set part_file $::env(MEASURE_PART)
file mkdir [file dirname $part_file]
set part [open $part_file w]

# REPORT LINES
# Every item gives one PASS or FAIL line. The collector rejects a part that
# does not end on its END line, so a crash never reads as a pass.
proc item {status name text} {
  puts $::part "$status $name: $text"
  flush $::part
  puts "$status $name: $text"
}

proc note {text} {
  puts $::part "INFO $text"
  flush $::part
}

proc finish {} {
  puts $::part "END [file rootname [file tail $::part_file]]"
  close $::part
  exit 0
}

proc abort {text} {
  item FAIL session $text
  close $::part
  exit 1
}

# LIMITS
proc read_limits {path} {
  if {[catch {open $path} file]} {
    abort "no limits file $path"
  }
  set limits {}
  while {[gets $file line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      abort "unreadable line in $path: $line"
    }
    dict set limits {*}$line
  }
  close $file
  return $limits
}
set limits [read_limits $::env(MEASURE_LIMITS)]

proc limit {key} {
  if {![dict exists $::limits $key]} {
    abort "the limits file has no $key"
  }
  dict get $::limits $key
}

proc need_file {path} {
  if {![file readable $path]} {
    abort "missing input $path"
  }
}

# DESIGN
# read_spef -path needs the hierarchy kept at the link.
proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(SRAM_LIB)] {
    need_file $lib
    read_liberty $lib
  }
  if {$::level eq "zinnia_fcle" && !$::flat} {
    need_file $::env(PORT_LEF)
    need_file $::env(PORT_LIB)
    read_lef $::env(PORT_LEF)
    read_liberty $::env(PORT_LIB)
  }
}

proc read_netlists {} {
  foreach netlist $::env(MEASURE_NETLISTS) {
    need_file $netlist
    read_verilog $netlist
  }
  link_design -hier $::level
}

proc read_parasitics {} {
  need_file $::env(MEASURE_SPEF)
  read_spef $::env(MEASURE_SPEF)
  if {$::flat} {
    need_file $::env(MEASURE_PORT_SPEF)
    foreach instance $::env(MEASURE_PORT_INSTANCES) {
      read_spef -path $instance $::env(MEASURE_PORT_SPEF)
    }
  }
}

# CLOCK NETWORK
proc is_tree_cell {master} {
  regexp {^(BUF|INV|HB|CKINV)} $master
}

proc net_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [[[$other getInst] getMaster] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return ""
}

proc db_iterm {pin_name} {
  set cut [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  $inst findITerm [string range $pin_name [expr {$cut + 1}] end]
}

proc domain_of {name} {
  if {$::flat && [regexp {^(u_port\d+)/} $name -> instance]} {
    return $instance
  }
  return $::level
}

# CONSTRAINTS AS READ
set clock_slew_limits {}
set derate_calls {}
proc record_constraint {command operation} {
  set words [lrange $command 1 end]
  switch [lindex $command 0] {
    set_max_transition {
      if {"-clock_path" in $words} {
        lappend ::clock_slew_limits $words
      }
    }
    set_timing_derate {
      lappend ::derate_calls $words
    }
  }
}
trace add execution set_max_transition enter record_constraint
trace add execution set_timing_derate enter record_constraint
