Floorplan
=========

Both levels are floorplanned by the stage scripts in ``flow/``. The outline of
each level follows from its synthesized netlist, and macros, pins, the power
grid and the scan chains are placed by the data flow, with every object found
by query. The settings of a level are in ``flow/LEVEL.mk``.

Port partition
--------------

The outline holds the cells, scan flops counted, at the starting utilization
of 58%. Its height over width is 0.74, so that four ports stack on the top's
east edge with room to spare. The core keeps a margin of 1.08 um (four rows)
to the die edge. The first synthesis gave 2,789 um2 of cells after the scan
swap, so the core is 80.6 x 59.7 um and the die 82.8 x 61.8 um, smaller than
the plan's estimate of 100 x 74 um.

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

The outline holds the top's cells, the 12 SRAMs and the four ports at the
starting utilization of 52%, 1.4 times as high as wide, with a core margin of
2.16 um. The first synthesis gave 10,496 um2 of cells after the scan swap and
37,327 um2 of macros (16,854 of SRAM and four ports of 5,118), so the core is
256.3 x 358.8 um and the die 260.7 x 363.2 um. The data flows from the PCS pins on the east edge through the ports,
across the SRAM array and into the top logic to the west, whose AXI4-Stream
pins are on the south edge.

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
* The top logic fills the strip west of the array (about 49 um wide) and the
  space north of the array and the port column (about 100 um high).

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
* the SRAM clock pins lead the top's registers by 40 ps (DR-10), and
* in shift, the scan, ``lclk64`` and ``lclk32`` pins of the ports receive
  ``scan_clk`` within 12 ps of their ``core_clk`` pins.
