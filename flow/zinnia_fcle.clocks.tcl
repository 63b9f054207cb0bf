# TOP CLOCK PLAN
# The clocks enter at the southwest corner. A designed trunk of repeaters
# carries core_clk, lclk64, lclk32 and scan_clk east along the south edge
# to the foot of the channel beside the port column, where a riser fans out
# to a tap at each port's clock pins. The top's own
# registers get a tree from the core and ring bypasses, and the SRAM clock
# pins a small tree of their own that the balancing step sets ahead of the
# registers' tree.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc micron {value} {
  expr {round($value * $::dbu)}
}

proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets never share a name with a cell, since a SPEF name map that holds both
# loses the net's parasitics at some corners.
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# The pins of a net that belong to instances whose names match a pattern.
proc pins_of {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[string match $pattern $name] && $name ni $::trunk_cells} {
      lappend found $iterm
    }
  }
  return $found
}

# PORT CLOCK PINS
# Each port's clock pins sit on its west edge; the tap buffer stands in the
# channel beside them.
set ports [lsort -dictionary [lmap inst [block_instances] {
  if {[[$inst getMaster] getName] ne "fcle_port"} continue
  $inst getName
}]]
set port_channel_x [expr {[lindex [[$block findInst [lindex $ports 0]] getLocation] 0] / double($dbu) - 6.0}]
set tap_y {}
foreach port $ports {
  set inst [$block findInst $port]
  set box [[$inst findITerm core_clk] getBBox]
  dict set tap_y $port [expr {[$box yMin] / double($dbu)}]
}

# TRUNK PATH
# Two repeaters along the south edge stand in the channels west of the SRAM
# columns, and their wires run on M6 and M7 over the SRAMs. A riser at the
# foot of the port channel then drives one tap buffer beside each port's
# clock pins, so that no port is more than four stages from the corner.
set south_y 18.0
set channel_xs {}
foreach inst [block_instances] {
  if {[string match fakeram* [[$inst getMaster] getName]] && [lindex [$inst getLocation] 1] < [micron 10.0]} {
    lappend channel_xs [expr {[lindex [$inst getLocation] 0] / double($dbu) - 6.0}]
  }
}
set channel_xs [lsort -real $channel_xs]
set south_points [list [list 12.0 $south_y] [list [lindex $channel_xs 2] $south_y] [list $port_channel_x $south_y]]

set ::trunk_nets {}
set ::trunk_cells {}

# build_trunk NAME NET PIN: moves PIN of every port from NET to a trunk of
# repeaters that NET drives.
proc build_trunk {name net pin} {
  set cell $::env(TRUNK_BUFFER)
  set feed $net
  set index 0
  foreach point $::south_points {
    lassign $point x y
    set inst [new_cell $cell ${name}_trunk_$index $x $y]
    [$inst findITerm A] connect $feed
    set feed [new_net ${name}_trunk_net_$index]
    [$inst findITerm Y] connect $feed
    lappend ::trunk_nets [$feed getName]
    lappend ::trunk_cells [$inst getName]
    incr index
  }
  foreach port $::ports {
    set inst [new_cell $cell ${name}_tap_$port $::port_channel_x [dict get $::tap_y $port]]
    [$inst findITerm A] connect $feed
    set tap [new_net ${name}_tap_net_$port]
    [$inst findITerm Y] connect $tap
    set iterm [[$::block findInst $port] findITerm $pin]
    $iterm disconnect
    $iterm connect $tap
    lappend ::trunk_nets [$tap getName]
    lappend ::trunk_cells [$inst getName]
  }
}

# BYPASSES
# The test bypasses of core_clk and ring_clk stand at the clock pins, so the
# trunk and the trees start at the corner rather than where the placer put
# the muxes among their loads.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_y [expr {[[$clock_pin getBBox] yMin] / double($dbu)}]
foreach name {u_core_bypass.u_mux u_core_bypass.u_inv u_ring_bypass.u_mux u_ring_bypass.u_inv} {
  set inst [$block findInst $name]
  $inst setLocation [micron 4.0] [micron $pin_y]
  $inst setPlacementStatus PLACED
}

# SRAM AND LATE ROOTS
# The SRAM clock pins leave the bypass output for a net of their own behind
# one buffer, so that the tree builder gives them a tree and the balancing
# step can set their delay apart.
proc split_root {name net pattern x y} {
  set inst [new_cell $::env(TRUNK_BUFFER) ${name}_root $x $y]
  set moved [pins_of $net $pattern]
  [$inst findITerm A] connect $net
  set root [new_net $name]
  [$inst findITerm Y] connect $root
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $root
  }
  lappend ::trunk_cells [$inst getName]
  return [$root getName]
}

set core_net [root_net u_core_bypass.u_mux/Y]
set bypass_location [[$block findInst u_core_bypass.u_mux] getLocation]
set root_x [expr {[lindex $bypass_location 0] / double($dbu)}]
set root_y [expr {[lindex $bypass_location 1] / double($dbu)}]
set sram_net [split_root sram_clk $core_net *u_ram $root_x $root_y]

# Everything else on the bypass output, the ports' trunk and the top's
# registers, hangs behind one more buffer, in front of which the balancing
# step can put delay when the SRAM tree alone cannot lead the registers that
# drive the SRAMs by SRAM_CLOCK_LEAD.
set late_net [$block findNet [split_root core_late $core_net * $root_x $root_y]]

# TRUNKS
build_trunk core $late_net core_clk
build_trunk lclk64 [root_net lclk64] lclk64
build_trunk lclk32 [root_net lclk32] lclk32
# The scan trunk starts behind the scan_clk buffer, where the core bypass
# takes scan_clk too, so that in shift both reach the ports alike.
build_trunk scan [[[$block findInst u_core_bypass.u_mux] findITerm B1] getNet] scan_clk

# REGISTER ROOT
# The top's registers leave the late net behind a buffer of their own, so
# that the balancing step can set them against the ports' registers.
set register_net [split_root core_registers $late_net * $root_x $root_y]

# Repeaters stay as placed here, apart from legalization, and keep their size.
detailed_placement
set_dont_touch [get_cells $::trunk_cells]
set_dont_touch [get_nets $::trunk_nets]
set ::level_tree_nets [list $register_net $sram_net]
flow_hook trunk_routing

# BALANCING
# After the trees are built, the ports' core_clk registers (trunk arrival at
# the pin plus the port's own mean insertion), the top's registers and the
# SRAMs are aligned at the slow corner: ports and registers together, SRAMs
# the lead ahead of the registers that drive their pins. In shift the line
# and scan trunks are then set against the core trunk at FF. Delay cells go
# in front of the root that is early, one at a time, until it is within the
# tolerance.
# Late arrival of a clock's rising edge at a pin in one scene, by default
# core_clk in the first mode's slow scene. Pin properties give the worst
# over all scenes, so the timer's report of the one scene is read instead.
proc pin_arrival {pin {clock core_clk} {scene ""}} {
  if {$scene eq ""} {
    set scene [lindex [mode_names] 0]_slow
  }
  with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $report -> late]} {
    flow_fail "no $clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

proc mean_arrival {pins {clock core_clk} {scene ""}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $clock $scene]}]
  }
  expr {$total / [llength $pins]}
}

# In shift every clock pin of a port carries scan_clk, and the port was
# closed with all of them arriving together. Inside the port the lclk tree
# runs behind the test bypass and is longer than the core tree, so its
# crossings keep far more hold slack from lclk to core than from core to
# lclk, and the two trunks' derates take about the same from both. The line
# and scan trunks therefore lead the core trunk at the port pins by
# LINE_TRUNK_LEAD at FF, where hold binds, which centres both directions
# (budgets note, Scan clock lead).
proc shift_gap {pin} {
  set scene shift_fast
  set core [mean_arrival [lmap port $::ports {get_pins $port/core_clk}] scan_clk $scene]
  set other [mean_arrival [lmap port $::ports {get_pins $port/$pin}] scan_clk $scene]
  puts [format "balance: in shift at FF, port core_clk pins %.1f ps, %s pins %.1f ps" $core $pin $other]
  expr {$core - $other - $::env(LINE_TRUNK_LEAD)}
}

# Every 16th register stands for the tree, which the builder balances.
proc register_clock_pins {} {
  set found {}
  set index 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[incr index] % 16} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend found $pin
    }
  }
  return $found
}

# The registers whose outputs reach the SRAMs' data, address and control
# pins: the launch side of every hold check at an SRAM.
proc sram_driver_clock_pins {} {
  if {[info exists ::sram_drivers]} {
    return $::sram_drivers
  }
  set srams [get_cells -filter "ref_name == fakeram_256x128" *]
  set inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
  set found {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_clock]} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    flow_fail "no register drives the SRAMs"
  }
  set ::sram_drivers $found
  return $found
}

proc clock_groups {} {
  estimate_parasitics -placement
  set registers [mean_arrival [register_clock_pins]]
  set srams [mean_arrival [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]]
  set ports [expr {[mean_arrival [lmap port $::ports {get_pins $port/core_clk}]] + $::env(PORT_CORE_LATENCY)}]
  set drivers [mean_arrival [sram_driver_clock_pins]]
  list $registers $srams $ports $drivers
}

# A delay cell in front of a root buffer, and its removal.
proc delay_in_front {buffer_name cell} {
  set buffer [[ord::get_db_block] findInst $buffer_name]
  set input [$buffer findITerm A]
  set net [$input getNet]
  lassign [$buffer getLocation] x y
  set index [llength $::trunk_cells]
  set inst [new_cell $cell ${buffer_name}_delay_$index [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  [$inst findITerm A] connect $net
  set delayed [new_net ${buffer_name}_delay_net_$index]
  [$inst findITerm Y] connect $delayed
  $input disconnect
  $input connect $delayed
  return $inst
}

proc remove_delay {buffer_name inst} {
  set input [[[ord::get_db_block] findInst $buffer_name] findITerm A]
  set delayed [$input getNet]
  set net [[$inst findITerm A] getNet]
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $delayed
}

# Gap that a root's delay closes: ports against registers, the SRAMs against
# their lead ahead of the registers that drive them, or, where the SRAM tree
# is too slow for that lead, the ports and registers together against the
# SRAMs. Positive means the root is early.
proc clock_gap {root} {
  switch $root {
    scan_trunk_0 {
      return [shift_gap scan_clk]
    }
    lclk64_trunk_0 {
      return [shift_gap lclk64]
    }
    lclk32_trunk_0 {
      return [shift_gap lclk32]
    }
  }
  lassign [clock_groups] registers srams ports drivers
  puts [format "balance: registers %.1f ps, SRAMs %.1f ps, port registers %.1f ps, SRAM drivers %.1f ps" \
    $registers $srams $ports $drivers]
  switch $root {
    core_trunk_0 {
      return [expr {$registers - $ports}]
    }
    core_registers_root {
      return [expr {$ports - $registers}]
    }
    sram_clk_root {
      return [expr {$drivers - $::env(SRAM_CLOCK_LEAD) - $srams}]
    }
    core_late_root {
      return [expr {$srams + $::env(SRAM_CLOCK_LEAD) - $drivers}]
    }
  }
}

# Delay cells go in front of a root while one of them brings its gap closer
# to zero. Each candidate is tried and taken out again, and the one that
# leaves the smallest gap stays.
proc close_gap {root {tolerance ""}} {
  if {$tolerance eq ""} {
    set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  }
  set gap [clock_gap $root]
  while {$gap > $tolerance} {
    set best ""
    set best_gap $gap
    foreach cell $::env(CLOCK_DELAY_CELLS) {
      set inst [delay_in_front $root $cell]
      set trial [clock_gap $root]
      remove_delay $root $inst
      if {abs($trial) < abs($best_gap)} {
        set best $cell
        set best_gap $trial
      }
    }
    if {$best eq ""} {
      break
    }
    set inst [delay_in_front $root $best]
    lappend ::trunk_cells [$inst getName]
    lappend ::trunk_nets [[[$inst findITerm Y] getNet] getName]
    set gap $best_gap
  }
  puts [format "balance: %s left %.1f ps early" $root $gap]
}

proc balance_clocks {} {
  unset_dont_touch [get_cells $::trunk_cells]
  unset_dont_touch [get_nets $::trunk_nets]
  lassign [clock_groups] registers srams ports
  if {$ports < $registers} {
    close_gap core_trunk_0
  } else {
    close_gap core_registers_root
  }
  close_gap sram_clk_root
  close_gap core_late_root
  if {"shift" in [mode_names]} {
    foreach root {scan_trunk_0 lclk64_trunk_0 lclk32_trunk_0} {
      close_gap $root $::env(LINE_TRUNK_TOLERANCE)
    }
  }
  detailed_placement
  set_dont_touch [get_cells $::trunk_cells]
  set_dont_touch [get_nets $::trunk_nets]
}
