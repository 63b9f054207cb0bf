source [file join [file dirname [info script]] common.tcl]

need_file $::env(MEASURE_DB)
read_db $::env(MEASURE_DB)

# COUNT
set slvt 0
set total 0
set copies 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fcle_port"} {
    incr copies
  }
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$total == 0} {
  abort "no standard cells in $::env(MEASURE_DB)"
}
note "rule: instances of *_ASAP7_75t_SL masters over all standard-cell instances; taps, end caps, fillers and decaps left out"
note "count $level slvt $slvt total $total"

set share_limit [limit slvt_max_pct]
proc judge {name slvt total} {
  set share [expr {100.0 * $slvt / $total}]
  set figure [format "%.2f%% (%d of %d instances)" $share $slvt $total]
  if {$share > $::share_limit} {
    item FAIL $name "$figure, over [format %.0f $::share_limit]%"
  } else {
    item PASS $name "$figure, limit [format %.0f $::share_limit]%"
  }
}
judge slvt/$level $slvt $total

# FLAT TOP
if {$level eq "zinnia_fcle"} {
  set port_count ""
  if {[file readable $::env(MEASURE_PORT_COUNT)]} {
    set file [open $::env(MEASURE_PORT_COUNT)]
    foreach line [split [read $file] \n] {
      if {[regexp {^INFO count fcle_port slvt (\d+) total (\d+)$} $line -> port_slvt port_total]} {
        set port_count [list $port_slvt $port_total]
      }
    }
    close $file
  }
  if {$port_count eq ""} {
    item FAIL slvt/flat "no count of the port in $::env(MEASURE_PORT_COUNT)"
  } else {
    lassign $port_count port_slvt port_total
    note "flat: the top's own cells and $copies ports of $port_total cells, $port_slvt of them SLVT"
    judge slvt/flat [expr {$slvt + $copies * $port_slvt}] [expr {$total + $copies * $port_total}]
  }
}

finish
