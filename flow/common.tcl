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

# MODES AND CORNERS
# Every mode at the slow and the fast corner, one scene each, so that setup
# and hold are repaired in all of them at once. Macros with a single view
# serve both corners.
proc read_kit_corners {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc mode_names {} {
  lmap sdc $::env(MODE_SDCS) {
    regsub {^.*_([a-z0-9]+)\.sdc$} $sdc {\1}
  }
}

proc read_mode_constraints {} {
  foreach sdc $::env(MODE_SDCS) mode [mode_names] {
    read_sdc -mode $mode $sdc
  }
}

proc define_mode_scenes {} {
  set slow [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
  set fast [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)]
  foreach mode [mode_names] {
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  source $::env(SET_RC_TCL)
  flow_hook read_constraints
}

proc load_stage_corners {name} {
  read_kit_corners
  read_db $::results/$name.odb
  read_mode_constraints
  define_mode_scenes
}

# Worst setup and hold slack of every scene, one line each.
proc report_scenes {title} {
  foreach mode [mode_names] {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $title $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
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

# Hold repair may use the kit's delay cells, which every other step leaves
# out, since one of them replaces several buffers on a long hold path.
# The port buffers keep their size there: a port buffer made a delay cell
# adds less delay than an inserted delay cell, and counts as a hold cell all
# the same, so delay goes onto the net behind the buffer instead.
proc port_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)\d+$} [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc keep_port_buffers {script} {
  set kept [port_buffers]
  if {[llength $kept] > 0} {
    set_dont_touch [get_cells $kept]
  }
  uplevel 1 $script
  if {[llength $kept] > 0} {
    unset_dont_touch [get_cells $kept]
  }
}

proc repair_hold {} {
  unset_dont_use $::env(HOLD_CELLS)
  keep_port_buffers {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
  set_dont_use $::env(HOLD_CELLS)
}

# A clock input that meets logic, such as a test bypass, gets a buffer of its
# own at the pin, since buffer_ports leaves clock nets alone.
proc buffer_clock_port {port cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set master [[ord::get_db] findMaster $cell]

  # A port buffer from placement takes the place of the new one, since
  # two buffers in a row only delay the clock.
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] ne $cell && [string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $master
      return
    }
  }
  set inst [odb::dbInst_create $block $master ${port}_input]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set buffered [odb::dbNet_create $block ${port}_buffered]
  $buffered setSigType CLOCK
  [$inst findITerm Y] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
}

# The same in front of the buffer that drives an output port.
proc delay_port {port cell} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    flow_fail "output $port is not driven by a port buffer"
  }
  return [delay_pin [$driver getName]/A $cell]
}

# A delay cell in front of an instance pin, kept as placed. It serves a
# hold check that the level cannot see, such as one inside a hardened
# block's view.
proc delay_pin {pin cell} {
  set block [ord::get_db_block]
  lassign [split $pin /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set net [$iterm getNet]
  set master [[ord::get_db] findMaster $cell]
  set name [string map {/ _} $pin]_hold
  set inst [odb::dbInst_create $block $master $name]
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set delayed [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  return $name
}
