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
starting utilization of 58%. The netlist of RTL revision 4 has 2,843.9 um2 of
cells after the scan swap, so the core needs 4,903.3 um2. The core keeps the
height of 235 rows (63.45 um) that the earlier outlines had, so that the
ports stand where they stood in the top, and is 1,432 sites (77.328 um) wide,
the width that covers the area rounded up to whole sites. The core keeps a
margin of 1.08 um (20 sites, four rows) to the die edge, so the die is
79.488 x 65.61 um, or 5,215.2 um2 against the specification's goal of at most
5,770 um2, and the starting utilization is 57.96%. Revision 5 keeps this
outline. Its netlist has 2,855.2 um2 of cells after the scan swap, which
start at 58.19% of the same core, within the tolerance of one point.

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

The pin placer spaces the pins of each region by the netlist, so a new
netlist moves them. Both levels keep the pins of release 1.2 in order, layer
and shape: ``flow/pins/LEVEL.pins`` holds every signal pin's layer and shape,
and the floorplan stage puts each pin back on that shape after the plan above
has run. The files were first written by ``scripts/freeze_pins.py`` from
release 1.2's hand-off LEFs. Revision 4's narrower outlines move the east
edge of each level, so ``scripts/move_pins_east.py`` wrote the present files
from release 3.0's, with every pin on the east edge moved onto the new edge at
its own height and every other pin where it was.

Signals route on M2 to M5. The grid has rails on M1 and M2 and straps on M5,
0.12 um wide at a pitch of 5.4 um, which are also the partition's supply pins.
The top crosses the partition on M6 and M7. With straps at 10.8 um the placed
port dropped 1.29% of the supply, over its 1% share, so the pitch was halved.

Top
---

The outline holds the top's cells, the 12 SRAMs and the four ports of the
frozen netlist at the starting utilization of 52%, 1.4 times as high as wide,
with a core margin of 2.16 um (40 sites, eight rows). The netlist of RTL
revision 4 has 10,590.7 um2 of cells after the scan swap and 37,714.6 um2 of
macros (12 SRAMs of 16.72 x 84.0 um and four ports of 79.488 x 65.61 um), so
the core needs 92,895 um2. At 1.4 that is 257.634 x 360.72 um in whole sites
and rows (4,771 by 1,336), and the die is 261.954 x 365.04 um: 95,623.7 um2
and 1.3935 high over wide, against the specification's goals of at most
99,800 um2 and 1.35 to 1.45. Revision 5 keeps this outline too, and its
netlist starts at 51.99% of the core. The data flows from the PCS pins on the east
edge through the ports, across the SRAM array and into the top logic to the west, whose
AXI4-Stream pins are on the south edge.

* The ports form a column flush with the core's east edge, port 0 on top and
  port 3 on the core's south edge, 3.51 um apart (2.16 um rounded up to the
  macro grid). The rows between two ports keep only their east 30 um
  (``PORT_GAP_OPEN``), where the PCS pins' buffers stand. In release 2.0 the
  placer also put port 1's configuration registers into the west end of a
  gap, beside the port's west-edge pins, out of reach of every spare group. Starting the column at the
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
* The top logic fills the strip west of the array (about 51 um wide), the
  channels, and the band north of the array and the port column.

The macros need 273 um of the core's 360.72 um height (the port column and
three SRAM rows of 84 um with their gaps), so a band of 87.7 um by the core's
width, 24% of the core, stands north of them. In the routed top of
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
carry ``scan_clk``. The port was closed with its core, line and scan clock
pins arriving together. The top's trunks deliver it to the line and scan
pins ahead of the core pins, by 24 ps at FF on the placement estimate, so
that the port's crossings between core and lclk registers keep hold slack
both ways once the trunks' derates are counted (budgets note, Scan clock
lead).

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
  ``scan_clk`` 24 ps ahead of their ``core_clk`` pins at FF, within 3 ps, on
  the placement estimate.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later release can change
logic by new metal alone, on this release's base layers. Every group holds
the same cells, all from the masters that the flow may use (``DONT_USE``
bars the smallest sizes):

========  ========================  ======  ====================================================
Cell      Master                    Count   Pins
========  ========================  ======  ====================================================
inverter  ``INVx1_ASAP7_75t_R``     3       input on the group's tie-low net, output open
buffer    ``BUFx2_ASAP7_75t_R``     1       input on the tie-low net, output open
NAND2     ``NAND2x1_ASAP7_75t_R``   1       inputs on the tie-low net, output open
NOR2      ``NOR2x1_ASAP7_75t_R``    1       inputs on the tie-low net, output open
AOI22     ``AOI22x1_ASAP7_75t_R``   1       inputs on the tie-low net, output open
OAI22     ``OAI22x1_ASAP7_75t_R``   1       inputs on the tie-low net, output open
XOR2      ``XOR2x2_ASAP7_75t_R``    1       inputs on the tie-low net, output open
flop      ``DFFHQNx1_ASAP7_75t_R``  0 or 1  D on the tie-low net, clock of its region, QN open
tie-low   ``TIELOx1_ASAP7_75t_R``   1       drives ``spare_N_low``
tie-high  ``TIEHIx1_ASAP7_75t_R``   1       drives ``spare_N_high``, for a change that needs a 1
========  ========================  ======  ====================================================

Cells are named ``spare_N_KIND_I`` (``spare_7_nand2_0``, ``spare_7_flop_0``)
and the ties ``spare_N_tie_low`` and ``spare_N_tie_high``, where N numbers
the groups from the southwest corner, row by row. The gates, the ties and
their nets are dont_touch, so that no repair sizes, buffers or removes them.
The flop is left free, since the tree builder stops on a dont_touch sink,
and nothing else touches it: its D is constant and its output open. The
buffer is not one of the hold cells (``HB*``), so the hold-cell count of
``make hold-cells-LEVEL`` is not changed by it, and the measurement names the
spare buffers as such.

Placement
~~~~~~~~~

The spare stage (``flow/spares.tcl``) runs in the place stage after global
placement and the scan stitch and before the port buffers, so that no chain
takes a spare flop and legalization settles the groups with the port
buffers and the repairs. It reads the rows, the macros and the placed
registers from the database and puts the groups where the registers are:

* A grid is laid first. Lines run across the core at about the pitch, half
  a pitch in from its edges, each on the row that it falls in, and every row
  segment on a line gets points spaced evenly at about the pitch. Rows stop
  at the macros' halos, so no point lies over a macro, and points within
  12 um of a port are dropped.
* A grid point is kept only if some register lies nearer to it than to any
  other point, and within the reach (25 um in the port, 40 um at the top).
  At the top this drops the empty band above the macros and the far west of
  the strip.
* Groups are then added one at a time at the legal row point nearest the
  register that lies farthest from any group. A legal point lies on a row
  segment, a half group from its ends and at least 12 um from every port
  with the whole group, so the port channel and the gaps between the ports
  stay clear for the trunk's taps and the ports' pins. Adding stops once
  every register lies within the reach less 5 um, a margin for
  legalization, and the groups make up about 1% of the instances.
* A group left with no register within the reach is dropped, and the
  groups are numbered from the southwest corner, row by row.

A register that no legal point brings nearer is skipped by the adding step.
The stage fails where such a register lies outside a keep-out and beyond
the reach, and reports those inside a keep-out, which the spare check then
fails.

A group's flop takes the clock net of most registers in its region (the
registers nearer to it than to any other group). It joins that net before
the tree is built, so the tree builder gives it a leaf like any register. At
the top the registers' net is the core bypass output, which the clock plan
splits into the SRAM, port and register roots, so the spare flops go with the
registers onto the register root, and the ring's onto the ring tree. A group
whose region holds no register gets no flop. Release 2.0's fixed grid left
25 such groups at the top, in the band and the far west of the strip, and
their flops, on the register root in a first run, drew the tree into empty
rows and spread the top's own registers from 19.9 ps to 28.9 ps of core_clk
skew (gfc64, slow corner).

===============  ==========  =====  ======  =====  ======================
Level            Pitch       Reach  Margin  Share  Keep-out
===============  ==========  =====  ======  =====  ======================
``fcle_port``    21 x 16 um  25 um  5 um    1%     none
``zinnia_fcle``  30 x 30 um  40 um  5 um    1%     12 um around each port
===============  ==========  =====  ======  =====  ======================

Check
~~~~~

``make spare-grid-LEVEL`` runs ``scripts/spare_grid.py --placed`` on the
level's final DEF (``SPARE_GRID_STAGE=3_place.def`` for the placement). It
takes each group at the centre of its placed cells and fails on any of:

* a register, inside a keep-out or not, farther than the reach from every
  group.
* a group with no register within the reach.
* a spare share more than 30% away from 1% of the placed instances.
* too few unused gates of a kind near release 1.2's ECO, within the reach of
  the box of its cone cells, or near D-1's delta of release 2.1 (3 INV, 3
  NOR2 and 1 NAND2), within 25 um of ``send_code`` and ``lrr_sent`` of the
  link controller.

A revision-3 checkout cannot build release 1.2, so its ECO enters as
figures in the level's settings, the box and the kinds of the table below.
``make spare-grid-fault`` sees the check fail on the port's DEF with a reach
1 um under its worst register, without the spare NOR2s, with group 0 moved
off the core, and with groups 0 to 7 alone.

The top's registers in the keep-out round the ports lie in the port channel
and the east ends of the gaps between the ports, within reach of the groups
at the keep-out's edge and in the nearest SRAM channel. Before the gaps lost
their west rows (Top, above), the placer put port 1's configuration
registers up to 20 um into a gap, and the nearest legal point for a group
lay 46 um away.

Derivation
~~~~~~~~~~

The grid and the group were sized on the routed layouts of release 1.2
(after its ECO) and of release 1.1, by ``scripts/spare_grid.py``, which lays
the grid of the settings over a DEF the way the stage does and measures:

* the distance from every register to its nearest group. Every register
  should have one within 25 um in the port and 40 um at the top, a short
  route for a change next to it.
* the groups within that reach of the box that holds release 1.2's ECO cells
  (the cone cells, without the edge buffers), and the gates that they offer.
  A change of that size (27 cone cells in the port, 184 at the top around the
  pool writers) must fit on them. Each cone cell maps onto the spare gate of
  its family with the output inverted (AND onto NAND2, OR onto NOR2, AO onto
  AOI22, OA onto OAI22), and the inversion folds into the next gate of the
  cone, so each kind is counted apart.

The registers' distances are the same on both releases, since the ECO moved
no register. The script reads the grid settings from ``flow/LEVEL.mk`` and
fails where a register outside the keep-out, the ECO's size or one of its
kinds is not covered (at a pitch of 40 um in the port and 35 um at the top).
Its output on release 1.2's release run, with the pitch tried the same in x
and y (``near ECO`` counts the groups within the reach of the ECO's box,
``short`` the kinds that they offer too few of)::

  level fcle_port: core 1.08 1.08 86.83 64.53 um, group of 9 gates and 2 ties, and 1 flop where its region holds a register
  pitch  groups  cells  share  worst register  beyond 25 um  near ECO  gates  short
   15.0      24    288  1.44%       10.6 um          0        16    144  -
   20.0      12    144  0.72%       14.9 um          0         9     81  -
   25.0       9    108  0.54%       17.6 um          0         6     54  -
   30.0       6     72  0.36%       21.2 um          0         4     36  INV, NAND2, AOI22
   35.0       4     48  0.24%       26.0 um         19         2     18  INV, NAND2, AOI22
  eco: 27 cone cells in 1.8 15.4 35.0 38.9 um; 11 groups within 25 um of that box offer 99 gates and 11 flops

  level zinnia_fcle: core 2.16 2.16 265.41 370.71 um, group of 9 gates and 2 ties, and 1 flop where its region holds a register
  pitch  groups  cells  share  worst register  beyond 40 um  near ECO  gates  short
   25.0      97   1126  1.57%       24.3 um          0        35    315  -
   30.0      72    840  1.17%       24.1 um          0        29    261  -
   35.0      61    713  0.99%       25.0 um          0        25    225  INV, NOR2, AOI22, OAI22
   40.0      42    490  0.68%       33.7 um          0        16    144  INV, NAND2, NOR2, AOI22, OAI22
  eco: 184 cone cells in 47.1 103.7 109.8 212.8 um; 29 groups within 40 um of that box offer 261 gates and 28 flops

======  ==============  ==============  ================  ================
Kind    Port cone       Port offered    Top cone          Top offered
======  ==============  ==============  ================  ================
INV     13              33              76                87
BUF     0               11              6                 29
NAND2   6               11              18                29
NOR2    2               11              28                29
AOI22   5               11              27                29
OAI22   1               11              28                29
XOR2    0               11              1                 29
======  ==============  ==============  ================  ================

The top's ECO sets the group. Its cone needs about three inverters for every
other gate, and one of each other kind per group near the pool writers, so
the group holds three inverters and one of each other gate. One flop a group
lets a change add a register bit next to any register. At the top the pitch
of 30 um is the widest whose groups near the pool writers cover the cone,
840 cells or 1.17% of the top's 71,714 placed instances. At 35 um four kinds
run short. The farthest register then lies 24.1 um from a group, well within
the reach, apart from the registers that the placer put into the keep-out.
Of those 1,648 registers in the port channel and the gaps between the ports,
9 in the gap between ports 1 and 2 lie 40 to 46.4 um from a group. The port's reach and ECO would
already be met by 9 groups at 25 um. With the same group, about 1% of its
19,998 placed instances gives 16 groups at 21 by 16 um (0.96%), which puts
every register within 13.2 um.

Release 2.0
~~~~~~~~~~~

In release 2.0 (the release run of ``d718010``) the groups sit on their grid
points after legalization. ``make spares-LEVEL`` counts them on the routed
level, with leakage and power from sign-off's ``power`` check at TT on the
workload, and ``scripts/spare_grid.py --placed`` measures the distances from
the spare cells as placed:

======================================  ================  =================
Figure                                  ``fcle_port``     ``zinnia_fcle``
======================================  ================  =================
groups                                  16                72
gates and ties                          176               792
flops                                   16                49
spare cells, share of placed instances  192 (0.95%)       841 (1.18%)
area, share of cell area                19.4 um2 (0.57%)  80.4 um2 (0.70%)
leakage                                 17.9 nW           75.5 nW
flops' clock power (inside the cells)   17.0 uW           62.5 uW
nearest group, worst register           13.2 um           23.6 um
======================================  ================  =================

Each spare flop hangs on a leaf buffer of a built tree (the same report).
In the port 8 flops are on the line clock, 5 on the receive clock and 3 on
``core_clk``. At the top 47 are on ``core_clk`` and 2 on ``ring_clk``. The
flops' clock power is 0.16% of the port's 10.53 mW and 0.08% of the top's
own 82.98 mW. At the top 21 of the 1,736 registers that the placer put into
the keep-out around the ports lie 40 to 56.0 um from a group. Release 1.2's
ECO still fits on the groups near it, kind by kind, on the placed spares.
The run record Spare cells compares timing, clocks and hold cells with a
build without spares.

.. figure:: ../runs/pictures/fcle_port_spares.png

   The routed port of release 2.0 (``d718010``), drawn by ``make
   spare-picture-fcle_port`` from its final DEF: the 16 spare groups in red
   over the placed cells.

.. figure:: ../runs/pictures/zinnia_fcle_spares.png

   The routed top of release 2.0 (``d718010``), drawn by ``make
   spare-picture-zinnia_fcle`` from its final DEF: the 72 spare groups in red
   in the west strip, the three SRAM channels and the north band, none in
   the port channel. SRAMs and ports in grey-blue.

Revision 4
~~~~~~~~~~

Revision 4's layouts (the run of ``bad6408``) place the groups by the same
rule on the new outlines. The narrower port keeps 14 groups, each owning
registers, and the top keeps 57.

======================================  ================  =================
Figure                                  ``fcle_port``     ``zinnia_fcle``
======================================  ================  =================
groups                                  14                57
spare cells, share of placed instances  168 (0.96%)       684 (0.95%)
area, share of cell area                16.9 um2 (0.56%)  69.0 um2 (0.59%)
leakage                                 15.7 nW           63.8 nW
flops' clock power (inside the cells)   14.3 uW           67.3 uW
nearest group, worst register           16.3 um           23.1 um
worst register in the port keep-out                       32.2 um
registers beyond the reach              0                 0
======================================  ================  =================

The top's groups lie in the SRAM channels (33), the west strip (17), the
north band (4) and on the keep-out's edge (3). Release 1.2's ECO finds 279
gates on the 31 groups near its box for its 184 cells, and D-1's delta, in
the port, finds 63 gates on the 7 groups near its registers (``make
spare-grid-LEVEL``).

.. figure:: ../runs/pictures/zinnia_fcle_spares_4.0.png

   The routed top of revision 4 (``bad6408``), drawn by ``make
   spare-picture-zinnia_fcle``: the 57 spare groups in red among the placed
   cells. SRAMs and ports in grey-blue.

Revision 5
~~~~~~~~~~

Revision 5's layouts (the runs of ``3f2ab14`` and ``fb18b42``) keep revision
4's outlines and pins and place the groups by the same rule. The port keeps
14 groups and the top now has 58, one more in the SRAM channels.

======================================  ================  =================
Figure                                  ``fcle_port``     ``zinnia_fcle``
======================================  ================  =================
groups                                  14                58
spare cells, share of placed instances  168 (0.94%)       696 (0.96%)
area, share of cell area                16.9 um2 (0.55%)  70.2 um2 (0.61%)
leakage                                 15.7 nW           64.9 nW
flops' clock power (inside the cells)   14.7 uW           70.7 uW
nearest group, worst register           16.4 um           23.4 um
worst register in the port keep-out                       31.8 um
registers beyond the reach              0                 0
======================================  ================  =================

The top's groups lie in the SRAM channels (34), the west strip (17), the
north band (4) and on the keep-out's edge (3). Release 1.2's ECO finds 288
gates on the 32 groups near its box for its 184 cells, and D-1's delta, in
the port, finds 54 gates on the 6 groups near its registers (``make
spare-grid-LEVEL``).

.. figure:: ../runs/pictures/zinnia_fcle_spares_5.0.png

   The routed top of revision 5 (``fb18b42``), drawn by ``make
   spare-picture-zinnia_fcle``: the 58 spare groups in red among the placed
   cells. SRAMs and ports in grey-blue.
