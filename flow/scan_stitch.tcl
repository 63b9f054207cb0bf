set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(5.0 * $dbu)}]                   ;# snake bands of about 18 rows

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_chain"]
    $bterm connect $net
  }
  return $net
}

# FLOPS OF EACH ROOT
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend flops [$net getName] [list [expr {$y / $band}] $x $inst]
}

set chains_of_root {}
foreach port $::env(SCAN_CHAIN_PORTS) root $::env(SCAN_CHAIN_ROOTS) {
  dict lappend chains_of_root [[root_net $root] getName] $port
}

# ORDER AND STITCH
# Each chain takes the scan flops of its clock root, in a snake over bands
# of the core, and two chains on one root share its flops as two halves of
# that snake. SDFH has only QN, so every flop inverts the shifted bit.
dict for {net ports} $chains_of_root {
  if {![dict exists $flops $net]} {
    flow_fail "no scan flops on $net"
  }
  set snake {}
  set bands [lsort -integer -unique [lmap entry [dict get $flops $net] {lindex $entry 0}]]
  foreach row $bands {
    set members [lsearch -all -inline -index 0 -integer [dict get $flops $net] $row]
    set members [lsort -integer -index 1 $members]
    if {[lsearch $bands $row] % 2} {
      set members [lreverse $members]
    }
    lappend snake {*}[lmap entry $members {lindex $entry 2}]
  }

  set count [llength $ports]
  set length [expr {int(ceil(double([llength $snake]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set port [lindex $ports $part]
    set members [lrange $snake [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set previous [port_net "scan_in\[$port\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties the scan output low. The port leaves the tie net and
    # takes the last flop of its chain.
    set out [$block findBTerm "scan_out\[$port\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
      $out disconnect
    }
    $out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    puts "scan: chain $port on $net holds [llength $members] flops"
  }
}
