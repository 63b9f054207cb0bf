# The port's timing view in shift: the clocks and case analysis of the shift mode file and
# its output load. Uncertainty, derates and the tester's port delays are left out, because
# the reader of the view sets its own, and a derate here would be counted again on the
# view's arcs. There are no driving cells, since the model would count that delay into
# every arc.
set scan_period 10000.0

# CLOCK STRUCTURE
set lclk_bypass_out [get_pins u_clocking.u_lclk_bypass.u_mux/Y]

# CLOCKS
# The tester drives scan_clk on core_clk, lclk64 and lclk32 as well as on its own pin.
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk lclk64 lclk32}]
create_generated_clock -name lclk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 $lclk_bypass_out
create_generated_clock -name pcs_tx_clk -source $lclk_bypass_out -master_clock lclk -divide_by 1 [get_ports pcs_tx_clk]

# TEST PINS
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# LOADS
set_load 5 [all_outputs]
