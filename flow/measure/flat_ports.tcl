# The top's constraints see each port through its timing view, which hides
# the port's own clock structure and crossings. Timed flat, every port
# instance gets them back from the port's constraints: the idle gate of the
# clock mux is held closed in a functional mode, and the crossings between
# its receive clock and the line clocks, between the two line clocks, and
# between those and the mux output keep their bounds and lose their hold
# checks.
set line_period [dict get {gfc64 1176.0 gfc32 2352.0} $mode]
set lclk64_period 1176.0
set idle_gate [dict get {gfc64 u_gate32 gfc32 u_gate64} $mode]
set line_clocks [get_clocks {lclk64 lclk32}]

foreach instance $::env(MEASURE_PORT_INSTANCES) {
  set_case_analysis 0 [get_pins $instance/u_clocking.$idle_gate.u_icg/ENA]
}

# Each port's elastic store and its lclk synchronizers.
foreach receive_clock [get_clocks pcs*_rx_clk] {
  set_max_delay -ignore_clock_latency -from $receive_clock -to $line_clocks $line_period
  set_false_path -hold -from $receive_clock -to $line_clocks
  set_max_delay -ignore_clock_latency -from $line_clocks -to $receive_clock $line_period
  set_false_path -hold -from $line_clocks -to $receive_clock
}

# The enable synchronizers of each clock mux.
set_max_delay -ignore_clock_latency -from [get_clocks lclk64] -to [get_clocks lclk32] $lclk64_period
set_false_path -hold -from [get_clocks lclk64] -to [get_clocks lclk32]
set_max_delay -ignore_clock_latency -from [get_clocks lclk32] -to [get_clocks lclk64] $lclk64_period
set_false_path -hold -from [get_clocks lclk32] -to [get_clocks lclk64]

# The gate states pass between the source clocks and the mux output only
# through the mux's two-flop synchronizers. The port's SDC names the output
# lclk, a clock of its own, and bounds these paths without hold checks. Flat,
# the live source clock runs on through the mux, so the same paths are named
# by their registers: those behind the lclk bypass, and the port's other
# registers on the line clocks.
proc tree_registers {pin_name} {
  set found {}
  set nets [list [[db_iterm $pin_name] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found [$inst getName]
      } elseif {[is_tree_cell [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The database escapes brackets in names, the timer does not.
foreach instance $::env(MEASURE_PORT_INSTANCES) {
  set behind_mux [dict create]
  foreach name [tree_registers $instance/u_clocking.u_lclk_bypass.u_mux/Y] {
    dict set behind_mux [string map {\\ ""} $name] 1
  }
  set source_side {}
  set mux_side {}
  foreach cell [all_registers -cells -clock $line_clocks] {
    set name [get_full_name $cell]
    if {![string match $instance/* $name]} continue
    if {[dict exists $behind_mux $name]} {
      lappend mux_side $cell
    } else {
      lappend source_side $cell
    }
  }
  if {[llength $mux_side] != [dict size $behind_mux] || [llength $source_side] == 0} {
    abort "the registers of the clock mux of $instance were not all found: [llength $source_side] on the source clocks, [llength $mux_side] of [dict size $behind_mux] behind the mux"
  }
  note "mux crossing $instance: [llength $source_side] registers on the source clocks, [llength $mux_side] behind the mux"
  set_max_delay -ignore_clock_latency -from $source_side -to $mux_side $lclk64_period
  set_false_path -hold -from $source_side -to $mux_side
  set_max_delay -ignore_clock_latency -from $mux_side -to $source_side $lclk64_period
  set_false_path -hold -from $mux_side -to $source_side
}

# Register access to each port is a four-phase handshake whose words are held
# until the port's lclk side has seen the request, so the port bounds these
# paths by two line periods, in place of the top's one core period.
foreach instance $::env(MEASURE_PORT_INSTANCES) {
  set access [get_pins [list $instance/cfg_req $instance/cfg_write $instance/cfg_addr* $instance/cfg_wdata*]]
  set_max_delay -ignore_clock_latency -through $access -to $line_clocks [expr {2 * $line_period}]
}
