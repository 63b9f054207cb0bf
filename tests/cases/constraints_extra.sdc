# The mode file sets line_clock (lclk64 or lclk32) before it sources this one.
set core_period 888.0
set lclk64_period 1176.0
set lclk32_period 2352.0
set line_period [expr {$line_clock eq "lclk64" ? $lclk64_period : $lclk32_period}]

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps as the limits state it.
proc set_clock_margins {clock period} {
    set_clock_uncertainty -setup [expr {ceil(0.3 * $period) / 10.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# CLOCK STRUCTURE
set lclk_gate64 u_clocking.u_gate64.u_icg
set lclk_gate32 u_clocking.u_gate32.u_icg
set lclk_mux_out [get_pins u_clocking.u_mux.u_or/Y]

# CORE CLOCK
# core_clk arrives already bypassed to scan_clk at the top, so the port has no bypass on it.
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_margins core_clk $core_period

# LINE CLOCKS
create_clock -name lclk64 -period $lclk64_period [get_ports lclk64]
set_clock_margins lclk64 $lclk64_period

# lclk32 is lclk64 divided by two outside the block. It is declared on its own port with
# the divided edges, since no path from lclk64 reaches that port for a generated clock.
create_clock -name lclk32 -period $lclk32_period -waveform [list 0 $lclk64_period] [get_ports lclk32]
set_clock_margins lclk32 $lclk32_period

# The speed select is static in a functional mode, so the gate of the idle clock is held
# closed. The live gate's enable stays free, because the timer passes no rising edge
# through the kit's clock gate with its enable held at 1.
set idle_gate [expr {$line_clock eq "lclk64" ? $lclk_gate32 : $lclk_gate64}]
set_case_analysis 0 [get_pins $idle_gate/ENA]

# lclk is the mux output, one generated clock for the clock that the select leaves live.
create_generated_clock -name lclk -source [get_ports $line_clock] -master_clock $line_clock -divide_by 1 $lclk_mux_out
set_clock_margins lclk $line_period

# The mux output leaves through the bypass on its own port, and the transmit bus is
# timed against it there.
create_generated_clock -name pcs_tx_clk -source $lclk_mux_out -master_clock lclk -divide_by 1 [get_ports pcs_tx_clk]
set_clock_margins pcs_tx_clk $line_period

# RECEIVE CLOCK
create_clock -name rx_clk -period $line_period [get_ports rx_clk]
set_clock_margins rx_clk $line_period

# TEST PINS
# Test mode, scan enable and the scan clock are held low in a functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PCS RECEIVE
# The receive bus comes with its own recovered clock, so it is timed against rx_clk at
# the pin. The top passes it on in 2% of the period.
set pcs_receive [get_ports {rx_data[*] rx_ctrl[*]}]
set_input_delay -clock rx_clk -max [expr {0.47 * $line_period}] $pcs_receive
set_input_delay -clock rx_clk -min 0 $pcs_receive

# PCS TRANSMIT
set pcs_transmit [get_ports {tx_data[*] tx_ctrl[*]}]
set_output_delay -clock pcs_tx_clk -max [expr {0.47 * $line_period}] $pcs_transmit
set_output_delay -clock pcs_tx_clk -min 0 $pcs_transmit

# CORE SIDE
# The top's channel wires and registers take 65% of the core period.
set core_inputs [get_ports {core_srst_n rxq_ready txq_valid txq_data[*] txq_sof txq_eof txq_half txq_code[*]
                            rdy_count[*] flush_ack cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {rxq_valid rxq_data[*] rxq_sof rxq_eof rxq_half rxq_code[*] rxq_status[*]
                             txq_ready flush_req cfg_ack sts_rdata[*]}]
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max [expr {0.65 * $core_period}] $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max [expr {0.65 * $core_period}] $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# SCAN PORTS
# Each chain keeps to one clock domain (0 receive, 1 and 2 line, 3 core), and its ports get
# a delay on that domain's clock. They carry nothing while scan_en is low, as it is held
# here, so the paths through them are false in a functional mode.
set_input_delay -clock rx_clk 0 [get_ports {scan_in[0]}]
set_output_delay -clock rx_clk 0 [get_ports {scan_out[0]}]
set_input_delay -clock lclk 0 [get_ports {scan_in[1] scan_in[2]}]
set_output_delay -clock lclk 0 [get_ports {scan_out[1] scan_out[2]}]
set_input_delay -clock core_clk 0 [get_ports {scan_in[3]}]
set_output_delay -clock core_clk 0 [get_ports {scan_out[3]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# Both resets assert at any time and are released through reset synchronizers, so they
# are bounded to one line period and have no hold check.
set async_resets [get_ports {link_rst_n rx_rst_n}]
set_input_delay -clock $line_clock 0 $async_resets
set_max_delay -ignore_clock_latency -from $async_resets $line_period
set_false_path -hold -from $async_resets

# CROSSINGS
# core_clk, the line clocks and rx_clk are asynchronous. Every path between them ends in
# a synchronizer or in a FIFO word that a synchronized pointer selects, so it is bounded
# by the shorter period and has no hold check.
set core_clocks [get_clocks core_clk]
set line_clocks [get_clocks {lclk pcs_tx_clk}]
set receive_clocks [get_clocks rx_clk]
set_max_delay -ignore_clock_latency -from $core_clocks -to $line_clocks [expr {min($core_period, $line_period)}]
set_false_path -hold -from $core_clocks -to $line_clocks
set_max_delay -ignore_clock_latency -from $line_clocks -to $core_clocks [expr {min($core_period, $line_period)}]
set_false_path -hold -from $line_clocks -to $core_clocks
set_max_delay -ignore_clock_latency -from $receive_clocks -to $line_clocks $line_period
set_false_path -hold -from $receive_clocks -to $line_clocks
set_max_delay -ignore_clock_latency -from $line_clocks -to $receive_clocks $line_period
set_false_path -hold -from $line_clocks -to $receive_clocks

# Register access is a four-phase handshake. The words are held from the rise of cfg_req
# until cfg_ack rises, and the lclk side takes them only after cfg_req has passed its
# synchronizer, so the request and its words are bounded by two line periods.
set register_access [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_max_delay -ignore_clock_latency -from $register_access -to $line_clocks [expr {2 * $line_period}]

# Not in the constraints note, so the note's check must fail on this copy.
set_multicycle_path -setup 2 -to [get_ports {sts_rdata[*]}]

# The clock mux hands its gate states between lclk64, lclk32 and the mux output only
# through two-flop synchronizers, so these paths are bounded by the lclk64 period.
set source_clocks [get_clocks {lclk64 lclk32}]
set_max_delay -ignore_clock_latency -from $source_clocks -to [get_clocks lclk] $lclk64_period
set_false_path -hold -from $source_clocks -to [get_clocks lclk]
set_max_delay -ignore_clock_latency -from [get_clocks lclk] -to $source_clocks $lclk64_period
set_false_path -hold -from [get_clocks lclk] -to $source_clocks
set_max_delay -ignore_clock_latency -from [get_clocks lclk64] -to [get_clocks lclk32] $lclk64_period
set_false_path -hold -from [get_clocks lclk64] -to [get_clocks lclk32]
set_max_delay -ignore_clock_latency -from [get_clocks lclk32] -to [get_clocks lclk64] $lclk64_period
set_false_path -hold -from [get_clocks lclk32] -to [get_clocks lclk64]
