Release 3.0
===========

Release 3.0 of Zinnia-FCLE is commit ``451482f``. It is the second
base-layer revision. RTL revision 3 folds release 2.1's metal-only patch
into the RTL and fixes the three faults of the link reset that the metal
layers could not reach, and both levels are laid out anew from it on
release 2.0's outline, pins and pin order, with the spare groups where the
registers are. The abstract of both levels equals release 2.0's, so the
chip can take release 3.0 where release 2.0 and 2.1 stood. Both levels were
signed off with their own configurations in one run of ``make signoff`` from
a clean checkout of that commit, with the sign-off command's release bars,
and the same run ran every project check and built the hand-off folder. The
run is recorded in the run record of release 3.0
(``runs/release_3.0.rst``), and the revision in the run record RTL revision
3 and the layouts of release 3.0 (``runs/revision_3.0.rst``).

What changed from release 2.1
-----------------------------

* RTL revision 3, frozen at ``62d42da`` (specification, Change list and Link
  reset):

  * R-1. Release 2.1's fixes are part of the RTL: LR_RX sends LRR only once
    flushed and never in the cycle that starts the flush (D-1), and a core
    reset clears the record that LRR was sent (D-1b).
  * R-2. The first SOF after every entry to ACTIVE, from LR_RX or LRR_RX,
    follows at least eight fill words. The count is derived from a peer's
    receive delay of two cycles and one fill word that its elastic store may
    delete, with a cycle of margin (specification, First frame after a link
    reset). Release 2.1 could send the SOF right behind LRR, and a peer in
    LRR_RX dropped the frame and its credit (D-2).
  * R-3. LRR_RX sends LR while not flushed, so a core reset after the port
    has entered LRR_RX no longer lets it send IDLE before the flush has run
    again.
  * R-4. A word that the elastic store makes up, after an rx_clk reset or
    when the store has run dry, is an error word and never IDLE, so it
    can't end a link reset.

* The testbench gains steps for each case in the credit, reset_core,
  reset_rx and reset_link runs, and the port's loopback bench runs the two
  ports 200 ppm apart with each port as the responder at 64GFC and 32GFC.
  The new steps fail on release 2.1's RTL and port netlists and pass on
  revision 3's RTL and both levels' netlists. No check of release 2.1's bench
  was removed or relaxed.
* The spare groups at both levels follow the registers. A grid point keeps
  its group only if a register lies within the reach, and groups are added
  at the legal point nearest the farthest register, so every register of the
  top lies within 40 um of a group (release 2.0 left 21 of them 40 to 56 um
  away) and no group lies without a register near it (18 in release 2.0).
  The rows between the ports keep only their east 30 um. ``make
  spare-grid-LEVEL`` checks the placed groups, and release 1.2's ECO and
  D-1's delta still fit on the groups near them.
* Each ring output of the top gets a delay cell in front of its port buffer,
  since flat timing found ``ring_out_start`` 2.45 ps short of hold in shift
  at FF before.
* Release 2.0's hand-off LEFs are committed under
  ``flow/handoff/reference/release_2.0``, and ``make abstract-compare`` takes
  them as its reference, so a revision-3 checkout compares without building
  release 2.0.
* Release 2.1's ECO configurations and patch left main, which builds release
  2.1 from its commit. The ECO kit stays runnable on the new layouts. Its
  capacity fault patch now needs more XOR2 than the whole port holds, and an
  unchanged level's DEF is written without an added line (specification,
  Functional ECO).

Figures
-------

=====================================  ========================  ========================
Figure (release run; 2.1 in brackets)  fcle_port                 zinnia_fcle
=====================================  ========================  ========================
Sign-off verdict, release bars         SIGNOFF PASS              SIGNOFF PASS
Worst setup slack, SS                  +31.3 ps [+23.7]          +65.2 ps [+89.1]
Worst hold slack, SS, TT and FF        +2.2 ps [+6.5]            +5.1 ps [+5.0]
Flat timing, worst setup and hold                                +55.0 ps, +4.7 ps [+81.8, +2.3]
Hold cells (limit)                     347 (410) [341]           557 (1,148) [479]
Spare cells, groups                    192, 16 [192, 16]         682, 57 [841, 72]
Power, workload at TT                  10.53 mW [10.53]          125.58 mW [125.08]
Abstract against release 2.0           equal                     equal
=====================================  ========================  ========================

Every other target is met again: insertion, skew, utilization, channels,
SLVT share, the IR split (0.18% and 0.95%), the rate switch (no phase under
588 ps, 5.00 lclk32 cycles, 5.40 with the SDF), the line rate (99.94%),
coverage (98.3% of lines, 97.0% of branches) and mutants (top 96.7% of all
and 85.0% of control, port 86.7% and 85.0%). The README's table gives each
figure with its source, and the revision's run record names the cause of
each figure that moved.

Known weaknesses
----------------

* Hold margins are thin by design: the port meets hold at FF by 2.2 ps, the
  top by 5.1 ps and flat timing by 4.7 ps.
* The top's setup slack is 24 ps lower than release 2.1's, on the transmit
  readers' long paths, which move with any change of the register tree.
* An unchanged level of a future metal-only ECO can't be judged by sign-off's
  frozen check: it refuses the start build's database and a DEF equal to the
  final one. At the kit's next use that is a ``tool:`` row of the level's
  ECO configuration, and ``make eco-unchanged-compare-LEVEL`` stands in.
* The edit and layer fault checks of the metal-only step wait for the next
  real metal-only change.
* Four port mutants survive with their reasons (``runs/bench_and_mutants.rst``).
* The SRAM has a typical timing view only and an empty GDS cell; its timing
  at SS and FF and its power are derated estimates.
