source [file join [file dirname [info script]] common.tcl]

load_stage_corners 3_place
report_scenes placed

# CLOCK TREES
# One tree a root net, each built in SLVT buffers, which the rest of the flow leaves out. The roots are the level's
# clock ports and the outputs of its test bypasses, so the line clock's tree
# starts after the port's mux and bypass and serves both periods, and no
# tree is built from scan_clk through a bypass into a functional domain.
foreach port $::env(CLOCK_PORT_BUFFERS) {
  buffer_clock_port $port $::env(CTS_ROOT_BUFFER)
}
set hold_cells [lmap pin $::env(HOLD_DELAY_PINS) {delay_pin $pin $::env(HOLD_DELAY_CELL)}]
if {$::env(HOLD_DELAY_PORTS) ne ""} {
  foreach port [get_ports $::env(HOLD_DELAY_PORTS)] {
    lappend hold_cells [delay_port [get_full_name $port] $::env(HOLD_DELAY_CELL)]
  }
}
detailed_placement
if {[llength $hold_cells] > 0} {
  set_dont_touch [get_cells $hold_cells]
}

set tree_nets [lmap root $::env(CTS_ROOTS) {[root_net $root] getName}]
set level_plan [file join [file dirname [info script]] $design.clocks.tcl]
if {[file exists $level_plan]} {
  source $level_plan
  lappend tree_nets {*}$::level_tree_nets
}
set ::cts_options {}
flow_hook cts_options
unset_dont_use [concat $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS)]
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::cts_options
set_dont_use [concat $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS)]

if {[info procs balance_clocks] ne ""} {
  balance_clocks
}

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scenes tree

# REPAIR
# Setup first, then hold in every scene with a margin for the routed wires,
# then a legal placement for the router. The receive bus is timed at the pin
# against rx_clk, so its capture registers need as much delay on the data as
# the receive tree has insertion, and in shift the trees of the level's roots
# form one clock. Both take hold cells.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes repaired

report_design_area
report_clock_skew
save_stage 4_cts
