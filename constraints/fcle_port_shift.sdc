set scan_period 10000.0

# CLOCK STRUCTURE
set lclk_bypass_out [get_pins u_clocking.u_lclk_bypass.u_mux/Y]

# SCAN CLOCK
# The top's bypass already puts scan_clk on core_clk. The tester also drives scan_clk on
# the lclk64 and lclk32 pins, which in this mode reach only the clock mux's own reset and
# enable synchronizers, so those registers are clocked too.
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk lclk64 lclk32}]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The line domain keeps its name in shift, behind the port's own test bypass.
create_generated_clock -name lclk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 $lclk_bypass_out
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks lclk]
set_clock_uncertainty -hold 10 [get_clocks lclk]

# The forwarded clock leaves from the bypass output, so it carries scan_clk as well.
create_generated_clock -name pcs_tx_clk -source $lclk_bypass_out -master_clock lclk -divide_by 1 [get_ports pcs_tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks pcs_tx_clk]
set_clock_uncertainty -hold 10 [get_clocks pcs_tx_clk]

# TEST PINS
# Shift mode: the bypasses select scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The tester drives and samples every other port, resets included, at half the scan
# period against the mean arrival of scan_clk.
set clock_and_mode_inputs {scan_clk core_clk lclk64 lclk32 rx_clk test_mode scan_en}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_and_mode_inputs} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ne "pcs_tx_clk"} {
        lappend data_outputs $port
    }
}
set scan_side [at_mean_arrival scan_clk]
set_input_delay {*}$scan_side -max [expr {0.50 * $scan_period}] $data_inputs
set_input_delay {*}$scan_side -min 0 $data_inputs
set_output_delay {*}$scan_side -max [expr {0.50 * $scan_period}] $data_outputs
set_output_delay {*}$scan_side -min 0 $data_outputs
