RTL revision 5 and its layouts
==============================

RTL revision 5 fixes two faults of revision 4: a link reset in which two
ports could wait for each other for good, and back-to-back short frames
that left below line rate (specification, Change list, R5-1 and R5-2).
Each fault has bench cases that fail on revision 4's RTL and pass on
revision 5's. The outlines, pins and spare rule of revision 4 stay, and
both levels were laid out anew and signed off. The layout figures come from
the run of ``3f2ab14`` below, which built both levels, and the run of
``fb18b42``, which took the same layouts by content and signed them off
again with the final bench. Revision 4's figures are from the run of
``8d22019`` (run record Revision 4).

RTL changes
-----------

======  =================================  ===================================================================
Change  Files                              What changed
======  =================================  ===================================================================
R5-1    ``link_ctrl.sv``                   LR_TX counts 4,096 lclk cycles from its entry, and every LR or LRR
                                           run counts as new from then on (12 flops)
R5-2    ``tx_admit.sv``, ``fcle_port.sv``  up to two grants out, as a two-bit Gray count each way, within LOGIN
                                           less BB_Credit_CNT, the count cleared by the core reset alone
======  =================================  ===================================================================

R5-1. The rule that LR and LRR move the exchange on only as a new run let
two ends each hold the other's run for an old one, and neither changes what
it sends. A port taken offline in LR_TX after its peer had answered from
LR_RX left OFFLINE with the peer's LRR recognized, and the peer, which OLS
does not move in LR_RX, took the port's new LR for the run that put it in
LR_RX. After a core reset in the first IDLE cycle of LRR_RX the same pair
of waits followed when the peer's elastic store kept one of the two IDLE
words. An older exchange's run ends within a round trip of the line after
the entry to LR_TX, so after 4,096 cycles (4.8 us at 64GFC) LR_TX takes
any run as new. The text that left recovery to the peer's software is gone
from the specification and the README.

R5-2. The transmit admission gave one grant at a time, and the next only
once the last grant's frame had started. The grant's crossing to core_clk
and the first beat's crossing back take up to 10 lclk cycles, so frames of
6 words started every 8.04 cycles at 64GFC (74.6% of line rate). Two
grants cover that round trip (budget notes, Transmit grants). Frames that
wait for the link or for credit still stay in the transmit region, and
``link_rst_n`` can now lose up to two frames taken and not started (three
after a core reset), where revision 4 lost one.

The port's synthesis grew from 15,563 to 15,629 cells and its starting
utilization from 57.96% to 58.19% on the same outline, inside the
tolerance of one point. The top's synthesis went from 61,391 to 61,592
cells with the four new ports.

Cases
-----

``scripts/revision5_cases.sh`` runs each new case on this checkout's
benches with revision 4's ``rtl/`` (``bad6408``) and with revision 5's. It
was run on ``3f2ab14`` (498 s, 8 of 8 runs as expected):

============  =========  =========  ====================================================================
Case          rev 4 RTL  rev 5 RTL  Fault
============  =========  =========  ====================================================================
offline       fails      passes     a port taken offline in LR_TX waits for good with its peer in LR_RX
                                    (port loopback bench, line delays of 31, 45, 90 and 95 cycles, by
                                    CTRL bit 0 and by link_rst_n)
idle_cut      fails      passes     a core reset in the first IDLE cycle of LRR_RX, one IDLE word kept
                                    by the peer's store: both ports wait for good (port loopback bench,
                                    a sweep of 30 moments at +200 ppm after a 7 us flush)
reset_link    fails      passes     the top bench's port enabled again while its peer waits in LR_RX
short_frames  fails      passes     back-to-back frames of 6 and 10 words leave below line rate (the
                                    top bench's minframes run, four ports, LOGIN 255)
============  =========  =========  ====================================================================

In the idle_cut sweep 4 of the 30 resets left one cycle of IDLE, and on
revision 4 the first of them hung the link (LR_TX at port 0, LR_RX at port
1, 10,202 LR and LRR words in the 3 us after the bench's wait). On revision 5
the link comes back to ACTIVE at every moment within the bench's wait of
10 us, and stays there. The short-frame steps measure one start every 6.000 and
8.000 cycles for frames of 6 and 10 words on every port at 64GFC and
32GFC, where revision 4 gave 8.043 and 8.043 at 64GFC (74.60% and 99.47%)
and 7.000 and 8.000 at 32GFC.

The link-reset model now has OFFLINE with OLS, fill runs of one cycle that a
receiver may miss, and the wait in LR_TX (specification, Link reset). With
the wait it passes (631,324 states, 136 s); without it the liveness check
fails in both the offline and the IDLE-cut form, which ``make model``
requires.

The bench against revision 4
----------------------------

* The loopback bench gained the offline and idle_cut cases, run by its
  script after the held-flush settings, or alone with ``CASE=NAME``.
* The top bench keeps its twelve runs, the most that sign-off's design
  check allows. The minframes run ends with the short-frame steps, and the
  reset_link run gained a step with the port put in link_rst_n as soon as
  its peer answers from LR_RX (the peer then ignores OLS outside ACTIVE, as
  a port of this design does) and a held-frame step with one credit left.
* A new unit bench, ``tests/tx_admit``, runs the admission through random
  link and core resets at LOGIN 1, 3 and 255 and checks the order, the
  limit on frames taken and not started, and credit at every start.

Layout
------

``make signoff SIGNOFF_OPTIONS=--record`` ran on ``3f2ab14`` in 68 minutes:
the port from synthesis, the top from synthesis with the new port views.
Both levels gave SIGNOFF PASS, the port with 27 checks passed and the top
with 29, and all 29 steps of the run passed. The run of ``fb18b42`` took the
same layouts by content, with the held-frame step of one credit left in the
bench and the model's new text in the documents, and signed both levels off
again; ``runs/signoff.csv`` holds its figures.

================================  ===========================  ==============================
Figure (revision 4 in brackets)   fcle_port                    zinnia_fcle
================================  ===========================  ==============================
Outline                           79.488 x 65.61 um            261.954 x 365.04 um
Synthesized cells                 15,629 [15,563]              61,592 [61,391]
Placed instances                  17,856 [17,578]              72,628 [72,178]
Cell area                         3,064.5 um2 [3,043.2]        11,598 um2 [11,573]
Utilization at the floorplan      58.19% [57.96%]              51.99% [51.98%]
Wire length                       86,544 um [85,378]           921,930 um [917,920]
Worst setup slack, SS             +26.7 ps [+26.9]             +54.0 ps [+67.6]
Worst hold slack, SS, TT and FF   +2.3 ps [+7.5]               +4.4 ps [+4.9]
Flat timing, setup and hold                                    +48.0 ps, +4.9 ps [+57.7, +6.5]
Hold cells (limit 410, 1,148)     351 [341]                    932 [888]
SLVT share                        1.25% [1.24%]                1.52% [1.30%]
Static IR drop                    0.20% [0.21%]                1.40% [1.04%]
Power, workload at TT             9.77 mW [9.73]               122.75 mW [123.51]
Coverage, lines and branches      97.8%, 95.2%                 98.5%, 96.9% [98.4%, 96.8%]
Mutants, all and control          90.0%, 80.0% [86.7%, 80.0%]  93.3%, 85.0% [93.3%, 85.0%]
Spare cells and groups            168, 14 [168, 14]            696, 58 [684, 57]
================================  ===========================  ==============================

.. figure:: pictures/zinnia_fcle_final_5.0.png

   The routed top of revision 5 (``3f2ab14``, the same in ``fb18b42``):
   ports on the east edge, the SRAM array west of them, routing on M2 to M4
   shown (``runs/pictures/fcle_port_final_5.0.png`` is the port, and the
   ``*_spares_5.0.png`` pictures mark the spare groups).

* The port's worst hold slack is 2.3 ps at FF, on its own receive input
  (``rx_data[1]`` to ``u_rx_align.in_data[1]``), against 7.5 ps in revision
  4. The routed stage trims hold cells to a margin of 3 ps on the flow's own
  extraction, and sign-off reads this path at 2.3 ps. It passes, and in the
  top's flat timing no hold path of a functional mode is under +10.3 ps at
  FF.
* The top's setup slack fell from +67.6 to +54.0 ps, on the transmit
  buffer's reader (``queue_count`` to ``ahead_of``), and its static drop
  rose from 1.04% to 1.40%, now worst at a buffer of the core register
  tree. Both are inside their limits. We did not trace either move past
  the new placement.
* The top's hold cells rose by 44, to 932 of the 1,148 allowed, with 277,
  331, 309, 14 and 1 in classes (a) to (e), each on a traced hold path.

Shift crossings
~~~~~~~~~~~~~~~

The top was laid out anew, so ``make measure-shift-crossings`` was run on
the routed levels of ``3f2ab14`` (budget notes, Scan clock lead). Every
port passes both ways, but the routed lead came out beyond the centre this
time, so lclk to core is now the thinner direction:

=========  ===================  ===================  ==================
Port       core to lclk         lclk to core         ``8d22019``
=========  ===================  ===================  ==================
0          +19.4 ps             +4.9 ps              +6.5, +11.9 ps
1          +20.6 ps             +5.5 ps
2          +23.1 ps             +7.0 ps
3          +29.3 ps             +7.6 ps              +10.5, +20.8 ps
alone      +11.0 ps             +49.2 ps             +10.9, +47.5 ps
=========  ===================  ===================  ==================

Excerpts of the run's reports::

  SIGNOFF PASS fcle_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS zinnia_fcle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS hold/shift/fast: WNS 4.9 ps, TNS 0.0 ps, limit 0.0 ps
  PASS hold/gfc64/fast: WNS 10.3 ps, TNS 0.0 ps, limit 0.0 ps
  PASS utilization/fcle_port: 58.19% of the core, target 58% within 1.0 points
  PASS limit/zinnia_fcle: 932 hold cells, limit 1148
  PASS crossings/flat/u_port0/fast: hold core to lclk 19.4 ps, lclk to core 4.9 ps, limit 0.0 ps
  29 passed, 0 failed


Mutant survivors
----------------

Sign-off's mutant check runs the top-level bench alone. The new RTL changed
the port's draw. In the run of ``3f2ab14`` the port passed with 86.7% of all
mutants and 80.0% of control mutants (bars 85% and 70%), and one survivor,
mutant 8, lay in the new code. The reset_link run's held-frame step with one
credit left (``951ba8c``) catches it, and in the run of ``fb18b42`` the port
passes with 90.0% of all (27 of 30) and 80.0% of control. The top passes
with 93.3% and 85.0%, as in revision 4. The port's survivors:

==========  ======================================================  ============================================================
Mutant      Change                                                  Why nothing at the pins changes, or what catches it
==========  ======================================================  ============================================================
8           the admission's used count never steps                  survived the run of ``3f2ab14``: the core side then takes
                                                                    frames whenever the link is open, and they wait in the
                                                                    transmit FIFO for credit. The held-frame step with one credit
                                                                    left catches it (link_rst_n loses two of six frames, BENCH
                                                                    FAIL by hand on a copy of the RTL, and caught in the run of
                                                                    ``fb18b42``)
9, 103      the lclk32 reset synchronizer's output held high        as in revision 4 (run record Revision 4, Mutant survivors)
12          ``scan_clk`` stuck at 1 on the rx bypass mux            used only with test_mode high; scan is simulated on the
                                                                    netlists (revision 4's 11)
15          ``settled`` stuck at 1                                  as in revision 4
90          ``idle_state`` true in every state                      caught by the loopback bench, as in revision 4
98          the credit engine's ``ok`` after a frame start          as in revision 4
            inverted
101         the receive record counts while it replays              caught by the port receive-queue bench, as in revision 4
==========  ======================================================  ============================================================

The top's survivors are revision 4's (top 21, 33, 91, 100 and 103), with
the same reasons.


Not run
-------

* ``scripts/revision5_cases.sh`` runs RTL only. The netlists of revision 5
  pass the top bench in sign-off's gate simulation of both levels, and the
  loopback cases were not run on netlists.
* The value of 4,096 cycles rests on the round trip at the budget's line
  latency (139 ns) and on the argument in the specification. The model
  checks that a wait longer than a round trip works, not the value, and
  no bench runs a line longer than 120 cycles each way.
* The loopback bench's offline and idle_cut cases run at 64GFC only, and
  the idle_cut sweep at +200 ppm with one line delay (2 cycles).
* The grant count's behaviour through link_rst_n (kept) and the core reset
  (cleared) is covered by the top bench's reset runs and the new unit
  bench, not by a proof.


Documents after the runs
------------------------

Three points of the documents were put right after both runs. The RTL,
the benches and the layouts did not change, so every figure above stands.

* A grant stays valid when LOGIN is lowered, by a write while the link is
  up or after ``link_rst_n``, so up to two frames can then wait in the
  transmit FIFO for credit. The sentence under R5-2 above, that frames
  waiting for the link or for credit stay in the transmit region, holds
  only while LOGIN is not lowered. The specification (Transmit path), the
  interface note (Host transmit rules, Partition ports and the LOGIN
  register), the integration notes and the README now give the exception.
  The comments in ``tx_admit.sv`` and ``fcle_port.sv`` that state the plain
  bound are left as they are, since the RTL is frozen at ``3f2ab14``; the
  README lists them.
* The specification (Resets, link_rst_n[p]) now bounds how late the core
  side can take a first beat: up to the third core_clk edge after the lclk
  edge that first samples ``link_rst_n`` low, or the fourth when a
  synchronizer resolves late. The bound is read from the RTL: the lclk
  synchronizer of ``link_rst_n`` asserts at once, the admission's open flag
  clears at that lclk edge, its two-flop synchronizer and the admit
  register follow in core_clk, and a beat can still be taken on the edge at
  which the admit register falls. In time that is at most two lclk cycles
  and four core_clk cycles at 64GFC (5.9 ns), and at 32GFC, where the reset
  moves lclk to lclk64 and lclk can pause for up to four lclk64 cycles,
  about 8.4 ns; the specification gives 12 ns. Such a frame spends a grant
  given before the reset and is lost in the transmit FIFO's restart, so the
  count of two (three after a core reset) stands.
* The integration notes' list of revision 4's changes no longer gives
  revision 4's count of frames lost; revision 5's list gives the present one.

Seen in simulation: the admission's unit bench (``tests/tx_admit``, in
``make units``) fails any first beat taken more than two lclk and five
core_clk cycles after the last lclk edge with the link open, a looser
bound. A probe on an uncommitted copy of that bench, 18 runs (64GFC and
32GFC, LOGIN 1, 3 and 255, seeds 1 to 3), took such beats at the first to
third core_clk edge after the lclk edge that first sampled the reset, at
most 3.91 ns after the fall. The bench has no late resolution and no rate
switch, so it does not reach the fourth edge or the pause of lclk.
