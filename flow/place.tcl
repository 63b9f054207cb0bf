source [file join [file dirname [info script]] common.tcl]

load_stage 2_power_grid

# CONSTRAINTS
# Nothing is placed against constraints that leave paths open. A forwarded
# clock's port is the source of its generated clock, not an endpoint, and a
# hardened block's pin is judged by the block's own model, which holds no
# check for an asynchronous reset.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $reports/check_setup.txt
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set open_items 0
set heading ""
set file [open $reports/check_setup.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    continue
  }
  if {[string index $line 0] eq "\[" || ![string match "  *" $line]} {
    continue
  }
  set item [string trim $line]
  if {[string match "*unconstrained endpoint*" $heading]} {
    if {$item in $clock_ports} {
      continue
    }
    set inst [[ord::get_db_block] findInst [lindex [split $item /] 0]]
    if {[string first / $item] > 0 && $inst ne "NULL" && [[$inst getMaster] isBlock]} {
      puts "block pin without a check: $item"
      continue
    }
  }
  puts "open constraint: $heading $item"
  incr open_items
}
close $file
if {$open_items > 0} {
  flow_fail "$open_items open constraint items, see $reports/check_setup.txt"
}

flow_hook place

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# SPARE CELLS
# The groups go in after the chains, so that no chain takes a spare flop, and
# ahead of the port buffers and repair, so that legalization settles them
# with the rest.
source [file join [file dirname [info script]] spares.tcl]

# PORT BUFFERS
# Each data port meets a buffer of its own, so the level's pins see one
# known load and drive.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZE
# Setup is repaired on placement parasitics against ideal clocks, so that the
# tree starts from a placement that meets the clocks. Hold waits for the tree.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns

save_stage 3_place
