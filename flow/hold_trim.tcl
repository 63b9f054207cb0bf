# HOLD CELL TRIM
# Hold cells that the extracted wires do not need are taken out of the routed
# level. A cell goes when every scene's worst hold path through it keeps its
# mode's margin after losing the cell's own delay in that scene. The cells
# are judged one at a time in order of their spare slack, and the timer sees
# each removal before the next cell is judged, so a chain loses only what
# its path can spare. The routes of the changed nets are mended afterwards.

proc is_hold_master {name} {
  expr {$name in $::env(HOLD_CELLS)}
}

# Delay cells and the repair's own hold buffers, never clock cells, port
# buffers or cells that a plan keeps.
proc trim_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![is_hold_master [[$inst getMaster] getName]] && ![regexp {^hold\d+$} $name]} {
      continue
    }
    if {[$inst isDoNotTouch] || [regexp {^(input|output)\d+$} $name]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend found $name
    }
  }
  return $found
}

proc scene_names {} {
  set found {}
  foreach mode [mode_names] {
    lappend found ${mode}_slow ${mode}_fast
  }
  return $found
}

# Spare slack of one cell: the least, over the scenes, of the worst hold
# slack through its output less the delay from its input to the next pin on
# that path, the cell and its output wire, and less the mode's margin. The
# joined net keeps part of that wire, so the estimate errs on the safe side.
# A scene in which no constrained hold path passes the cell does not count.
proc trim_spare {name margins} {
  set spare 1e9
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  foreach scene [scene_names] {
    set margin [dict get $margins [regsub {_(slow|fast)$} $scene {}]]
    set ends [find_timing_paths -path_delay min -through $output -scene $scene]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set arrival_in ""
    set arrival_out ""
    set after_output 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {$after_output} {
        set arrival_out [get_property $point arrival]
        break
      }
      if {$pin eq $input} {
        set arrival_in [get_property $point arrival]
      } elseif {$pin eq $output} {
        set after_output 1
      }
    }
    if {$arrival_in eq "" || $arrival_out eq ""} {
      return -1e9
    }
    set left [expr {$slack - ($arrival_out - $arrival_in) - $margin}]
    if {$left < $spare} {
      set spare $left
    }
  }
  return $spare
}

# Takes out every cell whose spare slack is not negative, and returns their
# names. The largest spares go first. MARGINS holds a margin for each mode.
proc trim_hold_cells {margins} {
  foreach mode [mode_names] {
    if {![dict exists $margins $mode]} {
      flow_fail "no hold trim margin for mode $mode"
    }
  }
  set ranked {}
  foreach name [trim_candidates] {
    lappend ranked [list $name [trim_spare $name $margins]]
  }
  set removed {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    lassign $entry name first
    if {$first < 0} {
      break
    }
    if {[trim_spare $name $margins] < 0} {
      continue
    }
    remove_buffers [get_cells $name]
    lappend removed $name
  }
  puts [format "trim: %d of %d hold cells removed, margins %s" [llength $removed] [llength $ranked] $margins]
  return $removed
}
