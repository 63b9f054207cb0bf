RTL revision 4 and its layouts
==============================

RTL revision 4 fixes eight faults of release 3.0: the link reset that never
ends between two ports, two faults of the register ring, frames lost at
``link_rst_n`` and while rxq is held back, gaps that let two ports 150 to
200 ppm apart cut frames, the reset of one side of a clock-crossing FIFO,
and a CDC FIFO deeper than the crossing needs (specification, Change list,
R4-1 to R4-12). Each fault has a bench case that fails on release 3.0's RTL
and passes on revision 4's. The port's cells fell with the depth, so both
outlines were derived again at the starting utilizations of 58% and 52%,
and both levels were laid out anew and signed off. This record gives the
changes with their cases, the testbench's changes, the outlines, and the
layouts against release 3.0's, and the scan clock lead and flat script
with which the top of ``8d22019`` closed flat timing. The layout figures
come from the run of ``bad6408`` below unless they name ``8d22019``, the
release 3.0 figures from its release run (run record Release 3.0).

RTL changes
-----------

======  ==============================================  ==================================================================
Change  Files                                           What changed
======  ==============================================  ==================================================================
R4-1    ``tx_framer.sv``                                every gap ends in three fill words in a row, after any R_RDY or
                                                        BB_SC
R4-2    ``rx_elastic.sv``                               deletion and insertion also at two fill words that straddle two
                                                        cycles
R4-3    ``rx_crc_check.sv``                             a frame that starts while a closing beat waits for room is
                                                        recorded (four entries) and reaches rxq as one cut beat
R4-4    ``ring_port_access.sv``, ``reg_bridge.sv``,     status records, write requests and port accesses keep their
        ``ring_node.sv``                                fields through a reset of their sender
R4-5    ``ring_node.sv``, ``reg_bridge.sv``,            a write queue of four entries and a write handshake for each port
        ``zinnia_fcle.sv``
R4-6    ``tx_admit.sv`` (new), ``fcle_port.sv``         the port takes a txq frame's first beat only under a grant from
                                                        its lclk side, while the link is active with credit
R4-7    ``rx_crc_check.sv``                             LR and LRR recognized on three words in a row, fill on two
R4-8    ``link_ctrl.sv``                                LR only from LR_TX, LRR from LR_RX's entry, LRR_RX's restart
                                                        from LR_TX after a core reset once IDLE went out, ACTIVE to
                                                        LR_RX on LRR
R4-9    ``link_ctrl.sv``                                LR and LRR move the exchange on only as a new run
R4-10   ``cdc_fifo.sv``, ``rx_elastic.sv``              a four-phase restart handshake: a side holds its pointer until
                                                        the other side is seen stopped, and nothing is written in reset
R4-11   ``tx_framer.sv``                                the first SOF after every entry to ACTIVE waits for twelve fill
                                                        words, not eight
R4-12   ``fcle_port.sv``                                ``CDC_DEPTH`` 8, not 12
======  ==============================================  ==================================================================

The port's synthesis fell from 17,893 to 15,563 cells and its
registers from 4,925 to 4,377, nearly all of it the four entries of both
CDC FIFOs (560 flops). The top's synthesis went from 60,951 to
61,391 cells, with the ring node's per-port queues.

Cases
-----

``scripts/revision4_cases.sh`` runs each new case on this checkout's
benches with release 3.0's ``rtl/`` (``451482f``) and with revision 4's. A
file that release 3.0 lacks (``tx_admit.sv``) is left out of a bench's list
there, so the bench builds and fails, if it fails, by its own checks. A
build failure or a run without a verdict counts against the expectation. It
was run on ``bad6408`` (435 s, 12 of 12 runs as expected):

===========  ==========  ==========  ====================================================================
Case         3.0 RTL     rev 4 RTL   Fault
===========  ==========  ==========  ====================================================================
link_reset   fails       passes      endless link reset after a false LR, a false IDLE or a core reset in
                                     LRR_RX (port loopback bench)
ring         fails       passes      CTRL reads 0 around a core reset; a port in link_rst_n stops every
                                     port write (top bench, ring run)
held_frames  fails       passes      link_rst_n loses frames held for a port that cannot send (top bench,
                                     reset_link run)
gaps         fails       passes      frames cut between ports 150 to 200 ppm apart at full load (port gap
                                     bench)
rxq_hold     fails       passes      frames lost while rxq_ready is held low (port receive-queue bench)
fifo_reset   fails       passes      a reset of one side of a FIFO lets the other take an uncommitted word
                                     (FIFO unit bench with skewed synchronizers)
===========  ==========  ==========  ====================================================================

The port benches ran with one random seed here; ``make units`` runs their
full seed lists on revision 4, and the fault reports gave the failures on
release 3.0 with several seeds each (every seed failed).

Two cases have no column of their own:

* The loopback bench's held-flush case (R4-11) is a revision 4 fault: with
  fill recognized in pairs, a peer whose elastic store deletes every second
  fill word after a long LRR run kept four of the eight words that the
  framer sent, and dropped the first frame. With eight words it dropped the
  frame in 13, 10, 12 and 14 of 28 trials at 200, 150, -175 and -200 ppm,
  with ten and twelve in none. The bench expects twelve.
* ``tests/ring/run.sh`` was rewritten for the per-port queues (its old check
  that a write to another port is refused while one port's queue is full
  now expects the write to be taken), and its node-to-bridge channel is
  wider, so it does not build on release 3.0's RTL. With that channel's four
  declarations set back, it failed on release 3.0 for every seed.

The link-reset model (``model/link_reset.m``, ``make model``) explores
647,158 states in 47 s with one software link reset, one false word and one
core reset at either port at any time, and finds no error. It fails when a
run counts as new after any break, and when LR_TX takes any LRR.

The bench against release 3.0
-----------------------------

* The loopback bench gained line delays of 0 to 120 cycles each way, false
  words on the line and ten link-reset fault cases, and the held-flush case
  with a word of delay beyond whole cycles.
* New benches: ``tests/port_gap`` (two ports at full load, 150 to 200 ppm
  apart, and a peer with tight gaps), ``tests/port_rxq`` (the port alone
  with rxq held back, and the CRC checker alone), ``tests/rx_elastic`` (the
  store with resets of either side and skewed synchronizers). The FIFO
  bench resets either side at random with skew between the synchronizers.
  ``make units`` runs them all.
* The top bench keeps its twelve runs, the most that sign-off's design check
  allows. The ring run gained a core-reset step and a held-port step, the
  reset_link run three held-frame steps, and the peer follows the new
  link-reset table. The credit run's first-SOF check takes at least twelve
  fill words, its step with both ends in LRR_RX now starts both ends
  together, and a new step starts link resets near the end of a long frame
  while the port holds the next frame. The errors run's full-FIFO case allows the frames that now
  reach the pool to be discarded for lack of a slot.

Outlines
--------

With ``CDC_DEPTH`` 8 the port's cells at the floorplan fell from 3,159 um2
to 2,804.7 um2 on release 3.0's RTL (2,843.9 um2 with all of revision 4),
which release 3.0's die held at 51.6%, against the specification's starting
utilization of 58%. The floorplan check failed on that placed port (54.5%
against its band of 57% to 70%). The outlines are
fixed at RTL freeze from the frozen netlist, so both were derived again
from revision 4's (floorplan note):

=============  ==========================  ==========================
Level          Release 3.0                 Revision 4
=============  ==========================  ==========================
fcle_port      87.912 x 65.61 um, 58.07%   79.488 x 65.61 um, 57.96%
zinnia_fcle    267.57 x 372.87 um, 51.98%  261.954 x 365.04 um, 51.98%
=============  ==========================  ==========================

The port keeps its height, so the ports stand where they stood in the
top's column. Each level keeps release 1.2's pins in order, layer and
shape, with the pins of its east edge moved onto the new edge
(``scripts/move_pins_east.py``). The abstracts therefore differ from
release 2.0's, and ``make abstract-compare`` left the sign-off run; it
holds on release 3.0 (``451482f``).

A trial of the new outlines on release 3.0's RTL with ``CDC_DEPTH`` 8 (the
build folder of ``f015bc6`` with the outlines not yet committed) routed both
levels and passed every sign-off check of both but ``record``, which the
new figures moved, and the top's ``levels``, which follows the port's
verdict. Its top took 82 minutes of sign-off beside six simulations. The
first placement of revision 4's top then failed the floorplan check's
``scan_enable``: placement had put a ``CKINVDCx16`` on the ``scan_en`` tree,
and the check followed only BUF, HB and INV cells. It now follows clock
inverters too (``8845f68``).

Layout
------

``make signoff SIGNOFF_OPTIONS=--record`` ran on ``bad6408`` in 59 minutes
(stages that the candidate run of ``77fdb80`` had built with the same inputs
were taken as built, by content). Both levels gave SIGNOFF PASS, the port
with 27 checks passed and the top with 29, and ``runs/signoff.csv`` holds
their figures. Of the run's 29 steps, 28 passed and ``measure`` failed on
flat timing (below).

================================  ===========================  ==============================
Figure (release 3.0 in brackets)  fcle_port                    zinnia_fcle
================================  ===========================  ==============================
Outline                           79.488 x 65.61 um            261.954 x 365.04 um
                                  [87.912 x 65.61]             [267.57 x 372.87]
Synthesized cells                 15,563 [17,893]              61,391 [60,951]
Placed instances                  17,578 [20,135]              72,193 [71,869]
Cell area                         3,043.2 um2 [3,374.4]        11,645 um2 [11,502.4]
Utilization at the floorplan      57.96% [58.07%]              51.98% [51.98%]
Wire length                       85,378 um [95,774]           917,920 um [962,981]
Worst setup slack, SS             +26.9 ps [+31.3]             +72.6 ps [+65.2]
Worst hold slack, SS, TT and FF   +7.5 ps [+2.2]               +6.2 ps [+5.1]
Flat timing, setup and hold                                    +68.8 ps, -11.6 ps [+55.0, +4.7]
Hold cells (limit 410, 1,148)     341 [347]                    800 [557]
SLVT share                        1.24% [1.20%]                1.30% [1.51%]
Static IR drop                    0.21% [0.18%]                0.90% [0.95%]
Power, workload at TT             9.73 mW [10.53]              123.77 mW [125.58]
Coverage, lines and branches                                   98.4%, 96.8% [98.3%, 97.0%]
Mutants, all and control          86.7%, 80.0% [86.7%, 85.0%]  93.3%, 85.0% [96.7%, 85.0%]
Spare cells and groups            168, 14 [192, 16]            684, 57 [682, 57]
================================  ===========================  ==============================

.. figure:: pictures/zinnia_fcle_final_4.0.png

   The routed top of revision 4 (``bad6408``): ports on the east edge, the
   SRAM array west of them, routing on M2 to M4 shown
   (``runs/pictures/fcle_port_final_4.0.png`` is the port, and the
   ``*_spares_4.0.png`` pictures mark the spare groups).

* The port lost 11% of its cells with the four CDC FIFO entries, and its
  wire and power fell with them. Its hold slack is the trim margin of the
  routed stage plus the difference to sign-off's extraction, as before.
* The top's hold cells rose by 243, to 800 of the 1,148 allowed: 306 sit
  on scan paths (199 in release 3.0) and 157 and 44 in the two classes of
  the top's SRAM and port pins. Each is on a traced hold path. We did not
  trace the rise further; the outline and the placement are new.
* The line rate of the sustained workload fell from 99.94% to 99.63%,
  with the third fill word of every gap (R4-1).

Flat timing
~~~~~~~~~~~

``make measure`` times the top with the four routed ports flat. Setup is
met in every mode (worst +68.8 ps at SS), and hold is missed at FF in three
modes, on paths inside port 0:

======  ========  ==========  ==========================================================================
Mode    WNS       TNS         Worst path
======  ========  ==========  ==========================================================================
gfc64   -0.2 ps   -0.9 ps     ``u_clocking.u_enable64_sync.stage2`` to ``u_clocking.u_running64_sync.stage1``
gfc32   -0.7 ps   -2.8 ps     the same synchronizer path of the rate switch
shift   -11.6 ps  -455.9 ps   ``u_tx_fifo.store[7][38]`` to ``u_tx_fifo.rd_data_q[38]``
======  ========  ==========  ==========================================================================

The port alone meets the shift path by 9.6 ps. In the flat top the launch
flop's clock comes through the top's core_clk trunk and bypass and arrives
at 209.7 ps, and the capture flop's through the scan trunk and the port's
lclk bypass at 276.6 ps, so the top adds about 21 ps of skew that the port's
views do not show. Release 3.0's trim margin for shift in the port
(10 ps, for the 6.5 ps that flat timing found then) no longer covers it.
The fix is either more hold margin in the port's shift and functional
trims or a trunk balance at the port taps that brings the scan tree and
the core tree within a few ps, and then a new layout of both levels. A
trial of the first, on ``bad6408`` with the port's trim margins raised from
3, 3 and 10 ps to 7, 7 and 25 ps (gfc64, gfc32 and shift) and nothing else
changed, met flat hold in every mode (+10.7 ps at FF in gfc64 and gfc32,
+8.4 ps in shift), but left 3,396 hold cells in the port against the limit
of 410, so it is no fix. The margin has to reach the few paths that the
top's skew shortens, by a trunk balance at the port taps or by delay on
those paths alone.

Flat timing closed
~~~~~~~~~~~~~~~~~~

The two kinds of miss had different causes, and neither needed the port
laid out again.

*Shift.* ``make measure-shift-crossings`` (new) times the worst hold path
each way between a port's core_clk and lclk registers, flat and alone. The
port alone keeps 10.9 ps from core to lclk and 47.5 ps back, because its
lclk tree runs behind the test bypass. Flat, the core trunk and the scan
trunk part at the input buffer of ``scan_clk``, and their 5% derates took
15 to 22 ps from both directions:

========  ==========================  ==========================
Port      ``bad6408``                 ``8d22019``
          core to lclk, lclk to core  core to lclk, lclk to core
========  ==========================  ==========================
alone     +10.9, +47.5 ps             +10.9, +47.5 ps
u_port0   -11.6, +26.3 ps             +6.5, +11.9 ps
u_port1   -10.5, +27.0 ps             +7.6, +12.5 ps
u_port2   -8.8, +29.4 ps              +8.3, +16.0 ps
u_port3   -5.5, +33.1 ps              +10.5, +20.8 ps
========  ==========================  ==========================

Every port had room the other way, so the top's balancing step now lets the
scan, lclk64 and lclk32 trunks lead the core trunk at the port pins by
24 ps at FF on the placement estimate, within 3 ps, where it had matched
them at SS within 12 ps (``8fd0301``; budgets note, Scan clock lead). The
scan trunk's HB2 delay cell became a BUFx2, and the estimate's lead 23.3 ps.
A first try at 18 ps, with no allowance for the routed trunks, chose an HB1
(14.1 ps on the estimate); it was stopped at the tree stage, since that lead
would have left port 0 short from core to lclk.

*gfc64 and gfc32.* The port's SDC names the mux output lclk, a clock of its
own, and lifts the hold checks between it and the source clocks, whose gate
states pass only through two-flop synchronizers (constraints note). Flat,
the live source clock runs on through the mux, and the flat script lacked
that exception, so ``u_enable64_sync`` to ``u_running64_sync`` became a hold
check within one clock that the port alone never has. ``flat_ports.tcl`` now
names those paths by their registers, 6 on the source clocks and 1,999
behind the lclk bypass in each port (``8d22019``). Its guard was seen to
stop the session on a copy that compared the database's escaped names with
the timer's ("1901 on the source clocks, 104 of 1999 behind the mux").

``make signoff SIGNOFF_OPTIONS=--record`` on ``8d22019`` took 60 minutes.
The port's inputs were unchanged, so its layout is that of ``bad6408``;
the top was laid out again from the tree stage. All 29 steps passed, with
SIGNOFF PASS for ``fcle_port`` (27 checks) and ``zinnia_fcle`` (29), and
``runs/signoff.csv`` holds their figures.

================================  ===================  ===================
Top (flat, or alone)              ``bad6408``          ``8d22019``
================================  ===================  ===================
Flat setup, SS                    +68.8 ps             +57.7 ps
Flat hold, FF, gfc64 and gfc32    -0.2, -0.7 ps        +10.1 ps
Flat hold, FF, shift              -11.6 ps             +6.5 ps
Top setup, SS (sign-off)          +72.6 ps             +67.6 ps
Top hold (sign-off)               +6.2 ps (shift FF)   +4.9 ps (shift FF)
Hold cells of the top             800                  888
  of them at the SRAM pins        157                  274
Worst lclk sink, SS               440.3 ps             423.9 ps
SRAM lead at SS                   77.9 ps              74.1 ps
Static IR drop of the top         0.90%                1.04%
Power, workload at TT             123.77 mW            123.51 mW
================================  ===================  ===================

.. figure:: pictures/zinnia_fcle_final_8d22019.png

   The routed top of ``8d22019``.

The line trunks lost their HB delay cells, so lclk reaches the ports
16 ps earlier at SS. The balance of the core roots was the same as
before to 0.1 ps, but the placement that follows it moved cells, and the
SRAM clock pins came 2 to 3 ps later: the SRAM lead fell by 3.8 ps at SS,
and the SRAM inputs, whose hold need sets that lead, took 117 more hold
cells. We did not trace this further, since the count stays under the
limit of 1,148. The top's worst drop moved from ``u_port2`` to a buffer of
the SRAM clock tree (6.70 mV).

Excerpts of the run's reports::

  SIGNOFF PASS fcle_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS zinnia_fcle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS hold/shift/fast: WNS 6.5 ps, TNS 0.0 ps, limit 0.0 ps
  PASS hold/gfc64/fast: WNS 10.1 ps, TNS 0.0 ps, limit 0.0 ps
  INFO mux crossing u_port0: 6 registers on the source clocks, 1999 behind the mux
  PASS limit/zinnia_fcle: 888 hold cells, limit 1148
  29 passed, 0 failed


Mutant survivors
----------------

Sign-off's mutant check runs the top-level bench alone. The port passes
with 86.7% of all mutants and 80.0% of control mutants (bars 85% and 70%).
Its first run on ``77fdb80`` caught 83.3% of all: mutant 27, which keeps
the framer's hold-off count from clearing while the link is down, survived
because every first frame after a link reset still waited in the top's
region and came later than the hold-off anyway. The credit run's new step
with link resets near the end of a long frame (``bad6408``) catches it. The
port's survivors:

==========  ======================================================  ============================================================
Mutant      Change                                                  Why nothing at the pins changes, or what catches it
==========  ======================================================  ============================================================
9, 103      the lclk32 reset synchronizer's output held high, so    link_rst_n still forces the select low, so the enable falls
            the lclk32 enable synchronizer is never reset           two lclk32 cycles later, inside the 40 ns minimum reset, and
                                                                    the mux still breaks before it makes (release 3.0's 8, 101)
11          ``scan_clk`` stuck at 1 on the rx bypass mux            used only with test_mode high; scan is simulated on the
                                                                    netlists (``make scan-shift-LEVEL``)
15          ``settled`` stuck at 1                                  a second speed write must pass the register handshake and two
                                                                    lclk synchronizers (about seven edges) while a switch settles
                                                                    in five (release 3.0's 14)
29          an LRR run is recognized in word 1 only                 the port misses only a run of exactly three LRR words that
                                                                    starts in word 0, and takes a longer run one cycle later; a
                                                                    peer sends LRR until it sees the answer. The loopback bench
                                                                    passes with this mutant
90          ``idle_state`` true in every state                      caught by the loopback bench's case of a core reset in LRR_RX
                                                                    with a false LR in the old LRR (12 link resets, BENCH FAIL);
                                                                    the top bench has no line delay or false words
98          the credit engine's ``ok`` after a frame start          ``ok`` is wrong only in the cycle after a start, while the
            inverted                                                framer is inside the frame and does not read it, and the next
                                                                    cycle computes it again
101         the receive record counts while it replays              caught by the port receive-queue bench (``tests/port_rxq``,
                                                                    wrong SOF codes and words); the top's pool writer never holds
                                                                    rxq_ready low long enough to fill the record
==========  ======================================================  ============================================================

Mutants 29, 90 and 101 were run by hand against the loopback and
receive-queue benches on a copy of the RTL with the mutation; 90 and 101
fail there, and 29 passes. The reasons of 9, 15 and 98 rest on the RTL and
on release 3.0's analysis, not on a run.

The top passes with 93.3% of all mutants and 85.0% of control mutants. Its
survivors:

==========  ======================================================  ============================================================
Mutant      Change                                                  Why nothing at the pins changes, or what catches it
==========  ======================================================  ============================================================
top 21      port 1's rx reset synchronizer output never reset       the rx reset asserts one rx_clk cycle late, which the
                                                                    specification does not time (release 3.0's top 21)
top 33      the elastic store takes word 1 of every cycle for a     the write side can then delete a fill word that stands alone
            fill word when it decides a deletion                    after a non-fill word; frames and primitives around it are
                                                                    intact, and the port gap and elastic-store benches passed with
                                                                    it when run by hand. The elastic-store bench's second testbench (``rx_elastic_fill_tb``, added after the run) numbers every word and fails with this mutant (2,826 errors) and passes without it; sign-off's mutant check does not run it.
top 91      a counter record sent although its low half wrapped     needs 65,536 frames or a link reset between the two reads,
                                                                    and the record sent again is one the ring copy holds
                                                                    (release 3.0's top 91)
top 100     writer 2 reads entry 0's last flag for entry 2          a wrong take needs two completions waiting while entries 0
                                                                    and 1 refill, which the pool's turn order never allows
                                                                    (release 3.0's top 100)
top 103     reader 2 loads its output register only while txq is    the first beat of a frame then loads one cycle after the
            ready                                                   port's grant raises txq_ready, which delays the frame's start
                                                                    by a cycle and changes nothing the port sends
==========  ======================================================  ============================================================


Not run
-------

* ``scripts/revision4_cases.sh`` runs RTL only. The netlists of revision 4
  pass the top bench in sign-off's gate simulation of both levels; release
  3.0's netlists were not run against the new cases.
* The unbounded proofs of the FIFO's restart handshake (``words`` and
  ``restart`` in ``tests/cdc_fifo/formal/cdc_fifo.sby``) did not finish in
  about 50 minutes; the bounded task found no counterexample through 70
  steps. Neither is part of a make target.
* The held-flush case runs at 64GFC only.
* The four-state simulation of ``rx_elastic`` alone was not run; the port's
  netlist passes ``make four-state-fcle_port``.


