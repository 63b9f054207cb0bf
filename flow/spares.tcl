set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set keepout [dict create {*}$::env(SPARE_KEEPOUT)]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    flow_fail "no spare master $name"
  }
  return $master
}

# Distance from a point to a box, in database units.
proc box_distance {x y box} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  expr {hypot($dx, $dy)}
}

# GRID
# Grid lines at about the pitch over the core's height, half a pitch in
# from its edges, each on the row that it falls in. Every row segment there
# gets groups spaced evenly at about the pitch, at least one. Rows stop at the
# macros' halos, so the strip west of the SRAMs, each register channel and
# the band above the macros get groups of their own. Groups within the
# keep-out of a listed macro are dropped, to keep the port channel clear.
set core [$block getCoreArea]
set lines [expr {max(1, round(double([$core dy]) / $pitch_y))}]
set groups {}
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
    }
  }
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment start end row_y orient
    set count [expr {max(1, round(double($end - $start) / $pitch_x))}]
    for {set slot 0} {$slot < $count} {incr slot} {
      set x [expr {$start + round(($slot + 0.5) * ($end - $start) / $count)}]
      set kept 1
      foreach inst [block_instances] {
        set master [[$inst getMaster] getName]
        if {[dict exists $keepout $master] &&
            [box_distance $x $row_y [$inst getBBox]] < [dict get $keepout $master] * $dbu} {
          set kept 0
        }
      }
      if {$kept} {
        lappend groups [list $x $row_y $orient]
      }
    }
  }
}
if {[llength $groups] == 0} {
  flow_fail "no spare group fits on the rows"
}

# CLOCK DOMAINS
# Each register counts for the group nearest to it. A group's flops take
# the clock net of most registers in its region. A group whose region holds
# no register, as in the band above the macros, gets no flop, since no
# domain owns a register there and a flop would only draw the tree into
# empty rows.
proc nearest_group {x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach group $::groups {
    set distance [expr {hypot([lindex $group 0] - $x, [lindex $group 1] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set clock_count {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm D] eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict incr clock_count "[nearest_group $x $y] [[$clock getNet] getName]"
}

# CELLS
# Gate inputs and flop D pins go to the group's tie-low net, and the
# tie-high net stays with its cell for a change that needs a 1. Outputs stay
# open. Gates, ties and their nets are dont_touch, so that no repair sizes,
# buffers or removes them. Flops stay free, because the tree builder stops
# on a dont_touch sink.
set tie_low [master_of $::env(SPARE_TIE_LOW)]
set tie_high [master_of $::env(SPARE_TIE_HIGH)]
set flop [master_of $::env(SPARE_FLOP)]
set gates {}
foreach {name count} $::env(SPARE_GATES) {
  lappend gates [master_of $name] $count
}

proc kind_name {master} {
  regexp {^([A-Z]+[0-9]*?)x} [$master getName] -> kind
  string tolower $kind
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  flow_fail "[$master getName] has no output"
}

set spare_gates {}
set spare_nets {}
set flop_domains {}
set index 0
foreach group $groups {
  lassign $group x y orient

  set domain ""
  set most 0
  dict for {key count} $clock_count {
    lassign $key owner net
    if {$owner == $index && $count > $most} {
      set domain $net
      set most $count
    }
  }

  set cells {}
  set low [odb::dbInst_create $block $tie_low spare_${index}_tie_low]
  set low_net [odb::dbNet_create $block spare_${index}_low]
  [$low findITerm [output_pin $tie_low]] connect $low_net
  set high [odb::dbInst_create $block $tie_high spare_${index}_tie_high]
  set high_net [odb::dbNet_create $block spare_${index}_high]
  [$high findITerm [output_pin $tie_high]] connect $high_net
  lappend cells $low $high
  lappend spare_gates [$low getName] [$high getName]
  lappend spare_nets [$low_net getName] [$high_net getName]

  foreach {master count} $gates {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${index}_[kind_name $master]_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      lappend cells $inst
      lappend spare_gates [$inst getName]
    }
  }

  set flops [expr {$domain eq "" ? 0 : $::env(SPARE_FLOPS)}]
  for {set copy 0} {$copy < $flops} {incr copy} {
    set inst [odb::dbInst_create $block $flop spare_${index}_flop_$copy]
    [$inst findITerm CLK] connect [$block findNet $domain]
    [$inst findITerm D] connect $low_net
    lappend cells $inst
    dict lappend flop_domains $domain [$inst getName]
  }

  # The group starts as one run of cells centred on its grid point, and
  # legalization settles it among the placed cells.
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 2}]
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
  incr index
}

set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]
puts "spares: [llength $groups] groups, [llength $spare_gates] gates and ties"
dict for {net names} $flop_domains {
  puts "spares: [llength $names] flops on $net"
}
