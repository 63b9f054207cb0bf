# The top's constraints see each port through its timing view, which hides
# the port's own clock structure and crossings. Timed flat, every port
# instance gets them back from the port's constraints: the idle gate of the
# clock mux is held closed in a functional mode, and the crossings between
# its receive clock and the line clocks, and between the two line clocks, keep
# their bounds and lose their hold checks.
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

# Register access to each port is a four-phase handshake whose words are held
# until the port's lclk side has seen the request, so the port bounds these
# paths by two line periods, in place of the top's one core period.
foreach instance $::env(MEASURE_PORT_INSTANCES) {
  set access [get_pins [list $instance/cfg_req $instance/cfg_write $instance/cfg_addr* $instance/cfg_wdata*]]
  set_max_delay -ignore_clock_latency -through $access -to $line_clocks [expr {2 * $line_period}]
}
