set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  flow_fail "no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

set scan_nets {}
foreach root [lsort -unique $::env(SCAN_CHAIN_ROOTS)] {
  lappend scan_nets [[root_net $root] getName]
}

# SWAP
# Every functional flop on a clock root that test mode bypasses to scan_clk
# becomes its scan twin of the same size and flavour. The first stage of a
# synchronizer stays a plain flop, so that it feeds the second stage and
# nothing else. The flops of lclk64 and lclk32 (the mux control) have no
# scan root and stay out. SI takes the flop's own D until the chains are
# stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> size flavour]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [$clock_net getName] ni $scan_nets} {
    incr kept
    continue
  }
  if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    flow_fail "no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm SI] connect $data
  [$scan_inst findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan_inst findITerm QN] connect $output
  }
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept plain flops kept"
