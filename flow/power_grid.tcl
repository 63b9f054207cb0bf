source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2 follow the rows. Straps on M5 run north to south at the
# level's pitch, and each level adds its own layers above.
set top_layer $::env(PDN_TOP_LAYER)
set pitch $::env(PDN_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Above M5 only at the top. M6 crosses the ports, whose own grid ends on M5,
# and M7 carries the supply to the level's pins. The vias between M6 and M7
# take a wider cut pitch, since pdngen's default array breaks the V6 spacing
# rule of the kit.
if {$top_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset [expr {$pitch / 4}]
  add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch [expr {2 * $pitch}] -offset [expr {$pitch / 2}]
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# MACRO GRIDS
# SRAM supply pins lie on M4 and meet the M5 straps above them. The ports'
# grids end on M5 and meet the top's M6 straps.
set srams {}
set ports {}
foreach inst [block_instances] {
  set name [[$inst getMaster] getName]
  if {[string match fakeram* $name]} {
    lappend srams $name
  } else {
    lappend ports $name
  }
}
if {[llength $srams] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}
if {[llength $ports] > 0} {
  define_pdn_grid -name port -voltage_domains CORE -macro -cells [lsort -unique $ports] -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid port -layers {M5 M6}
}

pdngen

# CHECKS
# Every supply pin of every instance is on its net, and each net is one
# connected grid down to the cells.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  flow_fail "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || $result == 0} {
    flow_fail "power grid of $net is broken"
  }
}

save_stage 2_power_grid
