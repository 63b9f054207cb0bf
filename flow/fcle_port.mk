# FLOORPLAN
# The outline is fixed at RTL freeze. It is the one that 58% of the core
# gave for revision 4's netlist, 2,843.9 um2 of cells with the scan flops,
# at the height of the earlier outlines: a core of 77.328 x 63.45 um (1,432
# sites by 235 rows), inside a margin of 1.08 um (20 sites, 4 rows), so the
# die is 79.488 x 65.61 um = 5,215.2 um2. CORE_UTILIZATION stays as the
# target that the floorplan check compares.
CORE_UTILIZATION = 58
DIE_AREA = 0 0 79.488 65.61
CORE_AREA = 1.08 1.08 78.408 64.53
MACRO_HALO = 2

# Routing stops at M5, so the top crosses the port on M6 and M7.
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M5
PIN_LAYER_SIDES = M4
PIN_LAYER_ENDS = M5
# Every signal pin where release 1.2 placed it, with the east edge's pins on the new edge.
PIN_PLACEMENT = flow/pins/fcle_port.pins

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

# SPARE CELLS
# Groups of gates, ties and a flop on the points of a 21 by 16 um grid that
# registers lie near, and more beside the farthest registers, until every
# register has one within 20 um and the groups make about 1% of the
# instances (floorplan note, Spare cells).
SPARE_PITCH = 21 16
SPARE_GATES = INVx1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
              AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1
SPARE_FLOPS = 1
SPARE_KEEPOUT =
export SPARE_REACH = 25
export SPARE_MARGIN = 5  # for legalization
export SPARE_SHARE = 1.0

# Release 1.2's ECO, the change that the groups were sized for: its cone
# cells' box in um and their kinds, from its routed port. D-1's delta of
# release 2.1, on the registers that it changed (Metal-only ECO of release 2.1).
SPARE_ECO_BOX = 1.8 15.4 35.0 38.9
SPARE_ECO_CONE = INV 13 NAND2 6 NOR2 2 AOI22 5 OAI22 1
SPARE_DELTA_REGISTERS = u_link_ctrl.send_code u_link_ctrl.lrr_sent
SPARE_DELTA = INV 3 NOR2 3 NAND2 1

# HOLD MARGINS
# Derived in the budgets note from the difference between the flow's wires
# and sign-off's extraction, measured endpoint by endpoint on the routed port.
# Shift adds the 6.5 ps by which flat timing found the port's shift paths
# worse than the port alone.
HOLD_MARGIN = 12
ECO_HOLD_MARGIN = 10
HOLD_TRIM_MARGINS = gfc64 3 gfc32 3 shift 10
# Sign-off's measurement fails above this many hold cells on the routed level:
# half the count of the first release.
HOLD_CELL_LIMIT = 410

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
HOLD_DELAY_PORTS =
HOLD_DELAY_CELL =
