set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set keepout [dict create {*}$::env(SPARE_KEEPOUT)]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set target [expr {($::env(SPARE_REACH) - $::env(SPARE_MARGIN)) * $dbu}]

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

# GROUP CONTENTS
set tie_low [master_of $::env(SPARE_TIE_LOW)]
set tie_high [master_of $::env(SPARE_TIE_HIGH)]
set flop [master_of $::env(SPARE_FLOP)]
set gates {}
set group_cells 2
set group_width [expr {[$tie_low getWidth] + [$tie_high getWidth] + $::env(SPARE_FLOPS) * [$flop getWidth]}]
foreach {name count} $::env(SPARE_GATES) {
  set master [master_of $name]
  lappend gates $master $count
  incr group_cells $count
  incr group_width [expr {$count * [$master getWidth]}]
}
incr group_cells $::env(SPARE_FLOPS)

# REGISTERS AND INSTANCES
set registers {}
set instances 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    incr instances
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm D] eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[$clock getNet] getName]]
}
if {[llength $registers] == 0} {
  flow_fail "no placed register for the spare groups"
}

# KEEP-OUTS
set kept_out {}
foreach inst [block_instances] {
  set master [[$inst getMaster] getName]
  if {[dict exists $keepout $master]} {
    lappend kept_out [$inst getBBox] [expr {[dict get $keepout $master] * $dbu}]
  }
}

proc in_keepout {x y} {
  foreach {box distance} $::kept_out {
    if {[box_distance $x $y $box] < $distance} {
      return 1
    }
  }
  return 0
}

# ROWS
# Row segments stop at the macros' halos. A group's centre stays half a
# group from the segment's ends.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set start [expr {[$box xMin] + $group_width / 2}]
  set end [expr {[$box xMax] - $group_width / 2}]
  if {$start <= $end} {
    lappend segments [list [$box yMin] $start $end [$row getOrient]]
  }
}
set segments [lsort -integer -index 0 $segments]

# Nearest point to x on a segment whose group lies clear of every
# keep-out, or nothing.
proc segment_point {segment x} {
  lassign $segment row_y start end
  set y [expr {$row_y + $::row_height / 2}]
  set open [list [list $start $end]]
  foreach {box distance} $::kept_out {
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$dy >= $distance} {
      continue
    }
    set spread [expr {sqrt($distance * $distance - $dy * $dy) + $::group_width / 2}]
    set low [expr {[$box xMin] - $spread}]
    set high [expr {[$box xMax] + $spread}]
    set remaining {}
    foreach span $open {
      lassign $span left right
      if {$left < $low} {
        lappend remaining [list $left [expr {min($right, $low)}]]
      }
      if {$right > $high} {
        lappend remaining [list [expr {max($left, $high)}] $right]
      }
    }
    set open $remaining
  }
  set best ""
  foreach span $open {
    lassign $span left right
    set point [expr {round(min(max($x, $left), $right))}]
    if {$best eq "" || abs($point - $x) < abs($best - $x)} {
      set best $point
    }
  }
  return $best
}

proc group_at {x segment} {
  list $x [expr {[lindex $segment 0] + $::row_height / 2}] [lindex $segment 0] [lindex $segment 3]
}

# GRID
# Grid lines run across the core at about the pitch, half a pitch in from
# its edges, each on the row that it falls in. Every row segment on a line
# gets points spaced evenly at about the pitch, at least one, and points in
# a keep-out are dropped.
set core [$block getCoreArea]
set lines [expr {max(1, round(double([$core dy]) / $pitch_y))}]
set grid {}
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
  foreach segment $segments {
    lassign $segment row_y start end
    if {$row_y > $y || $y >= $row_y + $row_height} {
      continue
    }
    set width [expr {$end - $start}]
    set count [expr {max(1, round(double($width) / $pitch_x))}]
    for {set slot 0} {$slot < $count} {incr slot} {
      set x [expr {$start + round(($slot + 0.5) * $width / $count)}]
      if {![in_keepout $x [expr {$row_y + $row_height / 2}]]} {
        lappend grid [group_at $x $segment]
      }
    }
  }
}

# GROUPS WHERE THE REGISTERS ARE
# A grid point is kept when some register lies nearer to it than to any
# other point and within the reach. Points in empty rows, such as the band
# above the macros, are dropped.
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
  list $best $best_distance
}

set groups $grid
set owned {}
foreach register $registers {
  lassign [nearest_group {*}[lrange $register 0 1]] owner distance
  if {$distance <= $reach} {
    dict set owned $owner 1
  }
}
set kept {}
set index 0
foreach group $grid {
  if {[dict exists $owned $index]} {
    lappend kept $group
  }
  incr index
}
set groups $kept
set grid_kept [llength $groups]
if {$grid_kept == 0} {
  flow_fail "no grid point has a register within [expr {$reach / $dbu}] um"
}

# FARTHEST REGISTER
# A group at a time goes to the legal row point nearest the register that
# lies farthest from any group, until every register lies within the reach
# less the legalization margin and the groups make up about the share of
# instances. A register that no legal point brings closer is left as it is.
set distances {}
foreach register $registers {
  lappend distances [lindex [nearest_group {*}[lrange $register 0 1]] 1]
}
set share_cells [expr {$::env(SPARE_SHARE) / 100.0 * $instances}]
set stuck {}
while 1 {
  set farthest -1
  set worst -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst && ![dict exists $stuck $index]} {
      set farthest $index
      set worst $distance
    }
    incr index
  }
  set enough [expr {[llength $groups] * $group_cells + $group_cells / 2.0 >= $share_cells}]
  if {$farthest < 0 || ($worst <= $target && $enough)} {
    break
  }
  lassign [lindex $registers $farthest] x y
  set best ""
  set best_distance 0
  foreach segment $segments {
    set row_centre [expr {[lindex $segment 0] + $row_height / 2}]
    if {abs($row_centre - $y) >= $worst} {
      continue
    }
    set point [segment_point $segment $x]
    if {$point eq ""} {
      continue
    }
    set distance [expr {hypot($point - $x, $row_centre - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [group_at $point $segment]
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance >= $worst} {
    dict set stuck $farthest 1
    continue
  }
  lappend groups $best
  lassign $best group_x group_y
  set index 0
  foreach register $registers {
    set distance [expr {hypot([lindex $register 0] - $group_x, [lindex $register 1] - $group_y)}]
    if {$distance < [lindex $distances $index]} {
      lset distances $index $distance
    }
    incr index
  }
}
set added [expr {[llength $groups] - $grid_kept}]

# A group that the later groups left with no register within the reach is
# dropped.
set reached {}
foreach register $registers {
  foreach group $groups {
    if {hypot([lindex $register 0] - [lindex $group 0], [lindex $register 1] - [lindex $group 1]) <= $reach} {
      dict set reached $group 1
    }
  }
}
set groups [lmap group $groups {expr {[dict exists $reached $group] ? $group : [continue]}}]

# Groups are numbered from the southwest corner, row by row.
set groups [lsort -integer -index 0 $groups]
set groups [lsort -integer -index 1 $groups]
set worst 0
set kept_out_worst 0
set kept_out_far 0
foreach register $registers {
  lassign $register x y
  set distance [lindex [nearest_group $x $y] 1]
  if {![in_keepout $x $y]} {
    set worst [expr {max($worst, $distance)}]
  } elseif {$distance > $reach} {
    incr kept_out_far
    set kept_out_worst [expr {max($kept_out_worst, $distance)}]
  }
}
puts [format "spares: %d grid points, %d kept, %d added, worst register %.1f um from a group, %d instances" \
  [llength $grid] $grid_kept $added [expr {$worst / $dbu}] $instances]

# Registers that the placer put into a keep-out may lie beyond every legal
# point's reach. They are reported here and failed by the spare check.
if {$kept_out_far > 0} {
  puts [format "spares: %d registers in a keep-out lie over %g um from a group, the farthest %.1f um" \
    $kept_out_far $::env(SPARE_REACH) [expr {$kept_out_worst / $dbu}]]
}
if {$worst > $reach} {
  flow_fail [format "a register lies %.1f um from the nearest spare group, over %g um" [expr {$worst / $dbu}] $::env(SPARE_REACH)]
}

# CLOCK DOMAINS
# Each register counts for the group nearest to it. A group's flop takes the
# clock net of most registers in its region, and a group whose region holds
# no register gets no flop, since no domain owns a register there and a
# flop would only draw the tree into empty rows.
set clock_count {}
foreach register $registers {
  lassign $register x y net
  dict incr clock_count "[lindex [nearest_group $x $y] 0] $net"
}

# CELLS
# Gate inputs and flop D pins go to the group's tie-low net, and the
# tie-high net stays with its cell for a change that needs a 1. Outputs stay
# open. Gates, ties and their nets are dont_touch, so that no repair sizes,
# buffers or removes them. Flops stay free, because the tree builder stops
# on a dont_touch sink.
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
  lassign $group x centre y orient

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
