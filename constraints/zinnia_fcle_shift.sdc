set scan_period 10000
set ports {0 1 2 3}

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
proc set_clock_margins {clock period} {
    set_clock_uncertainty -setup [expr {ceil(0.3 * $period) / 10.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# SCAN CLOCK
# The top's bypasses put scan_clk on core_clk and ring_clk. The tester also drives it on the
# line and receive clock pins, which the ports' timing views take for their register clocks.
create_clock -name scan_clk -period $scan_period \
    [get_ports {scan_clk lclk64 lclk32 pcs0_rx_clk pcs1_rx_clk pcs2_rx_clk pcs3_rx_clk}]
set_clock_margins scan_clk $scan_period

# Each port forwards its bypassed lclk tree, which carries scan_clk in this mode.
foreach port $ports {
    create_generated_clock -name pcs${port}_tx_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
        [get_ports pcs${port}_tx_clk]
    set_clock_margins pcs${port}_tx_clk $scan_period
}

# TEST
# Shift mode: every clock bypass passes scan_clk and the scan flops take scan data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# The tester drives and samples every port on scan_clk, with half the period outside.
set clock_and_mode_inputs {core_clk lclk64 lclk32 ring_clk scan_clk pcs0_rx_clk pcs1_rx_clk pcs2_rx_clk pcs3_rx_clk
    test_mode scan_en}
set forwarded_clocks {pcs0_tx_clk pcs1_tx_clk pcs2_tx_clk pcs3_tx_clk}
set timed_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_and_mode_inputs} {
        lappend timed_inputs $port
    }
}
set timed_outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $forwarded_clocks} {
        lappend timed_outputs $port
    }
}
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max [expr {0.50 * $scan_period}] $timed_inputs
set_input_delay {*}$scan_clock -min 0 $timed_inputs
set_output_delay {*}$scan_clock -max [expr {0.50 * $scan_period}] $timed_outputs
set_output_delay {*}$scan_clock -min 0 $timed_outputs
