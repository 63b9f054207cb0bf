set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# A stage script of the router's own, where tools/ supplies one.
proc flow_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  flow_hook read_constraints
}

proc load_stage {name} {
  read_kit
  read_db $::results/$name.odb
  read_constraints
}

# The router's database for the next stage, and a DEF for the open tools.
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# A clock root is a port or an output pin. The net that it drives is its
# domain before any clock buffer exists.
proc root_net {root} {
  set block [ord::get_db_block]
  if {[string first / $root] < 0} {
    set net [[$block findBTerm $root] getNet]
  } else {
    set net [[$block findITerm $root] getNet]
  }
  if {$net eq "NULL"} {
    flow_fail "clock root $root drives no net"
  }
  return $net
}


# Macros are the SRAMs and the hardened ports; everything else is a cell.
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}
