# Procedures that the level scripts of the functional ECO share: the cone
# patch from eco/cones.py put into the routed database, the dead gates
# swept, and the new cells placed around locked start cells.

# SPARE CELLS
# Spares have open outputs and tied inputs. The patch never reads or drives
# one, and the sweep never takes one for a dead gate.
proc is_spare {inst} {
  return [string match $::env(ECO_SPARE_CELLS) [$inst getName]]
}

# Each spare with the net on each of its pins, to compare before and after.
proc spare_connections {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
    dict set result [$inst getName] $pins
  }
  return $result
}

proc check_spares {before} {
  set after [spare_connections]
  set changed 0
  dict for {name pins} $before {
    if {![dict exists $after $name]} {
      puts "eco: spare cell $name was removed"
      incr changed
    } elseif {[dict get $after $name] ne $pins} {
      puts "eco: spare cell $name was rewired: $pins became [dict get $after $name]"
      incr changed
    }
  }
  if {$changed > 0} {
    flow_fail "eco: $changed of [dict size $before] spare cells changed"
  }
  puts "eco: spare cells [dict size $before], none removed or rewired"
}

# PATCH
# The patch names each new cell, the net on each of its pins, and each
# register input that the new cone drives. A net at the cone's edge is an
# input port or the output of a register or macro of the start database.
proc eco_edge_net {kind words} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set bterm [$block findBTerm [lindex $words 0]]
    if {$bterm eq "NULL"} {
      flow_fail "eco: no port [lindex $words 0]"
    }
    return [$bterm getNet]
  }
  lassign $words inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    flow_fail "eco: no instance $inst_name in the start database"
  }
  if {[is_spare $inst]} {
    flow_fail "eco: the patch reads spare cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name $::env(ECO_PREFIX)_[string map {/ _ . _ [ _ ] _ $ _} $inst_name]_$pin_name
    if {[$block findNet $name] ne "NULL"} {
      flow_fail "eco: net $name is in the start database already; give the ECO another prefix"
    }
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc eco_net {words touched_name} {
  upvar 1 $touched_name touched
  set block [ord::get_db_block]
  set kind [lindex $words 0]
  if {$kind eq "new"} {
    set name [lindex $words 1]
    if {[info exists ::eco_new_nets($name)]} {
      return $::eco_new_nets($name)
    }
    if {[$block findNet $name] ne "NULL"} {
      flow_fail "eco: net $name is in the start database already; give the ECO another prefix"
    }
    set ::eco_new_nets($name) [odb::dbNet_create $block $name]
    return $::eco_new_nets($name)
  }
  set net [eco_edge_net $kind [lrange $words 1 end]]
  dict set touched [$net getName] 1
  return $net
}

# Returns the new cells, a dictionary of the start nets whose pins changed,
# the nets that the rewired register inputs left, and the new cells' pins on
# start nets.
proc apply_cone_patch {file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set new_cells {}
  set touched [dict create]
  set old_nets {}
  set edge_pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set words [split $line " "]
    switch [lindex $words 0] {
      cell {
        lassign $words - name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          flow_fail "eco: no master $master_name"
        }
        if {[$block findInst $name] ne "NULL"} {
          flow_fail "eco: instance $name is in the start database already; give the ECO another prefix"
        }
        odb::dbInst_create $block $master $name
        lappend new_cells $name
      }
      pin {
        set inst [$block findInst [lindex $words 1]]
        set net [eco_net [lrange $words 3 end] touched]
        set iterm [$inst findITerm [lindex $words 2]]
        $iterm connect $net
        if {[lindex $words 3] ne "new"} {
          lappend edge_pins $iterm
        }
      }
      endpoint {
        set inst [$block findInst [lindex $words 1]]
        if {$inst eq "NULL"} {
          flow_fail "eco: no register [lindex $words 1] in the start database"
        }
        if {[is_spare $inst]} {
          flow_fail "eco: the patch drives spare cell [lindex $words 1]"
        }
        set iterm [$inst findITerm [lindex $words 2]]
        set old [$iterm getNet]
        set net [eco_net [lrange $words 3 end] touched]
        $iterm disconnect
        $iterm connect $net
        if {$old ne "NULL"} {
          lappend old_nets $old
        }
      }
      default {
        flow_fail "eco: unread patch line: $line"
      }
    }
  }
  close $stream
  return [list $new_cells $touched $old_nets $edge_pins]
}

# DEAD GATES
# A gate whose outputs drive nothing is removed, and so on back through its
# inputs. Registers, macros, spares and cells under dont_touch stay.
proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc sweep_dead_gates {nets touched_name} {
  upvar 1 $touched_name touched
  set removed {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[net_has_loads $net]} {
      dict set touched [$net getName] 1
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    dict unset touched [$net getName]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch] || [is_spare $driver]} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [net_has_loads [$iterm getNet]]} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
        lappend inputs $input_net
      }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input_net $inputs {
      if {[lsearch -exact $nets $input_net] < 0} {
        lappend nets $input_net
      }
    }
  }
  return $removed
}

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, the start
# cells' pins first and the new cells' after a few rounds. The start cells
# are locked while the placer makes room, so that only new cells move.
proc seed_new_cells {cells} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [expr {([$core xMin] + [$core xMax]) / 2}]
  set y0 [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach name $cells {
    dict set place $name [list $x0 $y0 0]
  }
  for {set round 0} {$round < 6} {incr round} {
    foreach name $cells {
      set inst [$block findInst $name]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set other_name [$other_inst getName]
          if {[dict exists $place $other_name]} {
            lassign [dict get $place $other_name] x y known
            if {!$known} {
              continue
            }
          } else {
            lassign [$other_inst getLocation] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          set sum_x [expr {$sum_x + [$box xMin]}]
          set sum_y [expr {$sum_y + [$box yMin]}]
          incr count
        }
      }
      if {$count > 0} {
        dict set place $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] 1]
      }
    }
  }
  foreach name $cells {
    lassign [dict get $place $name] x y
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

proc place_new_cells {cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# EDGE LOADS
# New cells that read a start signal take it from the nearest copy of that
# signal in the start buffer tree (behind start buffers and inverter pairs), through
# a new buffer, so that a far driver, such as a port's output, gets no long
# new branch and a critical net no new loads. Returns the new buffers.
proc signal_copies {net} {
  set copies [list $net]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # The new cone's own inverters would offer copies that it drives
      # itself, and a buffer hung there closes a loop.
      if {![regexp {^(BUF|HB|INV)} $master] || [is_spare $inst]
          || [string match $::env(ECO_PREFIX)_* [$inst getName]]} {
        continue
      }
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          if {!$flip} {
            lappend copies $next
          }
          if {[llength $queue] < 200} {
            lappend queue [list $next $flip]
          }
        }
      }
    }
  }
  return $copies
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list 1 [$box xMin] [$box yMin]]
  }
  return {0 0 0}
}

proc rehang_edge_pins {edge_pins touched_name} {
  upvar 1 $touched_name touched
  set by_net [dict create]
  foreach iterm $edge_pins {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set block [ord::get_db_block]
  set buffers {}
  dict for {name iterms} $by_net {
    set net [$block findNet $name]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x0 [expr {$sum_x / [llength $iterms]}]
    set y0 [expr {$sum_y / [llength $iterms]}]
    set best $net
    set best_distance inf
    foreach copy [signal_copies $net] {
      lassign [net_driver_location $copy] found x y
      if {!$found} {
        continue
      }
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    # One buffer beside the copy's driver carries the signal to the new
    # loads, so that the start net gains one small pin and no long branch.
    set buffer_name $::env(ECO_PREFIX)_edge_buffer_[llength $buffers]
    set buffered_name $::env(ECO_PREFIX)_edge_net_[llength $buffers]
    if {[$block findInst $buffer_name] ne "NULL" || [$block findNet $buffered_name] ne "NULL"} {
      flow_fail "eco: $buffer_name or $buffered_name is in the start database already; give the ECO another prefix"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_EDGE_BUFFER)] $buffer_name]
    lassign [net_driver_location $best] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block $buffered_name]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffered
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffered
    }
    lappend buffers $buffer_name
    dict set touched [$best getName] 1
    if {![net_has_new_loads $net $iterms]} {
      dict unset touched $name
    }
  }
  return $buffers
}

# A start net keeps its wire when none of its new loads stayed on it and it
# lost none.
proc net_has_new_loads {net iterms} {
  foreach iterm [$net getITerms] {
    if {[string match $::env(ECO_PREFIX)_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# The wires of each net whose pins changed are taken out, so that the
# router draws them again from the new guides.
proc destroy_wires {net_names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Worst setup and hold slack of the paths into the given pins, per scene.
proc endpoint_slacks {pins} {
  set result {}
  foreach mode [mode_names] {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set setup [find_timing_paths -to $pins -path_delay max -scenes $scene -sort_by_slack -group_path_count 1]
      set hold [find_timing_paths -to $pins -path_delay min -scenes $scene -sort_by_slack -group_path_count 1]
      set setup_slack [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : "none"}]
      set hold_slack [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : "none"}]
      lappend result $scene $setup_slack $hold_slack
    }
  }
  return $result
}

# The register inputs that the patch drives, as timer pin names.
proc patch_endpoints {file} {
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set words [split $line " "]
    if {[lindex $words 0] eq "endpoint"} {
      set inst [[ord::get_db_block] findInst [lindex $words 1]]
      lappend pins [$inst getName]/[lindex $words 2]
    }
  }
  close $stream
  return $pins
}

# REPAIR ROUND
# A hold miss on a new path gets a delay cell in front of the register
# input, placed and routed as the cones were. A setup miss stops the stage:
# the new cones are shallow, and a miss would need a look at the path.
proc repair_new_paths {endpoints new_cells_name slacks touched_name} {
  upvar 1 $new_cells_name new_cells
  upvar 1 $touched_name touched
  foreach {scene setup hold} $slacks {
    if {$setup ne "none" && $setup < $::env(ECO_SETUP_MARGIN)} {
      flow_fail "eco: a new path misses setup by [expr {$::env(ECO_SETUP_MARGIN) - $setup}] ps in $scene on global routes"
    }
  }
  set hold_missed {}
  foreach pin $endpoints {
    foreach {scene setup hold} [endpoint_slacks [get_pins $pin]] {
      if {$hold ne "none" && $hold < $::env(ECO_HOLD_MARGIN) && [lsearch -exact $hold_missed $pin] < 0} {
        lappend hold_missed $pin
      }
    }
  }
  puts "eco: repair round: hold missed at [llength $hold_missed] register inputs"
  if {[llength $hold_missed] == 0} {
    return
  }
  global_route -start_incremental
  set delay_cells {}
  foreach pin $hold_missed {
    set iterm [[ord::get_db_block] findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    lappend delay_cells [delay_pin $pin $::env(ECO_HOLD_CELL)]
  }
  set new_cells [concat $new_cells $delay_cells]
  place_new_cells $new_cells
  destroy_wires [dict keys $touched]
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "eco: endpoint slacks after the repair round: [endpoint_slacks [get_pins $endpoints]]"
}

# A record of what the ECO changed, for the run record and the frozen
# check's exceptions.
proc write_eco_record {file new_cells removed touched destroyed endpoints} {
  set block [ord::get_db_block]
  set stream [open $file w]
  puts $stream "cells added [llength $new_cells]"
  foreach name $new_cells {
    set inst [$block findInst $name]
    puts $stream "  added $name [[$inst getMaster] getName] [$inst getLocation]"
  }
  puts $stream "cells removed [llength $removed]"
  foreach pair $removed {
    puts $stream "  removed [join $pair { }]"
  }
  puts $stream "register inputs rewired [llength $endpoints]"
  foreach pin $endpoints {
    puts $stream "  endpoint $pin"
  }
  puts $stream "start nets with changed pins [llength $touched], wires destroyed $destroyed"
  foreach name [lsort $touched] {
    puts $stream "  net $name"
  }
  close $stream
}
