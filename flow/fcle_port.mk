# FLOORPLAN
# Cells over the core area, scan flops counted. Height over width follows the
# stack of four ports on the top's east edge.
CORE_UTILIZATION = 58
CORE_ASPECT_RATIO = 0.74
CORE_MARGIN = 1.08

# Routing stops at M5, so the top crosses the port on M6 and M7.
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M5
PIN_LAYER_SIDES = M4
PIN_LAYER_ENDS = M5

# POWER GRID
PDN_TOP_LAYER = M5
PDN_STRAP_PITCH = 5.4
IR_DROP_PCT = 1.0

# SCAN
# One chain a clock root, so no chain crosses a domain in mission mode:
# chain 0 receive, chains 1 and 2 line, chain 3 core.
SCAN_CHAIN_PORTS = 0 1 2 3
SCAN_CHAIN_ROOTS = u_clocking.u_rx_bypass.u_mux/Y u_clocking.u_lclk_bypass.u_mux/Y u_clocking.u_lclk_bypass.u_mux/Y core_clk

# EQUIVALENCE
CLOCK_PORTS = lclk64 lclk32 core_clk rx_clk scan_clk
SCAN_OUTPUTS = scan_out
EQUIVALENCE_BOXES =

# PLACEMENT
PLACE_DENSITY = 0.66

# SOURCES AND CONSTRAINTS
RTL_FILES = $(PORT_RTL)
BLACKBOXES =
MACRO_LIB_FILES =
MODE_SDCS = constraints/fcle_port_gfc64.sdc constraints/fcle_port_gfc32.sdc constraints/fcle_port_shift.sdc
MAIN_SDC = constraints/fcle_port_gfc64.sdc
VIEW_SDC = constraints/fcle_port_views.sdc
SYNTH_SDC = constraints/fcle_port_gfc64.sdc
ADDITIONAL_LEFS =
ADDITIONAL_LIBS =
FAST_MACRO_LIBS =
MACRO_HALO = 2

# CLOCK TREE
# Roots: the core clock port, the two source clocks ahead of the mux, the
# outputs of the receive and line bypasses, and those of the bypasses that
# clock the mux's own synchronizers.
CTS_ROOTS = core_clk lclk64 lclk32 \
            u_clocking.u_rx_bypass.u_mux/Y u_clocking.u_lclk_bypass.u_mux/Y \
            u_clocking.u_sync64_bypass.u_mux/Y u_clocking.u_sync32_bypass.u_mux/Y

# GDS
ADDITIONAL_GDS =
GDS_ALLOW_EMPTY =

# scan_clk meets the test bypasses directly, so it gets a buffer at the pin.
CLOCK_PORT_BUFFERS = scan_clk

# No pin needs a hold cell that the port cannot see itself.
HOLD_DELAY_PINS =
HOLD_DELAY_CELL =
