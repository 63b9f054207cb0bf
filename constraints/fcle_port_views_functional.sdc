# The mode file sets line_clock (lclk64 or lclk32) before it sources this one. These files
# hold what the port's per-mode timing views are written from: the mode's clocks and case
# analysis, and the output load. Uncertainty, derates, port delays and the path exceptions
# of the mode files are left out, because the reader of a view sets its own at its level, and
# a derate here would be counted again on the view's arcs. There are no driving cells,
# since the model would count that delay into every arc.
set core_period 888.0
set lclk64_period 1176.0
set lclk32_period 2352.0
set line_period [expr {$line_clock eq "lclk64" ? $lclk64_period : $lclk32_period}]

# CLOCK STRUCTURE
set lclk_gate64 u_clocking.u_gate64.u_icg
set lclk_gate32 u_clocking.u_gate32.u_icg
set lclk_mux_out [get_pins u_clocking.u_mux.u_or/Y]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lclk64 -period $lclk64_period [get_ports lclk64]
create_clock -name lclk32 -period $lclk32_period -waveform [list 0 $lclk64_period] [get_ports lclk32]
create_clock -name rx_clk -period $line_period [get_ports rx_clk]

# The gate of the idle line clock is held closed, so the view holds arcs from the live one only.
set idle_gate [expr {$line_clock eq "lclk64" ? $lclk_gate32 : $lclk_gate64}]
set_case_analysis 0 [get_pins $idle_gate/ENA]
create_generated_clock -name lclk -source [get_ports $line_clock] -master_clock $line_clock -divide_by 1 $lclk_mux_out
create_generated_clock -name pcs_tx_clk -source $lclk_mux_out -master_clock lclk -divide_by 1 [get_ports pcs_tx_clk]

# TEST PINS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# LOADS
set_load 5 [all_outputs]
