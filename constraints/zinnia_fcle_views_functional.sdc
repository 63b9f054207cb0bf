# The mode file sets line_clock (lclk64 or lclk32) before it sources this one. The top's
# timing views take the mode's clocks, case analysis and output load. Uncertainty, derates,
# port delays, clock groups and path exceptions are left out, because the reader of a view
# sets its own at its level, and a derate here would be counted again on the view's arcs.
# There are no driving cells, since the model would count that delay into every arc.
set core_period 888.0
set lclk64_period 1176.0
set lclk32_period 2352.0
set line_period [expr {$line_clock eq "lclk64" ? $lclk64_period : $lclk32_period}]
set ring_period 10000.0
set ports {0 1 2 3}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lclk64 -period $lclk64_period [get_ports lclk64]
create_clock -name lclk32 -period $lclk32_period -waveform [list 0 $lclk64_period] [get_ports lclk32]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
foreach port $ports {
    create_clock -name pcs${port}_rx_clk -period $line_period [get_ports pcs${port}_rx_clk]
    create_generated_clock -name pcs${port}_tx_clk -source [get_ports $line_clock] -master_clock $line_clock \
        -divide_by 1 [get_ports pcs${port}_tx_clk]
}

# TEST PINS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# SRAM MARGIN
# The SRAMs have a typical view only and are signed off with 10% on their cell delays
# against 5% on the rest. They keep the difference here, since the reader's derate of the
# whole view covers the 5%.
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeram_256x128]

# LOADS
set_load 5 [all_outputs]
