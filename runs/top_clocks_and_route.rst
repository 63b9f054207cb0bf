Top clocks and routing
======================

Pin access
----------

The first detailed route of the top stopped before its first iteration::

   [ERROR DRT-0073] No access point for u_port0/rxq_valid (fcle_port). 3198 pins
   have none (fakeram_256x128/addr_in[0] N: 8, ...

The floorplan had snapped the SRAM and port origins to the row height and
the site width alone. Their pins lie on M4 (SRAMs and the ports' sides) and
M5 (the ports' ends), whose tracks have a 0.048 um pitch, so an origin such
as y = 206.28 um put every pin of port 0 half a track off. The origins now
snap to a grid common to rows, sites and both track pitches (2.16 um north
to south, 0.432 um east to west), each SRAM column rounded east so that no
channel grows past 12 um. The next detailed route ended with no violation
after 11 s.

Trunk and balancing
-------------------

The top's clocks enter at the southwest corner. A trunk of SLVT BUFx16f
repeaters carries ``core_clk``, ``lclk64``, ``lclk32`` and ``scan_clk`` east
along the south edge and fans out from a riser at the foot of the port
channel to a tap beside each port's clock pins. The top's registers and the
SRAMs each hang on their own root buffer behind the core bypass, and a
balancing step puts delay cells in front of whichever root is early: the
ports' core registers (trunk arrival at the pin plus the port's own mean
insertion of 99 ps) against the top's registers, and the SRAM clock pins
40 ps ahead of the registers, as DR-10 asks.

Three faults of the first trunk were found in its reports:

* The placer had put the core bypass among its loads, so the trunk started
  with a long wire back to the corner. The first trunk buffer's input saw
  155 ps at SS. The bypasses now stand at the clock pins.
* A chain of taps up the port channel gave port 0 seven stages. The riser
  now feeds four taps, so no port is more than four stages from the corner.
* The balancing step read arrivals from pin properties, which give the worst
  over all six scenes (351 ps at ``u_port0/core_clk`` where the gfc64 slow
  scene has 245 ps). It now reads the timer's report of the gfc64 slow scene.
  With whole delay cells (one HB1 adds about 55 ps in front of a root) the
  first corrected version overshot back and forth for six rounds and left
  the SRAMs 9 ps ahead. Each cell is now tried and taken out again unless it
  brings the gap closer to zero.

=============================  ==========  ==========  ============
Stage, gfc64 SS (commit)       Registers   SRAMs       Port regs
=============================  ==========  ==========  ============
Bypass among loads (b4a7779)   418.5 ps    387.0 ps    425.7 ps
Bypass at the pins (5d39b8c)   328.0 ps    287.4 ps    340.6 ps
=============================  ==========  ==========  ============

The figures of the first row come from the pin properties, so they overstate
the gfc64 slow scene.

Shift across the boundary
-------------------------

Flat timing of the first routed top found hold misses in shift inside the
ports (-19.3 ps at FF), from ``u_tx_fifo.rd_up`` on the line clock to its
synchronizer on ``core_clk``::

   75 ps apart at FF: scan_tap_u_port1/Y 107.5 ps, core_tap_u_port1/Y 182.7 ps

In shift every clock pin of a port carries ``scan_clk``, and the port was
closed with all of them arriving together, but at the top the core trunk
passes the core bypass and the scan trunk did not. The scan trunk now starts
behind the ``scan_clk`` buffer, where the bypass takes ``scan_clk`` too, and
the balancing step matches the scan, ``lclk64`` and ``lclk32`` trunks to the
core trunk in shift. The ports' pins then receive ``scan_clk`` within 6 ps
of each other at SS. The same run's sign-off had found the port's view
hiding a related miss (``u_port2/cfg_ack`` into the top's synchronizer,
-9.2 ps in shift at FF), which the matched trunks also closed.

Sign-off also found the 28 trunk nets without parasitics at every corner:
each net had the name of the buffer that drives it, and the names now
differ.

Results
-------

Flat timing of ``f31ace0`` still missed hold in shift at FF on each port's
receive reset synchronizer::

   Startpoint: pcs0_rx_rst_n (input port clocked by scan_clk)
   Endpoint: u_port0/u_rx_reset.stage2$_DFF_PN0_
   -12.90   slack (VIOLATED)

The port's timing view carries no removal check for its asynchronous
resets, so neither the top's flow nor sign-off of the top sees this path.
Commit ``2956cbb`` puts an HB2 delay cell in front of each port's
``rx_rst_n`` pin before the clock tree and keeps it.

===============================  =============  =============  =============
Figure                           ``4814811``    ``f31ace0``    ``2956cbb``
===============================  =============  =============  =============
Sign-off verdict                 FAIL           FAIL, size     FAIL, size
Setup, gfc64 SS (sign-off)       +55.0 ps       +46.7 ps       +57.3 ps
Hold, worst corner (sign-off)    +12.8 ps       +5.9 ps        +12.9 ps
Static drop, VDD (sign-off)      2.18%          0.77%          0.77%
Flat hold, shift FF              -15.9 ps       -12.9 ps       +2.0 ps
Core_clk skew within the top                    56.5 ps        72.7 ps
Worst lclk insertion at SS                      430 ps         424 ps
===============================  =============  =============  =============

The run of ``4814811`` failed structure, crossings and the static drop,
which ``f31ace0`` mended (see the power record for the drop). The run of
``f31ace0`` failed only size, which stays open, and levels, because the
port's own sign-off run in ``build/signoff`` had judged an earlier copy of
the port's GDS; with the run of ``4814811`` in its place, ``--only levels``
passes. The run of ``2956cbb`` likewise failed only size and levels, the latter
because its toml read the port's GDS from another folder; ``--only levels``
with the same bytes where the port's run had judged them passes. The flow's
own extraction of ``2956cbb`` read +48.7 ps setup and +12.1 ps hold.
