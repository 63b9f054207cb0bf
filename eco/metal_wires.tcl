source [file join [file dirname [info script]] .. flow common.tcl]

# The patched database takes the changed nets' new wires, step by step as
# the splice wrote them, and becomes the level's ECO stage.
read_kit
read_db $::env(METAL_PATCHED).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set encoder [odb::dbWireEncoder]
set net NULL
set count 0
set stream [open $::env(METAL_STEPS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      if {$net ne "NULL"} {
        $encoder end
      }
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        flow_fail "metal: no net [lindex $words 1] in the patched database"
      }
      if {[$net getWire] ne "NULL"} {
        flow_fail "metal: net [lindex $words 1] is routed already"
      }
      $encoder begin [odb::dbWire_create $net]
      incr count
    }
    path {
      set layer [$tech findLayer [lindex $words 1]]
      if {$layer eq "NULL"} {
        flow_fail "metal: no layer [lindex $words 1]"
      }
      $encoder newPath $layer ROUTED
    }
    point {
      $encoder addPoint {*}[lrange $words 1 end]
    }
    via {
      set via [$tech findVia [lindex $words 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $words 1]]
        if {$via eq "NULL"} {
          flow_fail "metal: no via [lindex $words 1]"
        }
        $encoder addVia $via
      }
    }
    rect {
      $encoder addRect {*}[lrange $words 1 end]
    }
    default {
      flow_fail "metal: unread wire step: $line"
    }
  }
}
close $stream
if {$net ne "NULL"} {
  $encoder end
}
puts "metal: wires of $count nets put into the patched database"
save_stage 6_eco
