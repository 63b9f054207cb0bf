# FLOORPLAN
# The outline is fixed at RTL freeze, long north to south. It is the one
# that 52% of the core gave for revision 4's netlist, 10,590.7 um2 of cells
# and 37,714.6 um2 of SRAMs and ports, at a height over width of 1.4: a core
# of 257.634 x 360.72 um (4,771 sites by 1,336 rows), inside a margin of
# 2.16 um (40 sites, 8 rows), so the die is 261.954 x 365.04 um =
# 95,623.7 um2, 1.3935 high over wide. CORE_UTILIZATION stays as the target
# that the floorplan check compares.
CORE_UTILIZATION = 52
DIE_AREA = 0 0 261.954 365.04
CORE_AREA = 2.16 2.16 259.794 362.88
MACRO_HALO = 1.0

# The SRAM array lies between the top logic and the port column, four
# columns of three, with a register channel west of each SRAM.
SRAM_COLUMNS = 4
SRAM_CHANNEL = 12.0
SRAM_ROW_GAP = 4.32
PORT_GAP = 2.16
PORT_CHANNEL = 12.0
PORT_GAP_OPEN = 30.0  # east end of each gap, for the PCS buffers
TX_SRAM_PATTERN = *tx*

MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
PIN_LAYER_SIDES = M6
PIN_LAYER_ENDS = M7
# Every signal pin where release 1.2 placed it, with the east edge's pins on the new edge.
PIN_PLACEMENT = flow/pins/zinnia_fcle.pins

# POWER GRID
PDN_TOP_LAYER = M7
PDN_STRAP_PITCH = 5.4
IR_DROP_PCT = 2.0

# SCAN
# The top's own chains: three on core_clk and one on ring_clk, each behind
# its test bypass. Bits 0 to 15 belong to the ports.
SCAN_CHAIN_PORTS = 16 17 18 19
SCAN_CHAIN_ROOTS = u_core_bypass.u_mux/Y u_core_bypass.u_mux/Y u_core_bypass.u_mux/Y u_ring_bypass.u_mux/Y

# EQUIVALENCE
CLOCK_PORTS = core_clk lclk64 lclk32 ring_clk scan_clk pcs0_rx_clk pcs1_rx_clk pcs2_rx_clk pcs3_rx_clk
SCAN_OUTPUTS = scan_out
EQUIVALENCE_BOXES = fcle_port fakeram_256x128
EQUIVALENCE_MODELS = tb/models/fakeram_256x128.sv
EQUIVALENCE_UNDEFINED = none

# PLACEMENT
PLACE_DENSITY = 0.60

# SPARE CELLS
# Groups on the points of a 30 um grid that registers lie near, in the west
# strip and the SRAM channels, and more beside the farthest registers, until
# registers have one within 35 um and the groups make about 1% of the
# instances (floorplan note, Spare cells). No group lies within 12 um of a
# port, so the port channel stays clear for the trunk's taps and the ports'
# pins.
SPARE_PITCH = 30 30
SPARE_GATES = INVx1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
              AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1
SPARE_FLOPS = 1
SPARE_KEEPOUT = fcle_port 12
export SPARE_REACH = 40
export SPARE_MARGIN = 5  # for legalization
export SPARE_SHARE = 1.0

# Release 1.2's ECO around the pool writers: its cone cells' box in um and
# their kinds, from its routed top.
SPARE_ECO_BOX = 47.1 103.7 109.8 212.8
SPARE_ECO_CONE = INV 76 BUF 6 NAND2 18 NOR2 28 AOI22 27 OAI22 28 XOR2 1

# HOLD MARGINS
# Derived in the budgets note from the difference between the flow's wires
# and sign-off's extraction, measured endpoint by endpoint on the routed top.
HOLD_MARGIN = 16
ECO_HOLD_MARGIN = 9
HOLD_TRIM_MARGINS = gfc64 6 gfc32 6 shift 9
# Sign-off's measurement fails above this many hold cells on the routed level:
# half the count of the first release.
HOLD_CELL_LIMIT = 1148

# SOURCES AND CONSTRAINTS
RTL_FILES = $(TOP_RTL)
BLACKBOXES = fcle_port
MACRO_LIB_FILES = $(SRAM_LIB) $(BUILD)/fcle_port/fcle_port_slow.lib
MODE_SDCS = constraints/zinnia_fcle_gfc64.sdc constraints/zinnia_fcle_gfc32.sdc constraints/zinnia_fcle_shift.sdc
MAIN_SDC = constraints/zinnia_fcle_gfc64.sdc
VIEW_SDC = constraints/zinnia_fcle_gfc64.sdc
SYNTH_SDC = constraints/zinnia_fcle_gfc64.sdc
ADDITIONAL_LEFS = $(SRAM_LEF) $(BUILD)/fcle_port/fcle_port.lef
ADDITIONAL_LIBS = $(SRAM_LIB) $(BUILD)/fcle_port/fcle_port_slow.lib
FAST_MACRO_LIBS = $(SRAM_LIB) $(BUILD)/fcle_port/fcle_port_fast.lib

# GDS
# The SRAM model has an abstract only, so its cell stays empty in the merge.
ADDITIONAL_GDS = $(BUILD)/fcle_port/final.gds
GDS_ALLOW_EMPTY = fakeram_.*

# CLOCK TREE
# The register trees grow from the ring bypass here; the core bypass feeds
# the trunk, the SRAMs and the registers through roots that the level's
# clock plan makes. Trunk repeaters are SLVT.
CTS_ROOTS = u_ring_bypass.u_mux/Y
TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
CLOCK_BALANCE_TOLERANCE = 12
# The SRAMs lead the registers that drive their pins, the launch side of
# their 50 ps hold checks, by 80 ps at SS, about 50 ps at FF: the top of the
# 30 to 50 ps that the design review asks (DR-10) at the hold corner. The
# write paths into the SRAMs had 407 ps of setup slack at SS in the routed
# top, so setup does not bound the lead. The SRAM tree alone leads by about
# 50 ps, so the balancing delays the ports and registers behind the late
# root for the rest (budgets note, SRAM clocks).
SRAM_CLOCK_LEAD = 80
# In shift the line and scan trunks lead the core trunk at the port pins, at
# FF on the placement estimate, by half the difference of the port's own
# worst crossing hold slacks (about 47 ps from lclk to core and 11 ps from
# core to lclk) plus what the routed trunks lose against the estimate at the
# farthest port, 18 + 6 ps (budgets note, Scan clock lead). The finer
# tolerance keeps the lead within a few ps of that.
LINE_TRUNK_LEAD = 24
LINE_TRUNK_TOLERANCE = 3
PORT_CORE_LATENCY = $(shell awk '$$1 == "core_clk" {print $$2}' $(BUILD)/fcle_port/reports/clock_latency.txt 2>/dev/null)

# The clocks that meet the test bypasses get a buffer at the pin.
CLOCK_PORT_BUFFERS = core_clk ring_clk scan_clk
CLOCK_DELAY_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R \
                    BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_SL

# PICTURE
PICTURE_HIDE = Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7
PICTURE_RESOLUTION = 0.5

# HOLD BEHIND PORT VIEWS
# The port's timing view carries no removal check for its receive reset, and
# flat timing found the reset synchronizers 13 ps short in shift at FF, so
# each port's rx_rst_n pin gets a delay cell.
HOLD_DELAY_PINS = u_port0/rx_rst_n u_port1/rx_rst_n u_port2/rx_rst_n u_port3/rx_rst_n
# The ring outputs are timed against the mean arrival of scan_clk in shift.
# Flat timing counts the ports' registers in that mean, which puts it about
# 10 ps later than the top alone sees it, and found ring_out_start 2.5 ps
# short at FF, so each ring output's port buffer gets a delay cell too.
HOLD_DELAY_PORTS = ring_out_start ring_out_data[*]
HOLD_DELAY_CELL = HB2xp67_ASAP7_75t_R
