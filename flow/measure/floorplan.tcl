source [file join [file dirname [info script]] common.tcl]

need_file $::env(MEASURE_DB)
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc area_um2 {box} {
  expr {[um [$box dx]] * [um [$box dy]]}
}

# Physical cells carry no logic and come after the outline is sized.
proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# UTILIZATION
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[is_physical $master]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [area_um2 [$block getCoreArea]]
if {$core_area <= 0} {
  abort "the database has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [limit utilization_${level}_pct]
set tolerance [limit utilization_tolerance_pct]
note "utilization: standard cells with the scan flops, and every macro at its outline, over the core; taps left out"
note [format "cells %.1f um2, macros %.1f um2 (%d), taps %.1f um2, core %.1f um2" \
  $cell_area $macro_area [llength $macros] $physical_area $core_area]
set figure [format "%.2f%% of the core, target %.0f%% within %.1f points" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  item FAIL utilization/$level $figure
} else {
  item PASS utilization/$level $figure
}

# CHANNELS
if {$level eq "zinnia_fcle"} {
  note "channels: the gap between the outlines of each SRAM and the nearest SRAM or port that faces it on each side"
  set srams {}
  set ports {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fcle_port"} {
      lappend ports $inst
    } else {
      lappend srams $inst
    }
  }
  set figure "[llength $srams] SRAMs and [llength $ports] ports"
  if {[llength $srams] != 12 || [llength $ports] != 4} {
    item FAIL macros "$figure, the floorplan holds 12 and 4"
  } else {
    item PASS macros $figure
  }

  set channel_limit [limit channel_max_um]
  set seen {}
  foreach sram $srams {
    set box [$sram getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] left bottom right top
    foreach side {west east south north} {
      set nearest ""
      set gap 1e9
      foreach other $macros {
        if {$other eq $sram} continue
        set other_box [$other getBBox]
        lassign [list [um [$other_box xMin]] [um [$other_box yMin]] [um [$other_box xMax]] [um [$other_box yMax]]] \
          other_left other_bottom other_right other_top
        set across_x [expr {min($right, $other_right) - max($left, $other_left)}]
        set across_y [expr {min($top, $other_top) - max($bottom, $other_bottom)}]
        switch $side {
          west { set facing [expr {$across_y > 0 && $other_left < $left}]; set distance [expr {$left - $other_right}] }
          east { set facing [expr {$across_y > 0 && $other_right > $right}]; set distance [expr {$other_left - $right}] }
          south { set facing [expr {$across_x > 0 && $other_bottom < $bottom}]; set distance [expr {$bottom - $other_top}] }
          north { set facing [expr {$across_x > 0 && $other_top > $top}]; set distance [expr {$other_bottom - $top}] }
        }
        if {$facing && $distance < $gap} {
          set gap $distance
          set nearest $other
        }
      }
      if {$nearest eq ""} continue
      set pair [lsort [list [$sram getName] [$nearest getName]]]
      if {[dict exists $seen $pair]} continue
      dict set seen $pair 1
      set name "channel/[join $pair -]"
      set figure [format "%.3f um, %s of %s" $gap $side [$sram getName]]
      if {$gap < 0} {
        item FAIL $name "the outlines overlap by [format %.3f [expr {-$gap}]] um"
      } elseif {$gap > $channel_limit} {
        item FAIL $name "$figure, over [format %.1f $channel_limit] um"
      } else {
        item PASS $name "$figure, limit [format %.1f $channel_limit] um"
      }
    }
  }
  if {[dict size $seen] == 0} {
    item FAIL channels "no two macros face each other"
  }
}

finish
