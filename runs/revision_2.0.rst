RTL revision 2 and spare cells
==============================

Release 2.0 is a base-layer revision: the RTL takes every change since the
first freeze, both levels are laid out anew with spare cells, and the
abstract stays release 1.2's. This record gives each RTL change with its
reason and proof, the spare grid and counts, the abstract comparison and the
figures before and after. The release run itself is recorded in the run
record of release 2.0.

RTL changes
-----------

=========  ===========================================  ==========================================  ==========================================
Commit     Change                                       Reason                                      Proof or test
=========  ===========================================  ==========================================  ==========================================
c38c4ff    Release 1.2's patch folded into ``rtl/``     Review RR-1: release 2.0's RTL holds every  ``signoff lock`` passes (``tb/`` equals the
           and ``tb/`` as it stood (``rx_crc_check``,   change since the freeze, and the locked     locked bench); sign-off ``bench`` 23 of 23;
           ``pool_writer``, the reference model and     bench is release 1.2's patched bench.       the receive pool's unit bench fails 60
           the bench). The receive pool's unit bench                                                frame checks over three seeds on the
           expects EOFa on a last beat with the frame                                               unfolded pool writer and passes on the
           error bit.                                                                               folded one.
4ce788f    The top's reads past an array's end return   Review E-2 and RR-4: the top's proof had    The top's proof with undefined values
           defined values: slot 15 of the slot table    to let the netlist hold any value there.    none: EQUIVALENT (undefined values in the
           reads slot 14 (``pool_slots``, five reads),                                              reference 18 before, 2 after, both guarded
           index 3 of the three-entry queues reads                                                  or masked). The same proof on c38c4ff's
           entry 2 (``pool_writer``, ``axis_rx_out``),                                              RTL did not prove (exit 2, budget spent),
           the discard counter index is taken modulo 4                                              which fails the step. Sign-off ``equiv``
           (``reg_bridge``).                                                                        and ``rtl`` pass at both levels.
=========  ===========================================  ==========================================  ==========================================

None of the defined values changes reachable behaviour. The queue pointers
reset to 0 and wrap from 2 to 0, the status step counter wraps after 4, and
slot 15 can stand only in the reader's slot registers, which have no reset,
before the first frame, when nothing takes the value (specification, Receive
pool and Register ring). The change costs 159 cells of the top's
synthesized netlist (60,847 against 60,688).

Mutants on revision 2 (sign-off ``mutants`` of the top on 4ce788f's RTL):
96.7% of all (29 of 30) and 80.0% of control (16 of 20), against bars of 85%
and 70%; coverage 98.1% of lines and 96.5% of branches. One survivor lies in
the new logic: ``head_next[1]`` stuck at 0 in the pool writer's
``head_next_last``, which makes a head index of 2 read entry 0's last flag.
It can matter only when all three staging entries are closed and the
completion queue holds two frames, and inside the receive pool that state
cannot be reached, since the completion turn comes every fourth cycle and
moves with the bank pair. A breadth-first search of the four writers'
schedule and a proof of the real against the mutated writer on the pool's
own schedule (an unbounded property check, each under 30 s) found no
difference at the writer's ports, and the proof fails when the
acknowledgement may be held back. The mutant is therefore equivalent in the
pool. The tb/ bench is locked, so the better test is a unit bench of one
writer whose completions are held back in random bursts
(``tests/rx_pool/pool_writer_tb.sv``, part of ``make units``). It reaches
the state 635 to 875 times a seed and fails on the mutant on every seed
tried (1 to 10), for instance ``rxq_ready 0 with 3 entries closed, write 1``
(seed 1) and the writer's own assertion that no beat enters a full buffer
(seed 2). The proof files were scratch work and are not committed.

Spare cells
-----------

The floorplan note (Spare cells) derives the group, the grid and the count
from release 1.2's and release 1.1's routed layouts, and the run record Spare
cells measures what the spares cost against a build without them. On the
layouts of the release run:

==================================  ====================  =====================
Figure                              ``fcle_port``         ``zinnia_fcle``
==================================  ====================  =====================
grid pitch                          21 x 16 um            30 x 30 um, none within 12 um of a port
groups                              16                    72
spare cells (share of placed)       192 (0.95%)           841 (1.18%)
flops                               16                    49
area (share of cell area)           19.4 um2 (0.57%)      80.4 um2 (0.70%)
leakage at TT                       17.9 nW (0.196%)      75.5 nW (0.005%)
spare flops' clock-pin power        17.0 uW (0.16%)       62.5 uW (0.08% of the top's own)
worst register to nearest group     13.2 um (reach 25)    23.6 um (reach 40)
==================================  ====================  =====================

Every spare flop hangs on a leaf of a built tree, the floorplan check counts
the spare flops as left out of the chains with their reason, no proof or
sign-off item names a spare cell, and the hold-cell measurement classes the
spare buffers as spares.

Abstract
--------

``make abstract-compare`` compares each level's hand-off LEF with release
1.2's (the hand-off LEFs of release 1.2's release run, a clean checkout of
``0c6d2ad``). Before the pins were frozen, the build of ``c38c4ff`` had moved
321 of the port's 356 pins and 1,171 of the top's 1,277 (review RR-5).

.. code-block:: text

   working build of 16b1810, before the release run
   abstract-compare fcle_port: macro fcle_port: SIZE 87.912 BY 65.61, 356 pins with 386 shapes
   abstract-compare fcle_port: PASS size, pins and pin order: 0 differences
   abstract-compare zinnia_fcle: macro zinnia_fcle: SIZE 267.57 BY 372.87, 1277 pins with 1325 shapes
   abstract-compare zinnia_fcle: PASS size, pins and pin order: 0 differences

.. code-block:: text

   release run of d718010, its hand-off LEFs
   abstract-compare fcle_port: macro fcle_port: SIZE 87.912 BY 65.61, 356 pins with 386 shapes
   abstract-compare fcle_port: PASS size, pins and pin order: 0 differences
   abstract-compare zinnia_fcle: macro zinnia_fcle: SIZE 267.57 BY 372.87, 1277 pins with 1325 shapes
   abstract-compare zinnia_fcle: PASS size, pins and pin order: 0 differences

The obstructions are equal as well: both levels block every layer up to
their top routing layer over the whole outline.

ECO kit on release 2.0's databases
----------------------------------

A trial patch inverts one status bit at each level (``word_lock`` in the
port's LINK register, bit 3 of ``free_slots`` in the top's pool status),
kept out of the repository. We ran ``make eco-fcle_port eco-abstract-fcle_port
eco-zinnia_fcle eco-equivalence-fcle_port eco-equivalence-zinnia_fcle
ECO_PATCH=...`` on the working build of release 2.0, whose final DEFs equal
the release run's.

The first trial, on the kit of ``d718010``, failed: the proof rejected the
ECO'd port netlist.

.. code-block:: text

   Verdict: REJECTED (exit 3): combinational-loop the candidate alone has a loop of gates, through eco_net_1
   equivalence: fcle_port not proved (exit 3)

The edge buffer of ``u_regs.cfg_ack`` had been hung on the nearest copy of
that signal, and the search for copies walked through the new cone's own
inverters, so it found a double inversion that the cone drives. The kit now
skips the new cells in that search (``0ba3b5e``), and the same trial passed
in 3 min 45 s at four threads:

========================  ==============  ================
Figure                    ``fcle_port``   ``zinnia_fcle``
========================  ==============  ================
register inputs changed   1               1
cells added (with edge    66              39
buffers)
cells removed             12              4
start nets routed again   47              23
spare cells kept          192 of 192      841 of 841
proof against patched     proved          proved
RTL
========================  ==============  ================

No hold repair was needed. Mapping a cone onto the spare cells is not part
of the kit yet.

Before and after
----------------

Release 1.2 from its release run (``0c6d2ad``, ECO'd layouts), release 2.0
from its release run (``d718010``).

==================================  ======================  ======================  ======================  ======================
Figure                              ``fcle_port`` 1.2       ``fcle_port`` 2.0       ``zinnia_fcle`` 1.2     ``zinnia_fcle`` 2.0
==================================  ======================  ======================  ======================  ======================
setup, gfc64 and gfc32, SS          +33.7 ps                +23.7 ps                +59.1 ps                +89.1 ps
setup, gfc64 and gfc32, TT / FF     +106.8 / +143.5 ps      +104.9 / +146.5 ps      +207.4 / +272.0 ps      +225.5 / +283.8 ps
hold, gfc64 and gfc32, SS / TT      +18.5 / +7.0 ps         +26.9 / +14.7 ps        +29.1 / +18.4 ps        +33.1 / +18.8 ps
hold, gfc64 and gfc32, FF           +2.5 ps                 +6.5 ps                 +5.8 ps                 +7.3 ps
setup, shift, SS                    +4,067.0 ps             +4,008.7 ps             +3,069.6 ps             +3,174.3 ps
hold, shift, SS / TT / FF           +36.9 / +20.6 / +11.9   +36.4 / +18.8 / +10.6   +25.9 / +17.1 / +4.5    +29.8 / +16.3 / +5.0
flat timing, setup SS / hold FF                                                     +61.1 / +0.8 ps         +81.8 / +2.3 ps
hold cells (limit)                  346 (410)               341 (410)               610 (1,148)             479 (1,148)
placed instances                    19,998                  20,105                  71,714                  71,552
cell area                           3,373.0 um2             3,371.5 um2             11,465.9 um2            11,473.1 um2
power, workload at TT               10.51 mW                10.53 mW                125.81 mW               125.08 mW
spare cells                         none                    192                     none                    841
==================================  ======================  ======================  ======================  ======================

The top's power is the whole block's, with each port counted by its own run.
The port's setup slack fell by 10 ps on a path from ``core_srst_n`` into the
receive FIFO's read pointer, and the top's rose by 30 ps: both levels were
synthesized, placed and routed anew from the new RTL, and the top's worst
path is now between two transmit readers. The top needs 131 fewer hold
cells. By class (``make hold-cells-zinnia_fcle``) the SRAM inputs take 26
against 146 and the scan paths 163 against 209, while the host inputs take
259 against 223. The SRAM clock pins lead the registers that drive them by
82.3 ps at SS in this layout, against 73.8 ps measured on release 1.2's
(integration notes, Clocks), so fewer SRAM inputs start short of hold.
