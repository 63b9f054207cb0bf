source [file join [file dirname [info script]] common.tcl]

# Hold slack in shift at one corner on each port's crossings between its
# core_clk registers and the registers behind its lclk bypass, both ways. The
# view is the top flat with its ports, or the port alone.
set corner $::env(MEASURE_CORNER)
set view [expr {$flat ? "flat" : $level}]

read_kit
read_netlists
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_parasitics
set_propagated_clock [all_clocks]

# Registers on the clock tree that a pin drives, through buffers and inverters.
proc tree_registers {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set inst [$sink getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found [string map {\\ ""} [$inst getName]]
      } elseif {[is_tree_cell [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The cells on the port's own core_clk net stand for its pin.
proc core_registers {prefix} {
  set net [get_nets -quiet ${prefix}core_clk]
  if {$net eq ""} {
    abort "no net ${prefix}core_clk"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set found {}
  foreach load $loads {
    set name [get_full_name $load]
    if {$prefix ne "" && ![string match $prefix* $name]} continue
    set iterm [db_iterm $name]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend found [string map {\\ ""} [$inst getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[tree_registers $output]
      }
    }
  }
  return $found
}

# Names hold brackets, so cells are matched by name rather than by pattern.
proc register_cells {names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set found {}
  foreach cell $::all_register_cells {
    if {[dict exists $wanted [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != [dict size $wanted]} {
    abort "[dict size $wanted] registers traced, [llength $found] known to the timer"
  }
  return $found
}

proc data_pins {cells} {
  set found {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc worst_hold {from to} {
  set ends [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    abort "no constrained hold path between the two sides"
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end endpoint]]
}

set all_register_cells [all_registers -cells]
set prefixes [expr {$flat ? [lmap instance $::env(MEASURE_PORT_INSTANCES) {string cat $instance /}] : [list ""]}]
foreach prefix $prefixes {
  set name [expr {$prefix eq "" ? $level : [string trimright $prefix /]}]
  set core [core_registers $prefix]
  set line [tree_registers [db_iterm ${prefix}u_clocking.u_lclk_bypass.u_mux/Y]]
  if {[llength $core] == 0 || [llength $line] == 0} {
    abort "$name: no registers found on one side ([llength $core] core_clk, [llength $line] lclk)"
  }
  set core [register_cells $core]
  set line [register_cells $line]
  lassign [worst_hold $core [data_pins $line]] to_line to_line_end
  lassign [worst_hold $line [data_pins $core]] to_core to_core_end
  note [format "shift crossings %s %s %s: %d core_clk and %d lclk registers, worst ends %s and %s" \
    $view $name $corner [llength $core] [llength $line] $to_line_end $to_core_end]
  set figure [format "hold core to lclk %.1f ps, lclk to core %.1f ps" $to_line $to_core]
  if {min($to_line, $to_core) < [limit hold_slack_min_ps]} {
    item FAIL crossings/$view/$name/$corner "$figure, below [format %.1f [limit hold_slack_min_ps]] ps"
  } else {
    item PASS crossings/$view/$name/$corner "$figure, limit [format %.1f [limit hold_slack_min_ps]] ps"
  }
}
finish
