# The top's timing view in shift: the clocks and case analysis of the shift mode file and
# its output load. Uncertainty, derates and the tester's port delays are left out, because
# the reader of the view sets its own, and a derate here would be counted again on the
# view's arcs. There are no driving cells, since the model would count that delay into
# every arc.
set scan_period 10000
set ports {0 1 2 3}

# CLOCKS
# The top's bypasses put scan_clk on core_clk and ring_clk, and the tester drives it on the
# line and receive clock pins too.
create_clock -name scan_clk -period $scan_period \
    [get_ports {scan_clk lclk64 lclk32 pcs0_rx_clk pcs1_rx_clk pcs2_rx_clk pcs3_rx_clk}]
foreach port $ports {
    create_generated_clock -name pcs${port}_tx_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
        [get_ports pcs${port}_tx_clk]
}

# TEST PINS
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# SRAM MARGIN
# The SRAMs have a typical view only and are signed off with 10% on their cell delays
# against 5% on the rest. They keep the difference here, since the reader's derate of the
# whole view covers the 5%.
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeram_256x128]

# LOADS
set_load 5 [all_outputs]
