Metal-only ECO of release 2.1
=============================

Release 2.1 is release 2.0's routed port with two link-reset faults fixed on
its spare cells, on M1 to M3 alone, and release 2.0's routed top unchanged
around four copies of it. The figures below come from the release run of
release 2.1 (``runs/release_2.1.rst``) and, for release 2.0, from its release
run (``runs/release_2.0.rst``), unless a line names another run.

The defects
-----------

* D-1. A port that receives LR while active loads ``send_code`` with LRR for
  its first LR_RX cycle, because ``flushed`` still reads 1 from the last link
  reset (``flush_again`` is set on the same edge by ``flush_start``). The
  next cycle it sends LR while it waits for the flush, but ``lrr_sent`` is
  already set. When the peer answers with LRR, the port moves to LRR_RX and
  sends IDLE before it is flushed, so the peer goes active with full credit
  while the port drops its frames.
* D-1b. A core reset during a link reset voids a finished flush, but
  ``lrr_sent`` stays set. LR_RX still leaves for LRR_RX on the peer's LRR,
  and LRR_RX sends IDLE, so the peer may go active before the port is
  flushed again.
* D-2, open. A port that ends a link reset from LR_RX with a frame at its
  transmit head sends the frame's SOF right behind LRR, and a peer that
  leaves LRR_RX on IDLE alone drops it with its credit. Every fix tried
  changes a D net with wires on V3 and above (``gap_done`` and the credit
  engine's ``ok`` refused by the step in trials; ``link_active`` has them
  too), so it waits for the next base-layer revision.

The review table has each case with its fix (D-1, D-1b, D-2) and the review
of this ECO's plan (MR-1 to MR-5).

The patch and its cases
-----------------------

``eco/link_reset.patch`` changes ``link_ctrl`` in two statements. LR_RX sends
LRR only when flushed and not in the cycle of ``flush_start``, and a core
reset (``core_ok`` low) clears ``lrr_sent``. The cases are steps of existing
runs of the top-level bench, inside the patch, so that sign-off's bench and
gate simulation run them on the patched RTL and both ECO'd netlists:

==========  ==========  =====================================================================
Case        Run         Step
==========  ==========  =====================================================================
D-1         reset_link  port 0 active at LOGIN 3 and BB_SC_N 0, the host stalls m_axis in
                        one of port 0's frames, and the peer sends LR followed by three
                        frames; the peer must not go active before the host lets go
D-1b        reset_core  port 0 starts a link reset, and after its LRR a core reset of
                        1.2 us comes while the peer's LRR arrives; the peer must not go
                        active during the core reset
D-2         credit      only with ``+lrr_fill`` (``make lrr-fill-case``): port 1 parked in
                        LRR_RX sees its peer restart LR with a frame queued, and the peer
                        leaves LRR_RX on IDLE alone
==========  ==========  =====================================================================

==========  ===============  ====================  ===============  ===============
Case        Release 2.0 RTL  Release 2.0 netlists  Patched RTL      ECO'd netlists
==========  ===============  ====================  ===============  ===============
D-1         fails            fail                  passes           pass
D-1b        fails            fail                  passes           pass
D-2         fails            not run               fails (open)     not run
==========  ===============  ====================  ===============  ===============

The first lines of the failures, the same from every start of sign-off's
gate simulation of release 2.0's port netlists (synthesized and routed,
three random starts and all ones, with the patched bench):

.. code-block:: text

   fail final/test=reset_link: ... ERROR 13061.701 ns: reset_link: peer 0 went active while port 0's flush waited for its frame on m_axis
   fail final/test=reset_core: ... ERROR 5758.814 ns: reset_core: peer 0 went active on its LRR while port 0 was in a core reset
   lrr-fill-case, release_2.0 RTL: BENCH FAIL (4 errors, first: link 1: SOF after only 0 words that follow LRR)
   lrr-fill-case, patched RTL: BENCH FAIL (4 errors, first: link 1: SOF after only 0 words that follow LRR)

The netlist runs on release 2.0 used a scratch sign-off configuration with
``--only gatesim`` and the two runs that hold the cases, on the working
build of ``12479c8`` (not committed). The pass on the ECO'd netlists is
sign-off's ``gatesim`` of both ECO configurations in the release run. The
top's gate simulation takes the port from its RTL, since the port's macro
entry names no model, so it says nothing of the port's netlists: on release
2.0's top netlist with the patched port RTL the same two runs pass (4 of 4
items, the same scratch method). The port's netlists carry the evidence.

The delta
---------

``eco/metal.py`` finds the registers whose next state changes, by the kit's
comparison of release 2.0's synthesis with the patched RTL's on random
states, and rectifies each one's new D at its old D net of release 2.0's
routed netlist. The function is found over every value of the register
outputs and ports that the new and old D depend on (17 for ``send_code``),
from the old D net and at most two start nets that equal signals of the new
cone and have no wire on V3 or above.

==============================  ==========  =================================================
Register (D pin)                Old D net   New D
==============================  ==========  =================================================
``u_link_ctrl.send_code[0]``    _16875_     INV(NOR2(_16875_, NOR2(_15648_, _18211_)))
``u_link_ctrl.send_code[1]``    _16876_     INV(NAND2(_16876_, _18211_))
``u_link_ctrl.lrr_sent``        _18225_     NOR2(net504, INV(_18225_))
==============================  ==========  =================================================

_15648_, _18211_ and net504 are nets of release 2.0's link controller
(net504 the output of a repair inverter) that equal signals of the new
cones: where the old D is 1, ``send_code[1]`` keeps it only without
``flush_start``, and ``lrr_sent`` only with ``core_ok``. The proof below is
the judge. No gate is dead, since each old D net feeds its new gate.

The gates went onto seven spares, each the nearest free one of its kind to
the cells that it joins:

================  =======  =====  =================================  ===================
Spare             Kind     Group  For                                Farthest joined cell
================  =======  =====  =================================  ===================
spare_4_nand2_0   NAND2x1  4      ``send_code[1]``                   7.3 um
spare_4_inv_0     INVx1    4      ``send_code[1]``                   9.4 um
spare_4_nor2_0    NOR2x1   4      ``lrr_sent``                       8.2 um
spare_4_inv_2     INVx1    4      ``lrr_sent``                       8.5 um
spare_0_nor2_0    NOR2x1   0      ``send_code[0]``                   16.0 um
spare_1_nor2_0    NOR2x1   1      ``send_code[0]``                   21.4 um
spare_4_inv_1     INVx1    4      ``send_code[0]``                   9.7 um
================  =======  =====  =================================  ===================

Used: 3 INV, 3 NOR2 and 1 NAND2 of groups 0, 1 and 4. Left: 45 INV, 16 BUF,
15 NAND2, 13 NOR2, 16 AOI22, 16 OAI22, 16 XOR2 and all 16 spare flops;
group 4 keeps 4 of its 9 gates.

.. image:: pictures/fcle_port_eco_2.1.png
   :alt: The ECO'd port with its spare groups in red and the seven used spares in blue (groups 0, 1 and 4, lower left)

The edit and the wires
----------------------

``eco/metal.tcl`` changed exactly the 21 pins of the plan on release 2.0's
final database and touched 9 start nets, none with a wire on V3 or above.
The 16 nets whose pins changed were routed in a scratch session from the
patched DEF, with the other 20,170 nets held as special wires, and their
wiring was put into the database. The final stage, the GDS and the views
followed, and the LEF equals release 2.0's. The timing views differ from
release 2.0's in table values (8,624 of the slow view's 32,677 lines), from
the parasitics extracted anew around the new wires; the top's sign-off on
them gives release 2.0's slack in every mode and corner, and flat timing
gives the same worst figures.

=====  ============  ============  =======
Layer  Release 2.0   Release 2.1   Change
=====  ============  ============  =======
M1     72,332        72,339        +7
V1     72,332        72,339        +7
M2     255,848       256,113       +265
V2     90,919        91,085        +166
M3     186,075       186,327       +252
V3     24,291        24,291        0
M4     49,692        49,692        0
V4     6,472         6,472         0
M5     10,210        10,210        0
=====  ============  ============  =======

(Signal shapes touching each layer in the two final DEFs, from
``reports/metal_compare.txt``; special nets, cells and pins equal.)

Proof and sign-off
------------------

The ECO'd port's netlist is proved equal to the patched RTL
(``make eco-equivalence-fcle_port``, 7 s), and register by register to the
patched RTL's synthesis. Sign-off's ``frozen`` holds ``base_layers``, pins,
pin order, outline, ports and the clock tree of the port, with layers V3,
M4, V4 and M5 unchanged, and at the top ``netlist``, ``placement`` and every
routing layer and via as well.

Figures before and after
------------------------

Slack in ps at SS, TT and FF from sign-off's ``slack`` of each run. Release
2.0's column is its release run, release 2.1's the release run of
``f9911d2``.

============================  =======================  =======================
Figure                        fcle_port 2.0 / 2.1      zinnia_fcle 2.0 / 2.1
============================  =======================  =======================
Setup gfc64 SS, TT, FF        +23.7, +104.9, +146.5    +89.1, +225.5, +283.8
                              / the same               / the same
Hold gfc64 SS, TT, FF         +26.9, +14.7, +6.5       +33.1, +18.8, +7.3
                              / +27.0, +14.7, +6.5     / the same
Setup gfc32 SS, TT, FF        as gfc64 / as gfc64      as gfc64 / as gfc64
Hold gfc32 SS, TT, FF         as gfc64 / as gfc64      as gfc64 / as gfc64
Setup shift SS, TT, FF        +4008.7, +4237.8,        +3174.3, +3681.3,
                              +4364.7 / +4008.6,       +3952.0 / the same
                              +4237.7, +4364.7
Hold shift SS, TT, FF         +36.4, +18.8, +10.6      +29.8, +16.3, +5.0
                              / +36.4, +18.7, +10.5    / the same
Cells added, removed,         0, 0, 0, 0               0, 0, 0, 0
resized, moved (2.1)
Nets routed again (2.1)       16                       0
Layers changed (2.1)          M1 to M3 (table above)   none
Wire length                   94,783.7 / 94,977.4 um   902,470.5 / the same
Vias                          194,014 / 194,187        821,395 / the same
Spares used / left (2.1)      7 / 185 (table above)    0 / 841
Power, workload at TT         10.5255 / 10.5259 mW     125.081 / 125.083 mW
Leakage at TT                 0.00915 / 0.00915 mW     1.577 / 1.577 mW
============================  =======================  =======================

The ECO moved no slack by more than 0.1 ps, at either level. Flat timing of
the top with four ECO'd ports gives the same worst setup (+81.8 ps at SS)
and hold (+2.3 ps in gfc32 at FF) as release 2.0's.

What failed or went unchecked
-----------------------------

* D-2 stays open, and its case fails on release 2.0's and 2.1's RTL
  (``make lrr-fill-case``, the one failed step of the release run). Its
  case was not run on netlists.
* A core reset after the port has entered LRR_RX still lets it send IDLE
  before it is flushed again; no bench step covers it.
* The failures on release 2.0's netlists come from a scratch sign-off
  configuration on the working build, not from the release run, which
  signs off the ECO'd netlists only.
* The one survivor of the top's mutant draw in the changed module inverts
  the reset value of ``lrr_sent``, as in release 2.0. The register is still
  read only in LR_RX and cleared in the first cycle out of reset, so the
  mutant changes nothing (run record of the bench and mutants).
* The top's DEF is release 2.0's under one comment line, because sign-off's
  frozen check refuses a final layout whose file equals the start's.
* Sign-off's drc and lvs ran on the ECO'd port and on the top with it
  merged; the kit has no antenna rules.
