# The mode file sets line_clock (lclk64 or lclk32) before it sources this one.
set core_period 888.0
set lclk64_period 1176.0
set lclk32_period 2352.0
set line_period [expr {$line_clock eq "lclk64" ? $lclk64_period : $lclk32_period}]
set ring_period 10000.0
set ports {0 1 2 3}

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps as the limits state it.
proc set_clock_margins {clock period} {
    set_clock_uncertainty -setup [expr {ceil(0.3 * $period) / 10.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_margins core_clk $core_period

# LINE CLOCKS
create_clock -name lclk64 -period $lclk64_period [get_ports lclk64]
set_clock_margins lclk64 $lclk64_period

# lclk32 is lclk64 divided by two outside the chip. It is declared on its own port with
# the divided edges, since no path from lclk64 reaches that port for a generated clock.
create_clock -name lclk32 -period $lclk32_period -waveform [list 0 $lclk64_period] [get_ports lclk32]
set_clock_margins lclk32 $lclk32_period

# PCS CLOCKS
# Each port forwards the line clock that its mux passes with the transmit bus.
foreach port $ports {
    create_clock -name pcs${port}_rx_clk -period $line_period [get_ports pcs${port}_rx_clk]
    set_clock_margins pcs${port}_rx_clk $line_period
    create_generated_clock -name pcs${port}_tx_clk -source [get_ports $line_clock] -master_clock $line_clock \
        -divide_by 1 [get_ports pcs${port}_tx_clk]
    set_clock_margins pcs${port}_tx_clk $line_period
}

# RING CLOCK
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_margins ring_clk $ring_period

# PORT CLOCK MUXES
# Each port's clock mux passes one line clock at a time, and in this mode every mux passes
# line_clock, so no transmit word leaves on the other one. The port views hold arcs from both.
set idle_clock [expr {$line_clock eq "lclk64" ? "lclk32" : "lclk64"}]
set_clock_groups -logically_exclusive -group [get_clocks $idle_clock] -group [get_clocks pcs*_tx_clk]

# TEST
# The clock bypasses pass the functional clocks and scan is idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# AXI4-STREAM
set axis_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tdest[*] s_axis_tuser[*]
    m_axis_tready}]
set axis_outputs [get_ports {s_axis_tready s_axis_room[*] m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast
    m_axis_tdest[*] m_axis_tuser[*]}]
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $axis_inputs
set_input_delay {*}$core_clock -min 0 $axis_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $axis_outputs
set_output_delay {*}$core_clock -min 0 $axis_outputs

# PCS BUSES
# Each receive bus is timed at the pin against its own recovered clock, and each transmit bus
# against the forwarded clock at its pin.
foreach port $ports {
    set rx_bus [get_ports "pcs${port}_rx_data[*] pcs${port}_rx_ctrl[*]"]
    set_input_delay -clock pcs${port}_rx_clk -max [expr {0.45 * $line_period}] $rx_bus
    set_input_delay -clock pcs${port}_rx_clk -min 0 $rx_bus
    set tx_bus [get_ports "pcs${port}_tx_data[*] pcs${port}_tx_ctrl[*]"]
    set_output_delay -clock pcs${port}_tx_clk -max [expr {0.45 * $line_period}] $tx_bus
    set_output_delay -clock pcs${port}_tx_clk -min 0 $tx_bus
}

# REGISTER RING
set ring_inputs [get_ports {ring_in_data[*] ring_in_start}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_start}]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# ASYNCHRONOUS RESETS
# Every reset enters a reset synchronizer in its own domain. The bound keeps the release
# within one core period.
set async_resets [get_ports {core_rst_n ring_rst_n link_rst_n[*] pcs*_rx_rst_n}]
set_max_delay $core_period -from $async_resets
set_false_path -hold -from $async_resets

# SCAN PORTS
# Each chain keeps to one clock domain: in port p, chain 4p on its receive clock, 4p+1 and
# 4p+2 on its line clock and 4p+3 on core_clk; at the top, chains 16 to 18 on core_clk and
# 19 on ring_clk. Its ports get a delay on that clock. They carry nothing while scan_en is
# low, as it is held here. The ports' timing views check their scan pins against both line
# clocks, so these paths get a bound of one core period rather than a false path.
foreach port $ports {
    set chain [expr {4 * $port}]
    set_input_delay -clock pcs${port}_rx_clk 0 [get_ports "scan_in[$chain]"]
    set_output_delay -clock pcs${port}_rx_clk 0 [get_ports "scan_out[$chain]"]
    foreach line_chain [list [expr {$chain + 1}] [expr {$chain + 2}]] {
        set_input_delay -clock $line_clock 0 [get_ports "scan_in[$line_chain]"]
        set_output_delay -clock $line_clock 0 [get_ports "scan_out[$line_chain]"]
    }
}
set_input_delay -clock core_clk 0 [get_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set_output_delay -clock core_clk 0 [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay -clock ring_clk 0 [get_ports {scan_in[19]}]
set_output_delay -clock ring_clk 0 [get_ports {scan_out[19]}]
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $core_period
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $core_period
set_false_path -hold -to [get_ports {scan_out[*]}]

# CLOCK DOMAIN CROSSINGS
# The ring reaches the core registers by a synchronized handshake with held data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Inside each port the core side meets its lclk registers only through synchronizers, which
# the port's timing view shows as checks against its lclk pins.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {lclk64 lclk32}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lclk64 lclk32}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {lclk64 lclk32}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {lclk64 lclk32}] -to [get_clocks core_clk]
