RTL revision 3 and the layouts of release 3.0
=============================================

RTL revision 3 is frozen at ``62d42da`` (specification, Change list). It
folds release 2.1's metal-only patch into the RTL and fixes the three faults
of the link reset that the metal layers could not reach. Both levels were
then laid out anew from it on release 2.0's outline, pins and pin order, with
the spare groups placed where the registers are. This record gives the
changes with their failing cases, the testbench's changes against release
2.1's, and the layouts before and after. The layout figures come from the
release run of release 3.0 (run record Release 3.0), the release 2.1 figures
from its own release run, and the release 2.0 spare figures from release
2.0's layouts built again from ``d718010``.

RTL changes
-----------

Every change is in the port. The top's RTL is release 2.1's.

======  ==================  ============================================================  =====
Change  File                What changed                                                  Flops
======  ==================  ============================================================  =====
R-1     ``link_ctrl.sv``    release 2.1's patch folded in: LRR only once flushed and      0
                            never in the cycle that starts the flush (D-1), and a core
                            reset clears the record that LRR was sent (D-1b)
R-2     ``tx_framer.sv``    the first SOF after every entry to ACTIVE waits four cycles   3
                            of fill, eight fill words, counted while ``link_active`` is
                            high (D-2, review R3-1)
R-3     ``link_ctrl.sv``    LRR_RX sends LR while not flushed, so a core reset there      0
                            voids the IDLE until the flush has run again
R-4     ``rx_elastic.sv``   a word that the elastic store makes up is an error word,      -1
                            never IDLE (review R3-2); the ``frame_open`` flop that chose
                            between the two goes
======  ==================  ============================================================  =====

The port's synthesis grew from 17,830 to 17,893 cells (sign-off's ``size``),
the registers from 4,923 to 4,925.

Cases
-----

``make revision-cases`` runs revision 3's new bench runs against release
2.1's patched RTL (``f9911d2`` with its ``eco/link_reset.patch``) and its
port netlists, synthesized and routed after the metal-only ECO, each built
with that commit's own targets, and against revision 3's RTL and port
netlists built in the same call. The netlist columns put the port's netlist
under all four ports of the top bench, in four states from X with zero
delay. A 2.1 run that passes, a revision 3 run that fails, or a run that
can't build or ends without a verdict makes the target fail. It was run once
from an empty build folder on ``7172714``, the commit that added it (648 s, 20 of 20
runs as expected):

=============  =======  =========  ==========  =========  ===========  ============
Bench run      2.1 RTL  2.1 synth  2.1 routed  rev 3 RTL  rev 3 synth  rev 3 routed
=============  =======  =========  ==========  =========  ===========  ============
credit         fails    fails      fails       passes     passes       passes
reset_core     fails    fails      fails       passes     passes       passes
reset_rx       fails    fails      fails       passes     passes       passes
port loopback  fails    not run    not run     passes     not run      not run
=============  =======  =========  ==========  =========  ===========  ============

The first failure of each, the same line at the same time on release 2.1's
RTL and both of its netlists:

.. code-block:: text

   credit:        ERROR 11801.210 ns: link 1: SOF after only 0 words that follow LRR, expected at least 8
   reset_core:    ERROR 9256.346 ns: reset_core: port 0 sent 222 cycles of IDLE in LRR_RX during a core reset
   reset_rx:      ERROR 9692.642 ns: link 0: SOF after the port's answer while the peer is still in LR_TX
   port loopback: ERROR port 0 responds at 64GFC: port 0 sent its SOF 4 words after LRR, expected at least 8

Step by step on release 2.1:

* credit: the responder step (D-2) fails at 11.8 us, and the step with both
  ends through LRR_RX at 15.5 us (its SOF two words after LRR). The data
  words that the peer then takes outside a frame reach the bench's limit of
  25 errors, so that step's later checks are not reached on 2.1.
* reset_core: the core reset with port 0 in LRR_RX fails (R-3). The port
  sends IDLE through the reset, the peer goes active, and three frames and
  their R_RDYs are lost.
* reset_rx: the rx reset after the port's first LRR fails at 9.7 us, the
  store run dry at 37 to 54 us and the made-up words at 59.9 us (R-4). The
  run's 60 us watchdog then ends it before the count of link resets against
  the peers' activations. One run with ``+watchdog_ns=200000`` on the RTL and
  on the routed netlist showed that check failing too ("register 1c reads
  0008, expected 0004").
* port loopback: all four responder cases fail (R-2). At 32GFC with port 1
  responding a frame is lost and BB_Credit_CNT stays at 1.

On revision 3 the same runs pass in sign-off's bench and in its gate
simulation of both levels in the release run, where the top's netlist runs
with the port from its RTL. The target was seen to fail on bad inputs: with
the release 2.1 columns pointed at revision 3 (ten runs against their
expectation), with a missing netlist and a 3 s time-out (no build and time-out
misses), and with a patch hunk that does not apply.

The bench against release 2.1
-----------------------------

Release 2.1's bench is ``tb/`` and ``tests/`` of ``f9911d2`` with its patch
``eco/link_reset.patch`` applied. Its differences from revision 3's bench,
file by file (lines as ``diff`` counts them):

===========================================  =======  =======  ==========================================================
File                                         Removed  Added    What changed
===========================================  =======  =======  ==========================================================
``tb/fcle_model.sv``                         1        10       the peer's receive cycles (2) and the first SOF's count
                                                               (8) as constants, the peer's line delay and the count of
                                                               words from LRR to SOF in the link record
``tb/fcle_peer.sv``                          7        42       the strict peer goes active as late as a port of this
                                                               design and checks eight fill words before the first SOF
                                                               (four before); the line delay keeps the peer in LR_TX
                                                               after the port's answer, and an SOF or R_RDY that reaches
                                                               it there or in LRR_RX fails
``tb/zinnia_fcle_tb.sv``                     32       197      the ``+lrr_fill`` block becomes an ordinary step of the
                                                               credit run (the 32 removed lines), with a second step
                                                               where both ends finish through LRR_RX and an exact
                                                               eight-word check on the responder; reset_core gains the
                                                               core reset in LRR_RX; reset_rx gains the rx reset after
                                                               the first LRR behind the line delay, the store run dry at
                                                               200 ppm with traffic, and the count of link resets
                                                               against the peers' activations; reset_link gains three
                                                               link resets with a short frame before each
``tests/port_loopback/core_model.sv``        1        2        the flush delay becomes a setting
``tests/port_loopback/link_channel.sv``      2        59       the channel counts deleted fill words and the words from
                                                               LRR to the first SOF; the two removed lines push the word
                                                               pair through a new deletion step
``tests/port_loopback/port_loopback_tb.sv``  15       171      each port as the responder at 64GFC and 32GFC with a
                                                               fill word deleted after its LRR; each port on line clocks
                                                               of its own, 200 ppm apart, with a steady run that must
                                                               see both stores delete and insert; seven rate switches
                                                               (five before); the shortest-phase limit scales with the
                                                               port's period
===========================================  =======  =======  ==========================================================

No check was removed or relaxed. Two changed checks are written out here:

* The loopback's credit check counted R_RDYs from each link reset word. With
  the ports 200 ppm apart an R_RDY of the old login can fall between two link
  reset words, so the count now restarts while the port is not active. A lost
  R_RDY with the check on still fails the run (4 frames out).
* The loopback's shortest lclk phase was 587 ps for both ports. Port 1's
  period is now longer by the offset, and its limit grows with it.

Layout
------

================================  ===========================  ===========================
Figure (release 2.1 in brackets)  fcle_port                    zinnia_fcle
================================  ===========================  ===========================
Outline                           87.912 x 65.61 um [same]     267.57 x 372.87 um [same]
Abstract against release 2.0      equal [equal]                equal [equal]
Synthesized cells                 17,893 [17,830]              60,951 [61,049]
Placed instances                  20,135 [20,105]              71,869 [71,552]
Cell area                         3,374.4 um2 [3,371.5]        11,502.4 um2 [11,473.1]
Utilization at the floorplan      58.07% [57.91%]              51.98% [51.98%]
Wire length                       95,774 um [94,784]           962,981 um [902,471]
Worst setup slack, SS             +31.3 ps [+23.7]             +65.2 ps [+89.1]
Worst hold slack, SS, TT and FF   +2.2 ps [+6.5]               +5.1 ps [+5.0]
Flat timing, setup and hold                                    +55.0 ps, +4.7 ps [+81.8, +2.3]
Hold cells (limit 410, 1,148)     347 [341]                    557 [479]
SLVT share                        1.20% [1.21%]                1.51% [1.55%]
Static IR drop                    0.18% [0.20%]                0.95% [0.95%]
Power, workload at TT             10.53 mW [10.53]             125.58 mW [125.08]
================================  ===========================  ===========================

Clock insertion and skew stay well inside the specification's limits at
both levels (integration notes, Clocks). These figures moved by more than
the noise:

* The top's setup slack fell by 24 ps, on the transmit readers'
  ``request_word`` to ``request_left`` paths (21 stages), whose launch and
  capture registers split high in the register tree. The spare flops now
  sit with the registers and the tree was built anew around them, which
  moves these paths as the run record Spare cells found (5 to 20 ps for a
  change of the tree's sinks). Flat timing follows the top.
* The top's wire grew by 6.7%. Two builds of this release that differ only
  in the 17 delay cells on the ring outputs routed 935,350 and 962,981 um,
  so the router's own spread is about 3%. The rest goes with the new spare
  groups among the logic and the rows cut between the ports, which we did
  not separate further.
* The top's hold cells grew by 78. 17 are the new delay cells in front of
  the ring outputs (class a, where the other level ports need 13 fewer), 36
  more sit on scan paths restitched over the new placement, 29 more on SRAM
  pins and 9 more on the ports' pins. Each is on a traced hold path, and the
  count is within the limit.
* The port's hold slack fell from +6.5 to +2.2 ps on its receive bus at FF
  (``rx_data[42]``). The routed stage trims hold cells down to a margin of
  3 ps on the flow's own extraction, so sign-off's figure lands anywhere a
  few ps above zero. Flat timing reads the port's hold inside the top at
  +3.2 ps in gfc64 at FF.
* The clock trees were built anew at both levels on the new placements, and
  their insertion fell: the port's rx_clk from 172.1 to 154.7 ps and its mux
  output lclk from 214.9 to 205.0 ps at SS, the top's worst core_clk sink
  from 359.2 to 339.4 ps. We did not trace the cause further, since every
  figure moved away from its limit. Skew stayed within 2.6 ps of
  release 2.1's.
* The top's power rose by 0.5 mW (0.4%), with the longer wire and the 78
  more hold cells.
* The port's setup slack rose by 7.6 ps, on ``core_srst_n`` into the receive
  FIFO, a path that no change of revision 3 touches.

Spare grid
----------

Release 2.0 set the groups on a fixed grid. Revision 3's layouts keep only
the grid points that own a register within the reach and add groups at the
legal point nearest the farthest register (floorplan note, Spare cells).
``make spare-grid-LEVEL`` judges the placed groups.

========================================  ========================  ========================
Figure                                    release 2.0               release 3.0
========================================  ========================  ========================
Port, groups and spare cells              16, 192 (0.95%)           16, 192 (0.95%)
Port, worst register distance             13.2 um                   14.5 um
Top, groups and spare cells               72, 841 (1.18%)           57, 682 (0.95%)
Top, groups by region                     macro channels 27,        macro channels 33,
                                          north band 21,            west strip 17,
                                          west strip 24             north band 4,
                                                                    keep-out edge 3
Top, worst register outside the keep-out  23.6 um                   22.4 um
Top, worst register in the port keep-out  56.0 um, 21 beyond 40 um  32.8 um, none beyond
Top, groups with no register in reach     18                        0
Top, check                                fails (reach, lonely)     passes
========================================  ========================  ========================

Release 1.2's ECO still fits on the groups near it: it needs 184 cells at the
top, and the 32 groups in its box offer 288 gates, with 96 INV against 76
needed and 32 NOR2 against 28. At the port the 11 groups in its box offer 99
gates for its 27 cells, and D-1's delta (7 cells) finds 54 gates on the 6
groups within 25 um of its registers. The port's groups did not move.

``runs/pictures/zinnia_fcle_spares_3.0.png`` shows the top's groups in red on
the placed cells, from ``make spare-picture-zinnia_fcle`` of the release run.

Mutant survivors
----------------

Both levels meet the mutant bars in the release run (port 86.7% of all and
85.0% of control, top 96.7% and 85.0%). Port mutant 13 (the transmit FIFO's
synchronizer of the read side's reset state stuck at 1) survived the first
recording run and is caught by reset_link's three added link resets. Eleven survive. We
worked each through the RTL against the specification and the interface
note, and none changes what either defines at the pins, so none got a new
step:

===========  ======================================================  ===========================================================
Mutant       Change                                                  Why nothing at the pins changes
===========  ======================================================  ===========================================================
port 8, 101  the lclk32 enable synchronizer loses its reset          link_rst_n still forces the select low, so the enable falls
                                                                     one lclk32 cycle later, inside the 40 ns minimum reset; the
                                                                     mux still breaks before it makes
port 11      ``scan_clk`` stuck at 1 on the rx bypass mux            used only with test_mode high; scan is simulated on the
                                                                     netlists (``make scan-shift-LEVEL``)
port 14      ``settled`` stuck at 1                                  a second speed write must pass the register handshake and two
                                                                     lclk synchronizers (about seven edges) while a switch settles
                                                                     in five; writes reached a port at least 77.6 ns apart
port 27      bit 1 of the synchronized write pointer inverted in     only the fill-insertion level reads it, off by 1 or 3
             the elastic store's read level                          entries; with the mutant every run passes, the store never
                                                                     fills or runs dry, and only the latency to m_axis moves
port 98      the receive FIFO's far pointer steps without a write    the FIFO reads full at 11 of 12 entries after an idle write
                                                                     cycle, and the port holds at most 3 beats at the specified
                                                                     clocks
port 109     ``rd_code`` cleared through ``rd_running`` alone        it clears one core_clk cycle later, inside the 40 ns minimum
                                                                     core reset
top 21       port 1's rx reset synchronizer output never reset       the rx reset asserts one rx_clk cycle late, which the
                                                                     specification does not time
top 91       a counter record sent although its low half wrapped     needs 65,536 frames or a link reset between the two reads,
                                                                     and the record sent again is one the ring copy holds
top 100      writer 2 reads entry 0's last flag for entry 2          a wrong take needs two completions waiting while entries 0
                                                                     and 1 refill, which the pool's turn order never allows; the
                                                                     pool's unit bench passes with it, and a monitor over the
                                                                     twelve runs and 75 more bursts never saw the state
top 102      reader 2 loads its output register one cycle later      only while the port's transmit FIFO is full, so the framer
                                                                     never waits
===========  ======================================================  ===========================================================

The reasons of port 14 and top 100 rest on cycle counts worked by hand and
on simulation, not on a proof. The single-writer unit bench, which holds
completions back as the pool never does, fails at once on top 100.

Not run
-------

* The port loopback bench runs on RTL alone. It sets the port's FIFO depth
  to 8 and reads signals inside the port, which the flat netlists, built at
  the default depth of 12, don't have.
* The loopback's 16 random-start seeds were not run on release 2.1. On
  revision 3 they pass in ``make units``, which CI runs.
* The edit and layer fault checks of the metal-only step wait for the next
  real metal-only change, because revision 3 folds the only patch there was.
