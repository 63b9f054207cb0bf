source [file join [file dirname [info script]] common.tcl]

# One mode at one corner, since a session with several corners mixes their
# delays into generated clocks.
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set tag $mode/$corner
set sram_clock_pin $::env(SRAM_CLOCK_PIN)

read_kit
read_netlists
read_parasitics
note "latency: the late arrival of the rising edge at a sink, from the clock's port, with the SDC's derates (5% late)"
note "skew: the largest latency less the smallest among one clock's registers in one level, with no common-path credit"
note "sinks: register clock pins, and the SRAMs' clock pins for insertion alone; clock gates are nodes of the tree"

# The port delays that the SDC sets against the mean clock arrival do not
# move a clock arrival, so the mean-arrival procedure is kept from running.
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)

# CLOCKS OF THE FLAT TOP
# lclk is generated on each mux output, as in the port's constraints. In
# shift the port's bypass puts scan_clk behind the mux, so nothing is
# generated there.
if {$flat && $mode ne "shift"} {
  set line_clock [dict get {gfc64 lclk64 gfc32 lclk32} $mode]
  source [file join [file dirname [info script]] flat_ports.tcl]
  foreach instance $::env(MEASURE_PORT_INSTANCES) {
    create_generated_clock -name lclk_$instance -source [get_ports $line_clock] -master_clock $line_clock \
      -divide_by 1 [get_pins $instance/u_clocking.u_mux.u_or/Y]
  }
}

# The SDC's load on the forwarded clock port counts only once the parasitics
# are read after it.
read_parasitics
set_propagated_clock [all_clocks]

# The specification sets no clock limit for shift, so its figures are
# information only.
proc limit_class {clock} {
  if {$::mode eq "shift"} {
    return ""
  }
  switch -glob $clock {
    core_clk { return core_clk }
    lclk - lclk_* - lclk64 - lclk32 { return lclk }
    rx_clk - pcs*_rx_clk { return rx_clk }
  }
  return ""
}

# SINKS
# A clock gate drives a clock, so it is a node of the tree and no sink. The
# timer counts the SRAMs among the registers; they are added below as SRAMs.
lassign [split $sram_clock_pin /] sram_master sram_pin
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $sram_master} {
    continue
  }
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $out clocks]]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sinks [list $pin register]
  }
}
if {$level eq "zinnia_fcle"} {
  foreach cell [get_cells -hier -filter "ref_name == $sram_master"] {
    lappend sinks [list [get_pins [get_full_name $cell]/$sram_pin] sram]
  }
}
if {[llength $sinks] == 0} {
  abort "no clock sinks found"
}

# LATENCY
set latency {}
set rise_edge {}
set worst_slew {}
foreach entry $sinks {
  lassign $entry pin kind
  set name [get_full_name $pin]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) \^\) r\s+(\S+):(\S+)} $line -> clock early late]} continue
    if {![string is double -strict $late]} continue
    if {![dict exists $rise_edge $clock]} {
      dict set rise_edge $clock [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
    }
    set rise [dict get $rise_edge $clock]
    dict lappend latency $clock [list [expr {$late - $rise}] $name [domain_of $name] $kind]
  }
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew]} {
    if {![dict exists $worst_slew $corner] || $slew > [lindex [dict get $worst_slew $corner] 0]} {
      dict set worst_slew $corner [list $slew $name]
    }
  }
}

# TREE
# Before the tree step every sink hangs on the root net, whose delay would
# otherwise read as a latency.
set tree {}
foreach clock [dict keys $latency] {
  set count {}
  set direct {}
  set roots {}
  foreach record [dict get $latency $clock] {
    lassign $record time name domain
    set iterm [db_iterm $name]
    if {$iterm eq "NULL"} {
      abort "sink $name is not in the database"
    }
    dict incr count $domain
    dict incr direct $domain 0
    set driver [net_driver $iterm]
    if {![is_tree_cell $driver]} {
      dict incr direct $domain
      dict set roots $domain $driver 1
    }
  }
  foreach domain [dict keys $count] {
    set built [expr {[dict get $direct $domain] < [dict get $count $domain]}]
    dict set tree $clock $domain $built
    if {$built} {
      note "tree $clock/$domain/$tag: [dict get $count $domain] sinks, [dict get $direct $domain] of them on a root net"
    } else {
      note "tree $clock/$domain/$tag: no tree is built, all [dict get $count $domain] sinks hang on the root net\
        ([join [dict keys [dict get $roots $domain]] {, }])"
    }
  }
}

proc bare_levels {clock} {
  set bare {}
  dict for {domain built} [dict get $::tree $clock] {
    if {!$built} {
      lappend bare $domain
    }
  }
  return $bare
}

# INSERTION AND SKEW
foreach clock [lsort [dict keys $latency]] {
  set class [limit_class $clock]
  set records [lsort -real -index 0 [dict get $latency $clock]]
  lassign [lindex $records end] latest latest_pin
  set bare [bare_levels $clock]
  if {$class eq ""} {
    note [format "insertion %s/%s: %.1f ps at %s (no limit)" $clock $tag $latest $latest_pin]
  } elseif {[llength $bare]} {
    item FAIL insertion/$clock/$tag [format "no tree is built in %s (late arrival %.1f ps at %s)" [join $bare {, }] $latest $latest_pin]
  } elseif {$latest > [limit insertion_${class}_ps]} {
    item FAIL insertion/$clock/$tag [format "%.1f ps at %s, over %.0f ps" $latest $latest_pin [limit insertion_${class}_ps]]
  } else {
    item PASS insertion/$clock/$tag [format "%.1f ps at %s, limit %.0f ps" $latest $latest_pin [limit insertion_${class}_ps]]
  }

  # Skew counts registers alone: the SRAMs are clocked early on purpose, to
  # ease hold into them, and are reported beside the registers.
  set domains {}
  foreach record $records {
    lassign $record time name domain kind
    dict lappend domains $domain $record
  }
  foreach domain [lsort [dict keys $domains]] {
    set registers {}
    set srams {}
    foreach record [dict get $domains $domain] {
      if {[lindex $record 3] eq "sram"} {
        lappend srams [lindex $record 0]
      } else {
        lappend registers $record
      }
    }
    if {[llength $srams]} {
      note [format "sram %s/%s/%s: %d clock pins at %.1f to %.1f ps" $clock $domain $tag \
        [llength $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    }
    if {[llength $registers] == 0} continue
    lassign [lindex $registers 0] earliest earliest_pin
    lassign [lindex $registers end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set figure [format "%.1f ps over %d registers (%.1f ps at %s, %.1f ps at %s)" \
      $skew [llength $registers] $latest $latest_pin $earliest $earliest_pin]
    set name skew/$clock/$domain/$tag
    if {$class eq ""} {
      note "$name: $figure (no limit)"
      continue
    }
    set skew_limit [limit skew_${class}_ps]
    if {![dict get $tree $clock $domain]} {
      item FAIL $name "no tree is built ($figure)"
    } elseif {$skew > $skew_limit} {
      item FAIL $name "$figure, over [format %.0f $skew_limit] ps"
    } else {
      item PASS $name "$figure, limit [format %.0f $skew_limit] ps"
    }
  }
}

# SRAM LEAD
# The clock plan sets the SRAM clock pins ahead of the registers whose
# outputs reach the SRAMs' inputs, to ease hold into them.
if {$level eq "zinnia_fcle" && [dict exists $latency core_clk]} {
  set srams [get_cells -hier -filter "ref_name == $sram_master"]
  set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != $sram_pin"]
  set drivers {}
  foreach pin [get_fanin -to $sram_inputs -startpoints_only] {
    if {[get_property $pin is_clock]} {
      dict set drivers [get_full_name $pin] 1
    }
  }
  set driver_times {}
  set sram_times {}
  foreach record [dict get $latency core_clk] {
    lassign $record time name domain kind
    if {$kind eq "sram"} {
      lappend sram_times $time
    } elseif {[dict exists $drivers $name]} {
      lappend driver_times $time
    }
  }
  if {[llength $sram_times] && [llength $driver_times]} {
    set sram_mean [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
    set driver_mean [expr {[tcl::mathop::+ {*}$driver_times] / [llength $driver_times]}]
    note [format "sram_lead core_clk/%s: %.1f ps, the SRAM clock pins at %.1f ps on average and the %d registers that drive them at %.1f ps" \
      $tag [expr {$driver_mean - $sram_mean}] $sram_mean [llength $driver_times] $driver_mean]
  }
}

# PORT CLOCK PINS
# A module pin has no timing node, and the timer gives it the arrival at
# its net's driver. Each pin of a port is read instead at the cell inputs
# behind it inside the port, so that the wire to the pin counts.
if {$flat} {
  set trunk_pins {core_clk lclk64 lclk32 scan_clk}
  foreach instance $::env(MEASURE_PORT_INSTANCES) {
    set arrivals {}
    foreach pin_name [concat $trunk_pins rx_clk] {
      set net [get_nets -of_objects [get_pins $instance/$pin_name]]
      set db_net [[ord::get_db_block] findNet [get_full_name $net]]
      if {$db_net eq "NULL"} {
        abort "no net on $instance/$pin_name"
      }
      set found {}
      foreach iterm [$db_net getITerms] {
        set cell_name [[$iterm getInst] getName]
        if {![$iterm isInputSignal] || ![string match $instance/* $cell_name]} continue
        set leaf $cell_name/[[$iterm getMTerm] getName]
        with_output_to_variable text {report_arrival -digits 3 [get_pins $leaf]}
        foreach line [split $text \n] {
          if {[regexp {^\((\S+) \^\) r\s+\S+:(\S+)} $line -> clock late] && [string is double -strict $late]} {
            if {![dict exists $found $clock] || $late > [lindex [dict get $found $clock] 0]} {
              dict set found $clock [list $late $leaf]
            }
          }
        }
      }
      dict for {clock record} $found {
        lassign $record late leaf
        set late [expr {$late - [lindex [[lindex [get_clocks $clock] 0] waveform] 0]}]
        note [format "pin %s/%s/%s: %s at %.1f ps (%s)" $instance $pin_name $tag $clock $late $leaf]
        if {$pin_name in $trunk_pins} {
          dict lappend arrivals $clock [list $late $pin_name]
        }
      }
    }

    # In shift every trunk pin carries scan_clk.
    dict for {clock records} $arrivals {
      if {[llength $records] < 2} continue
      set records [lsort -real -index 0 $records]
      lassign [lindex $records 0] earliest earliest_pin
      lassign [lindex $records end] latest latest_pin
      note [format "pins %s/%s/%s: %.1f ps apart over %s (%.1f ps at %s, %.1f ps at %s)" $instance $clock $tag \
        [expr {$latest - $earliest}] [join [lmap record $records {lindex $record 1}] {, }] \
        $latest $latest_pin $earliest $earliest_pin]
    }
  }
}

# FORWARDED CLOCKS
# A clock generated on an output port leaves the level there. Its arrival
# at that port is the delay from its master's port.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {[llength $port] == 0 || [get_property $port direction] ne "output"} continue
    with_output_to_variable text {report_arrival -digits 3 $port}
    set rise [lindex [$clock waveform] 0]
    set read 0
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) \^\) r\s+(\S+):(\S+)} $line -> name early late] && $name eq [get_name $clock]} {
        note [format "forwarded %s/%s: %.1f ps late, %.1f ps early at port %s" [get_name $clock] $tag \
          [expr {$late - $rise}] [expr {$early - $rise}] [get_full_name $port]]
        set read 1
      }
    }
    if {!$read} {
      item FAIL forwarded/[get_name $clock]/$tag "no arrival of [get_name $clock] at port [get_full_name $port]"
    }
  }
}

# CLOCK SLEW
lassign [dict get $worst_slew $corner] slew slew_pin
if {[llength $clock_slew_limits] == 0} {
  item PASS clock_slew/$tag [format "no set_max_transition -clock_path in %s; worst clock-pin slew %.1f ps at %s (informational)" \
    [file tail $::env(SDC_FILE)] $slew $slew_pin]
} else {
  foreach words $clock_slew_limits {
    set value ""
    foreach word $words {
      if {[string is double -strict $word]} {
        set value $word
        break
      }
    }
    set named [lmap clock [lindex $words end] {get_name $clock}]
    set worst 0.0
    set worst_pin ""
    foreach entry $sinks {
      set pin [lindex $entry 0]
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      set hit 0
      foreach clock $clocks {
        if {$clock in $named} {
          set hit 1
        }
      }
      if {!$hit} continue
      set pin_slew [get_property $pin slew_max]
      if {$pin_slew > $worst} {
        set worst $pin_slew
        set worst_pin [get_full_name $pin]
      }
    }
    set name clock_slew/[join $named +]/$tag
    if {![string is double -strict $value]} {
      item FAIL $name "unreadable limit in set_max_transition $words"
    } elseif {$worst > $value} {
      item FAIL $name [format "%.1f ps at %s, over the SDC's %.1f ps" $worst $worst_pin $value]
    } else {
      item PASS $name [format "%.1f ps at %s, the SDC's limit %.1f ps" $worst $worst_pin $value]
    }
  }
}

finish
