source [file join [file dirname [info script]] .. flow common.tcl]

set held_layers $::env(METAL_HELD_LAYERS)

# Every signal pin of every instance with its net, to compare before and after.
proc pin_nets {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      dict set result "[$inst getName] [[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $result
}

# Layers of a net's wire, cut layers of its vias included.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers [dict create]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# START
read_kit
read_db $::env(METAL_START_DATABASE)
set block [ord::get_db_block]
set before [pin_nets]

# PLAN
set plan {}
set stream [open $::env(METAL_PLAN)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend plan [split $line " "]
}
close $stream

set new_nets {}
set listed [dict create]
set spares {}
foreach words $plan {
  switch [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        flow_fail "metal: net $name is in the start database already; give the step another prefix"
      }
      lappend new_nets $name
    }
    pin - output {
      lassign $words kind inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
        flow_fail "metal: $inst_name is no spare cell of the start database"
      }
      if {[$inst findITerm $pin] eq "NULL"} {
        flow_fail "metal: $inst_name has no pin $pin"
      }
      dict set listed "[$inst getName] $pin" $net_name
      if {[lsearch -exact $spares $inst_name] < 0} {
        lappend spares $inst_name
      }
    }
    endpoint {
      lassign $words kind inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        flow_fail "metal: $inst_name is no register of the start database"
      }
      dict set listed "[$inst getName] $pin" $net_name
    }
    dead {}
    default {
      flow_fail "metal: unread plan line: [join $words { }]"
    }
  }
}

# EDIT
# The used spares and their group's tie nets lose dont_touch for the edit
# alone.
set tie_nets {}
foreach name $spares {
  regexp {^spare_(\d+)_} $name -> group
  lappend tie_nets spare_${group}_low spare_${group}_high
}
set tie_nets [lsort -unique $tie_nets]
foreach name $spares {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 0
}

foreach name $new_nets {
  odb::dbNet_create $block $name
}
set dead_outputs {}
foreach words $plan {
  switch [lindex $words 0] {
    pin - output - endpoint {
      lassign $words kind inst_name pin net_name
      set iterm [[$block findInst $inst_name] findITerm $pin]
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
    }
  }
}

# A D net that nothing reads any more leaves its driver with an open
# output. The gates behind it stay as they are.
foreach words $plan {
  if {[lindex $words 0] ne "dead"} {
    continue
  }
  set net [$block findNet [lindex $words 1]]
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
    dict set listed "[[$driver getInst] getName] [[$driver getMTerm] getName]" ""
    $driver disconnect
    lappend dead_outputs [$net getName]
    odb::dbNet_destroy $net
  }
}

# Checked by the flow's check: one more pin on a tie net, which the
# comparison below must find.
if {[info exists ::env(METAL_FAULT)] && $::env(METAL_FAULT) eq "extra_pin"} {
  foreach inst [$block getInsts] {
    if {[string match spare_*_nor2_* [$inst getName]] && [lsearch -exact $spares [$inst getName]] < 0} {
      regexp {^spare_(\d+)_} [$inst getName] -> group
      set high [$block findNet spare_${group}_high]
      $inst setDoNotTouch 0
      $high setDoNotTouch 0
      [$block findNet spare_${group}_low] setDoNotTouch 0
      set iterm [$inst findITerm A]
      $iterm disconnect
      $iterm connect $high
      puts "metal: fault mode, [$inst getName]/A moved to spare_${group}_high"
      break
    }
  }
}

foreach name $spares {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}

# CHANGES
# Exactly the listed pins may have changed, each to its listed net.
set after [pin_nets]
set wrong 0
dict for {key net} $after {
  set old [expr {[dict exists $before $key] ? [dict get $before $key] : "(new)"}]
  if {$old eq $net} {
    continue
  }
  if {![dict exists $listed $key]} {
    puts "metal: pin $key changed from '$old' to '$net', which the plan does not list"
    incr wrong
  } elseif {[dict get $listed $key] ne $net} {
    puts "metal: pin $key is on '$net', where the plan lists '[dict get $listed $key]'"
    incr wrong
  }
}
dict for {key net} $listed {
  if {[dict get $before $key] eq [dict get $after $key]} {
    puts "metal: pin $key did not change"
    incr wrong
  }
}
if {[dict size $before] != [dict size $after]} {
  puts "metal: [dict size $before] pins before the edit, [dict size $after] after"
  incr wrong
}
if {$wrong > 0} {
  flow_fail "metal: $wrong pins differ from the plan"
}
puts "metal: [dict size $listed] pins changed, as the plan lists"

# HELD LAYERS
# Only nets whose wires lie below the held layers may be touched, since
# those layers stay as they are. The nets are those that the changed pins
# left or joined.
set touched {}
dict for {key net} $listed {
  foreach name [list [dict get $before $key] [dict get $after $key]] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      lappend touched $name
    }
  }
}
set touched [lsort -unique $touched]
set start_touched 0
foreach name $touched {
  if {[lsearch -exact $new_nets $name] >= 0} {
    continue
  }
  incr start_touched
  set high {}
  foreach layer [wire_layers [$block findNet $name]] {
    if {[lsearch -exact $held_layers $layer] >= 0} {
      lappend high $layer
    }
  }
  if {[llength $high] > 0} {
    flow_fail "metal: net $name has wires on [lsort $high], which stay as they are"
  }
}
puts "metal: $start_touched start nets touched, none with wires on $held_layers"

# Nets whose pins changed lose their wires, for the router.
set routed {}
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed $name
}
set stream [open $::env(METAL_NETS) w]
puts $stream [join $routed \n]
close $stream
puts "metal: [llength $routed] nets to route, [llength $dead_outputs] dead outputs opened"

write_db $::env(METAL_PATCHED).odb
write_def $::env(METAL_PATCHED).def
