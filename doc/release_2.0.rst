Release 2.0
===========

Release 2.0 of Zinnia-FCLE is commit ``d718010``. It is a base-layer
revision of release 1.2 (``0c6d2ad``): the functional ECO of release 1.2 is
folded into the RTL, the RTL defects that the ECO left are fixed, and both
levels are laid out anew with spare cells, so that later changes can be made
in the metal layers alone. The abstract of both levels is release 1.2's, so
the chip can take release 2.0 where release 1.2 stood. Both levels were
signed off with their own configurations in one run of ``make signoff`` from
a clean checkout of that commit, with the sign-off command's release bars,
and the same run built the hand-off folder. The run is recorded in the run
record of release 2.0 (``runs/release_2.0.rst``), and the revision itself in
the run record RTL revision 2 and spare cells (``runs/revision_2.0.rst``).

What changed from release 1.2
-----------------------------

* RTL revision 2, frozen at ``4ce788f`` (specification, Change list). Release
  1.2's patch is part of ``rtl/`` and ``tb/`` as it stood, so ``m_axis``
  behaves as in release 1.2. The top's four reads past an array's end (the
  pool's slot table, the three-entry queues of the pool writers and of the
  receive stream, the register bridge's discard counters) return values that
  the RTL defines, none of which changes reachable behaviour, and the top's
  equivalence proof runs with undefined values no longer free.
* Spare cells at both levels (floorplan note, Spare cells): groups of nine
  gates, a tie-high and a tie-low cell and, where the region holds
  registers, one flop, on a grid of 21 x 16 um over the port's core and of
  30 x 30 um over the top's logic rows. The spare stage runs in the place
  stage after the scan stitch and before the port buffers.
* The abstract of release 1.2: die, core, macro places, power grid and clock
  plan were already fixed, and every signal pin is now put back on the shape
  that release 1.2's LEF gives it (``flow/pins/``), since the pin placer had
  moved most pins for the new netlist. ``make abstract-compare`` checks the
  LEFs against release 1.2's.
* The ECO kit (``eco/``) takes the patch and the start build as make
  variables and keeps spare cells, and release 1.2's patch, ECO
  configurations and 1.2-only targets left main (specification, Functional
  ECO). ``make signoff`` and CI run the levels' own configurations.
* The routed stage sends a mode that the hold-cell trim left under its
  margin back to the routed repair (budgets note, Hold margins).
* The sign-off run also writes the rate-switch logs into the build folder,
  counts and draws the spares, checks the abstract comparison on a broken
  LEF, and reads every figure of the integration notes from its own
  reports (``make integration-figures``).
* The review table has the plan's four faults (RR-1 to RR-4) and one found
  while building (RR-5, the moving pins).

Figures
-------

=====================================  ========================  ========================
Figure (release run; 1.2 in brackets)  fcle_port                 zinnia_fcle
=====================================  ========================  ========================
Sign-off verdict, release bars         SIGNOFF PASS              SIGNOFF PASS
Worst setup slack, SS                  +23.7 ps [+33.7]          +89.1 ps [+59.1]
Worst hold slack, SS, TT and FF        +6.5 ps [+2.5]            +5.0 ps [+4.5]
Flat timing, worst setup (SS)                                    +81.8 ps [+61.1]
Flat timing, worst hold (FF)                                     +2.3 ps, gfc32 [+0.8, shift]
Hold cells (limit)                     341 [346] (410)           479 [610] (1,148)
Placed instances                       20,105 [19,998]           71,552 [71,714]
Cell area                              3,371.5 um2 [3,373.0]     11,473.1 um2 [11,465.9]
Power, workload at TT                  10.53 mW [10.51]          125.08 mW [125.81]
Spare cells                            192 in 16 groups          841 in 72 groups
Abstract against release 1.2           equal                     equal
=====================================  ========================  ========================

Every other target is met again: insertion (core_clk 359.2 ps, lclk
459.8 ps, rx_clk 173.1 ps at SS), skew (core_clk 22.4 ps among the top's
registers, 5.6 ps in each port; lclk 8.0 ps; rx_clk 5.3 ps), utilization at
the floorplan (57.91% and 51.98%), channels (11.79 um), SLVT share (1.21%,
1.55%, flat 1.37%), the IR split (0.20% and 0.95%), the rate switch (no phase
under 588 ps, 5.00 lclk32 cycles, 5.39 with the SDF), the line rate
(99.94%), coverage (98.1% of lines, 96.5% of branches) and mutants (top
96.7% of all and 80.0% of control, port 86.7% and 85.0%). The README's table
gives each figure with its source, and the run record of the revision the
slack of every mode at SS, TT and FF before and after.

Known weaknesses
----------------

* Control mutants of the top fell to 80.0% (85.0% in release 1.2), over
  the bar of 70%. One survivor is new, in the pool writer's prediction of a
  free staging entry, and is equivalent inside the receive pool; a unit
  bench of one writer kills it (run record of the revision). The others are
  release 1.1's survivors with their reasons in the bench record.
* The port's worst setup slack fell by 10 ps, to +23.7 ps, with the new
  synthesis and layout of RTL revision 2.
* Hold margins stay thin by design: +5.0 ps at the top in shift at FF and
  +2.3 ps in flat timing.
* At the top 21 registers in the keep-out around the ports lie 40 to 56 um
  from the nearest spare group, beyond the 40 um reach, since no group is
  placed within 12 um of a port.
* The spare flops of the top reshaped its register clock tree; in trial
  builds they cost 5 to 20 ps of setup on the flow's extraction (run record
  Spare cells). Release 2.0 still gains 30 ps at the top.
* The SRAM has a typical timing view only and an empty GDS cell, as before.
* The ECO kit of the release commit closed a combinational loop in a trial
  ECO on release 2.0's port: its search for a nearer copy of a start signal
  walked through the new cone's own inverters. The proof caught it, and
  ``0ba3b5e`` fixes the kit after the release commit; the release's layouts
  do not depend on it. Mapping a cone onto the spares is not part of the kit
  yet.
* The first release run of release 2.0 (``b6a24fe``) failed sign-off's
  ``record`` check at the top, since the new layout moved the setup slack
  and the wire length by more than 2% of the recorded figures. The recorded
  figures were renewed from that layout (``d718010``), and the release run
  was repeated.
