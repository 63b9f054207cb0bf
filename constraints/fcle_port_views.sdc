# The port's timing views serve the top in every mode, so this file opens both gates of the
# clock mux and leaves scan_en free, and the top's own mode files pick what counts. In
# shift the top drives scan_clk on the clock pins, so the views need no scan clock.
set core_period 888.0
set lclk64_period 1176.0
set lclk32_period 2352.0

# CLOCK STRUCTURE
set lclk_mux_out [get_pins u_clocking.u_mux.u_or/Y]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lclk64 -period $lclk64_period [get_ports lclk64]

# lclk32 is lclk64 divided by two outside the block, on its own port with the divided edges.
create_clock -name lclk32 -period $lclk32_period -waveform [list 0 $lclk64_period] [get_ports lclk32]
create_clock -name rx_clk -period $lclk64_period [get_ports rx_clk]

# Both gates of the mux stay open, so the views hold arcs from both line clocks.
create_generated_clock -name lclk -source [get_ports lclk64] -master_clock lclk64 -divide_by 1 $lclk_mux_out
create_generated_clock -name lclk_half -source [get_ports lclk32] -master_clock lclk32 -divide_by 1 -add $lclk_mux_out

# The forwarded clock follows each of them to its port.
create_generated_clock -name pcs_tx_clk -source $lclk_mux_out -master_clock lclk -divide_by 1 [get_ports pcs_tx_clk]
create_generated_clock -name pcs_tx_clk_half -source $lclk_mux_out -master_clock lclk_half -divide_by 1 -add \
    [get_ports pcs_tx_clk]

# TEST PINS
# The bypasses pass the functional clocks, which stand in for scan_clk in shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clk]

# LOADS
set_load 5 [all_outputs]
