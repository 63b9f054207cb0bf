source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $results/synth.v
link_design $design
read_constraints

# SCAN FLOPS
# Swapped before the outline is sized, so that the scan flops' width counts.
source [file join [file dirname [info script]] scan_swap.tcl]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The outline is fixed in the level's settings (DIE_AREA, CORE_AREA), so a
# new netlist cannot move it; the cells' share of the core is printed.
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
foreach {name value pitch} [list "core width" $core_width $site_width "core height" $core_height $row_height \
                              "core west edge" $core_left $site_width "core south edge" $core_bottom $row_height] {
  if {abs($value / $pitch - round($value / $pitch)) > 1e-6} {
    flow_fail "$name $value um is not a whole number of sites or rows"
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan \
  -die_area $::env(DIE_AREA) \
  -core_area $::env(CORE_AREA) \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# MACROS AND PINS
source [file join [file dirname [info script]] $design.floorplan.tcl]

# FROZEN PINS
# Release 2.0 keeps release 1.2's abstract, and the pin plan's placer moves
# pins with every new netlist. Each signal pin therefore goes back to the
# shape that release 1.2's LEF gives it (PIN_PLACEMENT).
if {$::env(PIN_PLACEMENT) ne ""} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set frozen 0
  set file [open $::env(PIN_PLACEMENT)]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      flow_fail "frozen pin $name on $layer_name has no port or layer here"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    $bpin setPlacementStatus PLACED
    incr frozen
  }
  close $file
  set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$frozen != $signal_ports} {
    flow_fail "$frozen frozen pins for $signal_ports signal ports"
  }
  puts "pins: $frozen signal pins placed as release 1.2 placed them"
}

# TAPS
# Rows end at each macro's halo, and every row gets end caps and taps within
# 25 um, inside the kit's 30 um rule.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CHECKS
# Every macro is fixed inside the core, on the row and site grid, and
# overlaps no other macro.
set core [[ord::get_db_block] getCoreArea]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set macros [block_instances]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    flow_fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    flow_fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu != 0 || ([$box yMin] - [$core yMin]) % $row_dbu != 0} {
    flow_fail "macro $name is off the row and site grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set edge [$other getBBox]
    if {[$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax] && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
      flow_fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "floorplan: [llength $macros] macros fixed in the core"
report_design_area

save_stage 1_floorplan
