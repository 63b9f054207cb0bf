source [file join [file dirname [info script]] .. flow common.tcl]

# SCRATCH DESIGN
# The patched DEF, in which only the changed nets are unrouted. Every other
# net with wires becomes special, with its shapes as special wires, so that
# the router keeps it exactly and routes around it.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_PATCHED).def
set block [ord::get_db_block]

set stream [open $::env(METAL_NETS)]
set changed [split [string trim [read $stream]] \n]
close $stream
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_fail "metal: no changed net $name in the patched DEF"
  }
  if {[$net getWire] ne "NULL"} {
    flow_fail "metal: changed net $name still has wires"
  }
}

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal: $held nets held as special wires, [llength $changed] nets to route"

# ROUTE
set_routing_layers -signal $::env(METAL_ROUTE_BOTTOM)-$::env(METAL_ROUTE_TOP)
global_route
detailed_route \
  -output_drc $::env(METAL_ROUTE_DIR)/metal_drc.rpt \
  -bottom_routing_layer $::env(METAL_ROUTE_BOTTOM) \
  -top_routing_layer $::env(METAL_ROUTE_TOP) \
  -no_timing \
  -verbose 1

set open 0
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "metal: net $name has no wire after routing"
    incr open
  }
}
if {$open > 0} {
  flow_fail "metal: $open changed nets were left unrouted"
}
write_def $::env(METAL_ROUTE_DIR)/metal_routed.def
