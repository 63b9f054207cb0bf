Release 2.1
===========

Release 2.1 of Zinnia-FCLE is commit ``f9911d2``. It is release 2.0
(``d718010``) with two faults of the port's link reset fixed in the metal
layers alone. Release 2.0's routed port is rewired on seven of its spare
gates, with new wires on M1 to M3, so that its base layers and every layer
from V3 up stay as release 2.0 made them, and the top is release 2.0's layout
around four copies of the ECO'd port. The abstract of both levels is release
2.0's, so the chip can take release 2.1 where release 2.0 stood and keep its
base-layer masks. Both ECO configurations were signed off in one run of
``make signoff`` from a clean checkout of that commit, with the sign-off
command's release bars, and the same run built the hand-off folder. The run
is recorded in the run record of release 2.1 (``runs/release_2.1.rst``), and
the ECO itself in the run record Metal-only ECO of release 2.1
(``runs/eco_2.1.rst``).

What changed from release 2.0
-----------------------------

* The link controller, by the patch ``eco/link_reset.patch`` of RTL revision
  2 (specification, Link reset and Change list):

  * LR_RX sends LRR only once flushed and never in the cycle that starts the
    flush. Release 2.0 sent one cycle of LRR when it left ACTIVE on LR, and
    with a frame of the port held on ``m_axis`` its peer then went active
    while the port still flushed and dropped the peer's frames (D-1).
  * A core reset clears the record that LRR was sent, so LR_RX leaves for
    LRR_RX or ACTIVE only after it has sent LRR again, flushed (D-1b).

* The bench has a case for each in the reset_link and reset_core runs. Both
  fail on release 2.0's RTL and port netlists and pass on release 2.1's.
* The ECO kit has a metal-only mode (specification, Functional ECO): the
  delta at the changed registers' D nets, found over every value of their
  support and mapped onto the nearest spares, an edit that changes only the
  pins of its plan, routing of the changed nets with every other net held,
  and a comparison of the layers. Each of its checks is seen to fail in
  ``make signoff``.
* ``make signoff`` builds release 2.0 of both levels from the checkout, makes
  the ECO and signs off the ECO configurations ``fcle_port-eco`` and
  ``zinnia_fcle-eco``, whose ``[frozen]`` holds release 2.0's base layers,
  pins, outline and clock trees at both levels, the port's V3 to M5 and every
  layer of the top. Every project check runs on the ECO'd layouts.
* The review table has the three link-reset faults (D-1, D-1b, D-2) and the
  review of the metal-only plan (MR-1 to MR-5).

Figures
-------

=====================================  ========================  ========================
Figure (release run; 2.0 in brackets)  fcle_port-eco             zinnia_fcle-eco
=====================================  ========================  ========================
Sign-off verdict, release bars         SIGNOFF PASS              SIGNOFF PASS
Cells added, removed, resized, moved   0, 0, 0, 0                0, 0, 0, 0
Nets routed again                      16, on M1 to M3           0
Layers kept                            base layers, V3 to M5     every layer
Spares used, left                      7, 185                    0, 841
Worst setup slack, SS                  +23.7 ps                  +89.1 ps
Worst hold slack, SS, TT and FF        +6.5 ps                   +5.0 ps
Flat timing, worst setup and hold                                +81.8 ps, +2.3 ps
Hold cells (limit)                     341 (410)                 479 (1,148)
Power, workload at TT                  10.53 mW                  125.08 mW
Abstract against release 2.0           equal                     equal
=====================================  ========================  ========================

No figure moved from release 2.0 by more than 0.1 ps or 0.01 mW, and every
other target is met again as in release 2.0: insertion, skew, utilization,
channels, SLVT share, the IR split (0.20% and 0.95%), the rate switch (no
phase under 588 ps, 5.00 lclk32 cycles, 5.39 with the SDF), the line rate
(99.94%), coverage (98.1% of lines, 96.5% of branches) and mutants (top
96.7% of all and 80.0% of control, port 86.7% and 85.0%). The README's table
gives each figure with its source, and the run record of the ECO the slack
of every mode at SS, TT and FF before and after.

Known weaknesses
----------------

* D-2 is open. A port that ends a link reset from LR_RX with a frame waiting
  sends the frame's SOF right behind LRR, and a peer that leaves LRR_RX on
  IDLE alone, as the specification's table says and a port of this design
  does, drops the frame and its credit until the next link reset. Every fix
  tried changes a D net with wires on V3 and above, so it needs a
  base-layer revision. ``make lrr-fill-case`` runs its case and fails on
  release 2.0 and 2.1 alike, and the release run counts it as its one failed
  step.
* A core reset that comes after the port has entered LRR_RX still lets it
  send IDLE before it is flushed again. It has no bench step yet.
* The unchanged top's DEF has a first comment line naming the start
  database, because sign-off's frozen check refuses a final layout whose
  file equals the start's.
* The weaknesses of release 2.0 stand: thin hold margins by design (+5.0 ps
  at the top, +2.3 ps flat), control mutants of the top at 80.0%, 21 top
  registers 40 to 56 um from a spare group, and an SRAM with a typical view
  and an empty GDS cell.
