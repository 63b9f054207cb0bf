Floorplan
=========

Both levels are floorplanned by the stage scripts in ``flow/``. The outline of
each level was fixed at RTL freeze as die and core coordinates in
``flow/LEVEL.mk`` (``DIE_AREA``, ``CORE_AREA``), so a new netlist cannot move
it, and utilization is measured against it. Macros, pins, the power grid and
the scan chains are placed by the data flow, with every object found by query.

Port partition
--------------

The outline holds the cells of the frozen netlist, scan flops counted, at the
starting utilization of 58%, with a height over width of 0.74 so that four
ports stack on the top's east edge with room to spare. The frozen netlist has
3,154.9 um2 of cells after the scan swap, so the core needs 5,439.5 um2. At
0.74 that is 85.75 x 63.45 um, rounded up to whole sites (0.054 um) and rows
(0.27 um): 1,588 sites by 235 rows. The core keeps a margin of 1.08 um (20
sites, four rows) to the die edge, so the die is 87.912 x 65.61 um, or
5,767.9 um2 against the specification's goal of at most 5,770 um2.

The PCS buses face the top's east edge and the core-side buses face the SRAM
array to the west. Clocks, resets and test pins sit at the southwest corner,
where the top's clock trunk arrives. ``rx_clk`` enters with its bus.

======================================  =====  =================================
Ports                                   Layer  Place
======================================  =====  =================================
``rx_*``, ``rx_clk``, ``rx_rst_n``      M4     east side, upper half
``tx_*``, ``pcs_tx_clk``                M4     east side, lower half
core side (``rxq_``, ``txq_``,          M4     west side, above the corner
``cfg_``, ``sts_``, ``rdy_count``,
``flush_``, ``core_srst_n``)
clocks, ``link_rst_n``, test pins       M4     west side, lowest 20% of the edge
======================================  =====  =================================

Signals route on M2 to M5. The grid has rails on M1 and M2 and straps on M5,
0.12 um wide at a pitch of 5.4 um, which are also the partition's supply pins.
The top crosses the partition on M6 and M7. With straps at 10.8 um the placed
port dropped 1.29% of the supply, over its 1% share, so the pitch was halved.

Top
---

The outline holds the top's cells, the 12 SRAMs and the four ports of the
frozen netlist at the starting utilization of 52%, 1.4 times as high as wide,
with a core margin of 2.16 um (40 sites, eight rows). The frozen netlist has
10,507.0 um2 of cells after the scan swap and 39,925.4 um2 of macros (12
SRAMs of 16.72 x 84.0 um and four ports of 87.912 x 65.61 um), so the core
needs 96,993 um2. At 1.4 that is 263.25 x 368.55 um in whole sites and rows
(4,875 by 1,365), and the die is 267.57 x 372.87 um: 99,768.8 um2 and 1.394
high over wide, against the specification's goals of at most 99,800 um2 and
1.35 to 1.45. The data flows from the PCS pins on the east edge through the
ports, across the SRAM array and into the top logic to the west, whose
AXI4-Stream pins are on the south edge.

* The ports form a column flush with the core's east edge, port 0 on top and
  port 3 on the core's south edge, 2.16 um apart. Starting the column at the
  south edge keeps the trunk from the southwest clock corner to port 0, the
  farthest, as short as the port order allows (about 375 um of Manhattan
  distance to its clock pins).
* The SRAMs form an array of four columns and three rows west of the port
  column, all in R0, so their pins (west edge, M4) face the logic. Each SRAM
  has a 12 um channel on its west side for its input and output registers,
  and a 12 um channel separates the array from the port column for the
  registers of the ports' core-side buses. Rows are 4.32 um apart.
* The transmit banks take the bottom row, next to the south edge and the
  ``s_axis_`` pins. The pool banks take the two rows above.
* The top logic fills the strip west of the array (about 49 um wide), the
  channels, and the band north of the array and the port column.

The macros need 273 um of the core's 368.55 um height (the port column and
three SRAM rows of 84 um with their gaps), so a band of 95.6 um by the core's
width, 26% of the core, stands north of them. In the routed top of
``1b75f8b`` it holds 3,902 of the 73,230 placed cells (5%), since the placer
pulls the logic to the SRAM pins, the port pins and the south edge. We keep
the band in the north on purpose:

* The outline is fixed by the specification's goals on area and height over
  width, so the whitespace can only move, not shrink.
* The AXI4-Stream pins are on the south edge and every clock enters at the
  southwest corner. Macros stacked from the south edge keep the trunk to the
  ports and the SRAM roots short. With the band below the macros, the trunk to
  every port and the SRAM clock paths would be about 96 um longer, which is
  insertion delay and skew across the ports.
* The band between macros would give channels that nothing needs. Each port's
  PCS pins leave eastward straight to the die edge, the top routed with no
  global-route overflow (``runs/top_clocks_and_route.rst``), and wider SRAM row
  gaps would stretch the bank buses that run north and south in the register
  channels.
* The ring pins sit on the west edge's upper half, so the ring node uses the
  band, and the rest is reserve for ECO cells at low density.

.. figure:: ../runs/pictures/zinnia_fcle_placed_band.png

   Cell density of the placed top of ``1b75f8b`` in 1 um bins, drawn by
   ``scripts/density_picture.py`` from its placed DEF: ports (red) on the
   east edge, the SRAM array (green) west of them, logic (grey to white) in
   the west strip and the channels, and the north band nearly empty.


=========================================  =====  =====================================
Ports                                      Layer  Place
=========================================  =====  =====================================
``pcsN_*`` of port N, ``pcsN_rx_clk``      M6     east edge, level with port N
``s_axis_*``, ``m_axis_*``                 M7     south edge, under the logic and array
``ring_in_*``, ``ring_out_*``              M6     west edge, upper half
clocks, resets, ``test_mode``, scan ports  M6     west edge, lowest 30 um
=========================================  =====  =====================================

Signals route on M2 to M7. The grid adds M5 and M6 straps at 5.4 um and M7
straps at 10.8 um to the rails. The SRAMs' supply pins on M4 join the M5
straps above them, and the ports' M5 straps join the top's M6 straps. With
straps at twice these pitches, sign-off's static drop on the workload was
2.18% (VDD) and 2.03% (VSS), over the top's 2% share, so the pitches were
halved.

Scan
----

Synthesis maps every flop to DFFHQN. The floorplan stage swaps each flop on
a clock that test mode bypasses to ``scan_clk`` for SDFH of the same size.
The first stages of synchronizers stay plain, so that each feeds only its
second stage, and so do the mux-control flops on ``lclk64`` and ``lclk32``,
which ``scan_clk`` does not reach. After the first global placement each
chain is stitched by place, in a snake over 5 um bands, from the scan flops
of one clock root, so that no chain crosses a domain in a functional mode.
SDFH has only QN, so every flop on a chain inverts the shifted bit. Since
no chain changes clock, none needs a lockup latch. In shift, all clock roots
carry ``scan_clk``, and the top's trunk delivers it to each port's core,
line and scan clock pins within a few picoseconds of each other, as the port
was closed with them arriving together.

=====  ===========================  ==================================
Chain  Level                        Clock root
=====  ===========================  ==================================
0      port                         receive clock bypass output
1, 2   port                         lclk bypass output, halves of one snake
3      port                         ``core_clk``
16-18  top                          ``core_clk`` bypass output, thirds of one snake
19     top                          ``ring_clk`` bypass output
=====  ===========================  ==================================

Bits 0 to 15 of ``scan_in`` and ``scan_out`` at the top are the ports' chains,
four a port.

Clock trees
-----------

Each level builds one tree per root net, in SLVT buffers, which the rest of
the flow leaves out. In the port the roots are the clock ports and the
outputs of the receive, line and synchronizer bypasses, so the line tree
starts after the glitch-free mux and the test bypass and serves both periods.
Trees are not built from ``scan_clk`` through a bypass.

At the top a trunk of BUFx16f repeaters (SLVT) carries ``core_clk``,
``lclk64``, ``lclk32`` and ``scan_clk`` from the southwest corner:

* The core and ring bypasses stand at the clock pins, and each clock input
  that meets a bypass has a buffer at its pin.
* Two repeaters run east along the south edge in the channels west of the
  SRAM columns, and a riser at the foot of the port channel drives one tap
  beside each port's clock pins. No port is more than four stages from the
  corner. The trunk's wires are kept to M6 and M7.
* The top's registers and the SRAM clock pins hang on root buffers of their
  own behind the core bypass, each with a tree from the tree builder.

After the trees are built, delay cells go in front of the roots that are
early, each chosen by trial, until:

* the ports' core registers (the trunk's arrival at the pin plus the port's
  own mean insertion) and the top's registers agree within 12 ps in gfc64 at
  the slow corner,
* the SRAM clock pins lead the registers that drive them by 80 ps, with
  delay in front of a late root that carries the ports' trunk and the top's
  registers where the SRAM tree alone leads by less (DR-10; budgets note,
  SRAM clocks), and
* in shift, the scan, ``lclk64`` and ``lclk32`` pins of the ports receive
  ``scan_clk`` within 12 ps of their ``core_clk`` pins.
