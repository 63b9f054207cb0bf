Integration notes
=================

Zinnia-FCLE is delivered as one hardened block, ``zinnia_fcle``, of 261.954 x
365.04 um in the ASAP7 kit. It contains four placements of the hardened port
``fcle_port`` (79.488 x 65.61 um) in a column on its east edge, twelve
``fakeram_256x128`` SRAMs west of them, and the top logic along its west side.
These notes give what the chip needs to place, supply, clock and connect it.
Behaviour behind the pins is in the specification and the interface note, and
we only point to them here.

These notes describe RTL revision 5, frozen at ``3f2ab14``, laid out on the
outlines of revision 4 given above. Every figure in them is from the sign-off
run of commit fb18b42, which carries the RTL of 3f2ab14 and lays it out with
the top's scan clock lead (budgets note, Scan clock lead). Both levels were
laid out anew from the netlists of revision 5, which start at 58.19% of the
port's core and 51.99% of the top's, within a point of the specification's
starting utilization. The outlines, pins and LEF shapes are unchanged from
revision 4. Each level keeps release 1.2's pins in order, layer and shape, and
the pins of its east edge sit on revision 4's east edge at unchanged heights.
The abstracts are therefore not release 2.0's, and the chip must take the new
LEFs, whose shapes are those of revision 4. Release 3.0 remains commit
``451482f``, with RTL revision 3 (specification, Change list, R-1 to R-4).

RTL revision 5 changes what a peer sees, against revision 4, in these ways:

* In LR_TX every run of LR or LRR counts as new once the state has lasted
  4,096 lclk cycles (4.8 us at 64GFC, 9.6 us at 32GFC). Revision 4 could wait
  for good in two cases: a port taken offline in LR_TX (CTRL bit 0 or
  ``link_rst_n``) after its peer had answered from LR_RX, and a core reset in
  the first IDLE cycle of LRR_RX whose IDLE the peer's elastic store cut to
  one word. Such a link now comes back by itself about 4,096 lclk cycles
  after the port entered LR_TX again, without software at the peer. Nothing
  else changes on the line (specification, Link reset, and Core reset in
  LRR_RX and made-up words).
* The port keeps up to two transmit grants out, within LOGIN less
  BB_Credit_CNT when each is given, so back-to-back frames of every length
  leave at line rate. Frames of 6 words start once every 6.00 lclk cycles
  at either rate, where revision 4 needed 8.04 at 64GFC (the bench's
  minframes run). Grants stay valid when software lowers LOGIN, while the
  link is up or after ``link_rst_n``, so up to two frames can then wait in
  the port's transmit FIFO for credit.
  ``link_rst_n`` can lose the frame being sent and up to two frames that the
  port had taken from txq but not started, or three after a core reset,
  where revision 4 lost at most one. A first beat that the port takes up to
  the third core_clk edge after the lclk edge that first samples
  ``link_rst_n`` low (the fourth if a synchronizer resolves late, within
  12 ns of the fall) counts among them. Only the core reset clears the
  grant count (specification, Transmit path, and Resets; interface note,
  Host transmit rules).

RTL revision 4 changed what a peer sees, against release 3.0, in these ways,
and revision 5 keeps them except as given above:

* Every gap between frames ends in at least three fill words in a row, after
  any R_RDY or BB_SC, so the gap behind a full-size frame is three words, or
  five with an R_RDY in it, where release 3.0 left two or three. The elastic
  store deletes or inserts a fill word wherever two stand in a row, also
  across two cycles, and needs two fill words in a row in some gap at least
  once in every 20,000 words (specification, Elastic store).
* A frame that starts while the port's receive FIFO is full reaches the pool
  as a cut frame and owes its R_RDY, so a peer that keeps to its credit gets
  all of it back (specification, Frame reception and CRC).
* Frames for a port stay in the top's transmit region until the port has a
  grant for them, and the first SOF after a link reset can come a few
  cycles after the twelve fill words. Revision 5's list above gives the
  frames that can be outside the region and those that ``link_rst_n`` can
  lose.
* The port sends LR only from LR_TX. LR_RX sends LRR from its entry, and
  LRR_RX sends LRR until the port has flushed and then IDLE. ACTIVE goes to
  LR_RX on LRR as on LR (specification, Link reset).
* The port recognizes LR and LRR on three words in a row and fill words on
  two, so a peer must send LR, LRR and fill without a break until it sees
  the port's answer, as FC-FS asks. A run of LR or LRR that was already
  arriving when the port entered its state does not move it on.
* The port leaves LR_RX and LRR_RX on IDLE or ARB(ff) alike. It sends IDLE
  in LRR_RX and, from its first cycle in ACTIVE, the fill word of CTRL bit
  2, so with bit 2 set a peer that waits in LRR_RX after the port's LRR sees
  ARB(ff), never IDLE. Such a peer must accept ARB(ff) there, or bit 2 must
  stay clear.
* After a core reset in LRR_RX once IDLE has gone out, the port starts over
  from LR_TX. A peer in LR_RX or LRR_RX that receives this new LR must start
  over from LR_TX too, and an active peer runs one more link reset
  (specification, Core reset in LRR_RX and made-up words).
* A peer must send at least ten fill words between its entry to ACTIVE and
  its first SOF, or seven when its LR and LRR ahead of them lasted less than
  about 1/ppm lclk cycles. The port can drop a frame that comes sooner, and
  the peer's credit for it then comes back only with the next BB_SCs or link
  reset. The port itself sends twelve, which a peer of this design receives
  as at least six after any stretch of LR and LRR (specification, First frame
  after a link reset).

The host's rules are unchanged. A port that cannot send keeps its frames in
its region, apart from up to two under grants given before LOGIN was
lowered, so ``s_axis_room[p]`` falls once eight frames wait for it
(interface note, Host transmit rules). Frames that wait when the port enters
ACTIVE leave after the twelve fill words.

Since release 1.2, ``m_axis`` shows frames cut after at most one word in a
new way (interface note, Partition ports). Every frame carries its own SOF
code on its first beat, and every frame with ``m_axis_tuser`` bit 5 set
carries EOFa on its last beat. Host logic that took an SOF code of 3 on a
frame with bit 5 as a sign of a cut frame must read bit 5 instead. A frame of
one beat carries its own words when it kept at least one word. A frame closed
after at most one word shows one word of no defined value, in practice a word
of an older frame, and so does the last beat of a frame that met a full
receive FIFO (specification, Frame reception and CRC).

The figures come from one run of ``make signoff`` on commit fb18b42. That run
reused the layouts and GDS of both levels, which the same inputs had built for
3f2ab14, signed off the port and the top around it, ran every check of the
project with ``make measure`` and the hold-cell count among them, and built the
hand-off folder. The folder's manifest records fb18b42 with a working tree that
was not clean (one path changed, the renewed ``runs/signoff.csv``).

=========  ==================================================================================
Run        Layout and reports
=========  ==================================================================================
fb18b42    the port and the top of revision 5 (RTL of 3f2ab14) on the outlines of revision 4, the
           top with the scan clock lead, each with its own sign-off run, timed flat through
           four ports by ``make measure``
=========  ==================================================================================

Both levels pass sign-off in that run without the release bars, since it is
not a release (SIGNOFF PASS for ``fcle_port`` and for ``zinnia_fcle``). The
top's size check passes with 61,489 cells against 183,000 allowed, and its
levels check passes on the port's own sign-off report of the same run.

Flat timing through the four ports passes in that run in every mode at SS
and FF. The worst setup slack is +48.0 ps at SS in gfc64 and gfc32. The worst
hold slack is +4.9 ps at FF in shift, at the first stage of the synchronizer
that brings the receive FIFO's write pointer from the lclk side to the core
side in ``u_port0``, and +10.3 ps at FF in gfc64 and gfc32. Across the
crossings between each port's ``core_clk`` and lclk registers in shift, the
lclk to core direction is the thinner one at FF in every port
(``make measure-shift-crossings``):

=====================  ==============  ==============
Hold slack at FF       Core to lclk    Lclk to core
=====================  ==============  ==============
``u_port0``            +19.4 ps        +4.9 ps
``u_port1``            +20.6 ps        +5.5 ps
``u_port2``            +23.1 ps        +7.0 ps
``u_port3``            +29.3 ps        +7.6 ps
=====================  ==============  ==============

The port alone has the opposite balance (Clocks of the port, below). The
cause of the balance in the flat top of fb18b42 was not traced.

Outline and placement
---------------------

=============================  ====================  ====================
Item                           fcle_port             zinnia_fcle
=============================  ====================  ====================
Die                            79.488 x 65.61 um     261.954 x 365.04 um
Core margin to the die edge    1.08 um               2.16 um
Placed                         four times, in R0     by the chip
=============================  ====================  ====================

The ports' origins in the top are at x 180.144 um and y 2.16, 71.28, 140.4 and
209.52 um (``u_port3`` to ``u_port0``). Edges and positions in these notes
are those of the top in R0, with its PCS pins facing east.

Clocks
------

All clocks are asynchronous to one another. Every clock must run while any
reset that it reaches is asserted (specification, Resets).

=================  ==========  =====  =====  ===================  ==========================================
Pin                Period      Edge   Layer  Position (um)        What the chip supplies
=================  ==========  =====  =====  ===================  ==========================================
``core_clk``       888 ps      west   M6     y 29.20              1.125 GHz core clock
``lclk64``         1176 ps     west   M6     y 24.46              850 MHz word clock for 64GFC
``lclk32``         2352 ps     west   M6     y 27.41              ``lclk64`` divided by two, in phase
``ring_clk``       10 ns       west   M6     y 31.63              100 MHz register ring clock
``scan_clk``       10 ns       west   M6     y 27.66              100 MHz scan shift clock
``pcsN_rx_clk``    1176 or     east   M6     y 242.32, 173.20,    each PCS's recovered receive clock, at
                   2352 ps                   104.08, 34.96        the rate of its port
``pcsN_tx_clk``    output      east   M6     y 221.97, 152.85,    none, the port's forwarded ``lclk``
                                             83.73, 14.61
=================  ==========  =====  =====  ===================  ==========================================

Positions are along the edge from the die's south-west corner, in the layout
of fb18b42, and are given for ports 0 to 3 where there are four. The chip must
keep to these rules:

* ``lclk32`` is ``lclk64`` divided by two, with each rising edge on a rising
  edge of ``lclk64``, as the constraints declare it. Every path between the
  two is a synchronized crossing (constraints note, Exceptions).
* Each port chooses its line clock with its own CTRL speed bit, and a switch
  completes only after the new clock's domain has seen the old gate close
  (specification, Rate switch). Both line clocks must therefore run while any
  port may switch.
* In shift (``test_mode`` high) the top's bypasses put ``scan_clk`` on
  ``core_clk`` and ``ring_clk`` inside the block. The chip must also drive the
  ``scan_clk`` waveform on ``lclk64``, ``lclk32`` and every ``pcsN_rx_clk``,
  as the shift constraints and the scan shift simulation assume. ``core_clk``
  and ``ring_clk`` may stay low in shift.

Insertion and skew at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the latest arrival of the rising edge at a register clock pin,
counted from the top's clock pin with the 5% late derate of the constraints,
timed flat through the four ports (``make measure-clocks-zinnia_fcle``). Skew
is the latest arrival less the earliest among one clock's registers, with no
common-path credit. The limits are 600 ps of insertion for ``core_clk`` and
``lclk``, 350 ps for the receive clocks, 100 ps of skew for ``core_clk`` and
``lclk`` and 80 ps for the receive clocks.

========================================  ============  ============  ============
Figure (gfc64 unless named)               SS fb18b42    TT fb18b42    FF fb18b42
========================================  ============  ============  ============
``core_clk``, worst sink                  333.7 ps      265.2 ps      231.8 ps
``core_clk`` skew, top's registers        26.3 ps       22.3 ps       20.9 ps
``core_clk`` skew within each port        4.9 ps        3.8 ps        3.4 ps
``core_clk`` at the 12 SRAM clock pins    248.0-253.5   193.1-197.5   163.2-170.2
``lclk`` through the mux, gfc64           348.2-393.5   267.9-311.3   225.2-267.7
``lclk`` through the mux, gfc32           341.9-389.2   262.4-307.7   220.5-264.8
``lclk``, worst sink in either mode       393.5 ps      311.3 ps      267.7 ps
``lclk`` skew within each port            6.8 ps        6.8 ps        7.5 ps
``lclk64`` at the mux synchronizers       270.5 ps      216.8 ps      188.7 ps
``lclk32`` at the mux synchronizers       268.0 ps      214.7 ps      187.1 ps
``pcsN_rx_clk``, worst sink               156.8-157.0   118.8-119.0   99.2-99.4
``pcsN_rx_clk`` skew within its port      3.9 ps        3.6 ps        4.2 ps
``ring_clk``, worst sink                  274.9 ps      215.8 ps      185.4 ps
========================================  ============  ============  ============

A range runs from the earliest port, or SRAM, to the latest, in ps. For
``lclk`` port 3 is the earliest and port 0, the farthest from the clock pins,
the latest. The ``lclk`` figures count from the ``lclk64`` or ``lclk32`` pin
through the port's glitch-free mux and test bypass.

The budgets of the host buses and the ring count from the mean arrival of
their clock at the top's own registers, which sign-off reports at every
corner.

========================================  ============  ============  ============
Mean arrival at the top's registers       SS fb18b42    TT fb18b42    FF fb18b42
========================================  ============  ============  ============
``core_clk``                              295.3 ps      229.2 ps      194.8 ps
``ring_clk``                              254.0 ps      200.0 ps      172.2 ps
``scan_clk`` in shift                     295.4 ps      229.2 ps      194.6 ps
========================================  ============  ============  ============

The same flat timing gives the skew of ``ring_clk``, the tree of ``scan_clk``
in shift and the delay of the forwarded clocks.

========================================  ============  ============  ============
Figure                                    SS fb18b42    TT fb18b42    FF fb18b42
========================================  ============  ============  ============
``ring_clk`` skew, top's registers        11.1 ps       9.2 ps        9.1 ps
``scan_clk`` in shift, worst sink         346.5 ps      279.5 ps      245.3 ps
``scan_clk`` skew, top's registers        70.1 ps       52.9 ps       44.3 ps
``scan_clk`` skew within each port        93.7 ps       73.3 ps       62.5 ps
``scan_clk`` spread over a port's pins    52.1 ps       39.6 ps       32.6 ps
``scan_clk`` at ports' ``core_clk`` pins  192.5-235.5   150.4-191.9   128.8-169.5
``lclk64`` to ``pcsN_tx_clk``, late       429.9-451.7   329.7-352.1   271.9-298.5
``lclk64`` to ``pcsN_tx_clk``, early      370.4-389.0   286.1-304.0   236.7-258.5
``lclk32`` to ``pcsN_tx_clk``, late       425.1-447.4   324.3-348.6   267.2-295.6
``lclk32`` to ``pcsN_tx_clk``, early      365.1-384.1   280.5-300.2   231.9-255.4
``scan_clk`` to ``pcsN_tx_clk``, late     382.1-404.3   293.8-319.3   244.8-274.6
``scan_clk`` to ``pcsN_tx_clk``, early    329.0-348.0   254.9-275.8   213.3-238.0
SRAM clock pins ahead of their drivers    67.9 ps       50.7 ps       41.3 ps
========================================  ============  ============  ============

The ``scan_clk`` rows hold in shift. The spread is the largest difference,
at any one port, between the arrivals of ``scan_clk`` at its ``core_clk``,
``lclk64``, ``lclk32`` and ``scan_clk`` pins. In every port and at every
corner the ``core_clk`` pin is the latest and the ``scan_clk`` pin the
earliest, the direction of the lead that the top sets on purpose (budgets
note, Scan clock lead). Whether the whole spread of fb18b42 is the intended
lead was not traced. The ``pcsN_tx_clk`` rows give the latest and the
earliest arrival of the rising edge at the pins, counted from ``lclk64`` in
gfc64, from ``lclk32`` in gfc32 and from ``scan_clk`` in shift. The top's
timing views of the hand-off hold the same delays. The SRAM lead is the mean
arrival at the registers that drive the SRAMs less the mean at the SRAM clock
pins.

Clocks of the port
~~~~~~~~~~~~~~~~~~

Another top that places ``fcle_port`` needs the figures below, taken at the
port's own pins in the run of fb18b42. The worst sink and skew come from
``make measure-clocks-fcle_port`` and the mean from the port's sign-off run,
all in gfc64. In gfc32 the ``lclk`` worst sink is at most 0.7 ps earlier.

==================  =====  =====  =============  ==================  ==================  ==================
Clock pin           Edge   Layer  Position (um)  SS worst, skew,     TT worst, skew,     FF worst, skew,
                                                 mean (ps)           mean (ps)           mean (ps)
==================  =====  =====  =============  ==================  ==================  ==================
``core_clk``        west   M4     y 11.82        103.7, 4.9, 92.9    79.0, 3.8, 71.1     66.1, 3.4, 59.7
``lclk64``          west   M4     y 12.97        77.5, 0.0, 71.8     57.4, 0.0, 53.4     47.1, 0.0, 44.0
``lclk32``          west   M4     y 13.12        78.6, 0.1, 72.7     58.3, 0.1, 54.1     47.8, 0.1, 44.6
``lclk`` (mux)      none                         200.6, 6.8, 181.4   152.0, 6.8, 137.0   126.2, 7.5, 113.5
``rx_clk``          east   M4     y 32.84        156.0, 3.9, 141.9   118.3, 3.6, 107.7   98.8, 4.2, 90.0
``scan_clk``        west   M4     y 12.68        165.2, 93.7, 132.7  127.0, 73.3, 102.0  107.1, 62.5, 86.0
``pcs_tx_clk``      east   M4     y 12.40        229.3, 228.6        171.9, 171.3        140.9, 140.3
==================  =====  =====  =============  ==================  ==================  ==================

The ``lclk64`` and ``lclk32`` rows cover their direct sinks alone, the
synchronizers of the clock mux. The ``scan_clk`` row holds in shift. The
``pcs_tx_clk`` row gives the latest arrival of the rising edge at that pin,
from ``lclk64`` in gfc64 and from ``lclk32`` in gfc32. Three more points bind
such a top:

* The port has no bypass on ``core_clk``, so the top must put ``scan_clk`` on
  that pin in shift.
* The port's timing view carries no removal check for ``rx_rst_n``, so the
  top must time that path flat. Ours puts an HB2 delay cell in front of each
  port's ``rx_rst_n`` pin (fb18b42).
* In shift, with every clock pin of the port on one arrival, the port's
  crossings between its ``core_clk`` and lclk registers keep 11.0 ps of hold
  slack at FF from core to lclk and 49.2 ps from lclk to core. A top whose
  paths to ``core_clk`` and to ``scan_clk`` part far from the port must count
  their derates against these, as ours does with its lead.

Since release 3.0 our top also puts an HB2 delay cell in front of the port
buffer of each ring output (``ring_out_start`` and ``ring_out_data[15:0]``),
17 in all in fb18b42.
Flat timing in shift times these outputs against a mean arrival of
``scan_clk`` that counts the ports' registers as well. That arrival is later
than the one the top sees alone, and without the cells these outputs fell
short of hold at FF. The port itself has no such cells.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock (specification, Resets), so the chip can assert
and release it at any time. The constraints time each reset from its pin to
its synchronizer within one ``core_clk`` period (888 ps).

====================  =====  =====  ===================  =======  ================================
Pin                   Edge   Layer  Position (um)        Minimum  Slowest clock it must reach
====================  =====  =====  ===================  =======  ================================
``core_rst_n``        west   M6     y 32.14              40 ns    ``lclk32``
``link_rst_n[3:0]``   west   M6     y 24.34 to 32.02     40 ns    ``lclk32``
``pcsN_rx_rst_n``     east   M6     y 242.70, 173.58,    40 ns    ``pcsN_rx_clk`` at 32GFC
                                    104.46, 35.34
``ring_rst_n``        west   M6     y 31.50              100 ns   ``ring_clk``
====================  =====  =====  ===================  =======  ================================

The minimum lengths are derived in the budget notes (Reset minimum lengths).
In shift every synchronizer output is held released, and the tester drives the
resets as data on ``scan_clk``.

PCS interface
-------------

Each port has its own PCS bus on the east edge, level with that port. Both
directions are source-synchronous at the pins. The receive bus is timed
against ``pcsN_rx_clk`` as it enters and the transmit bus against
``pcsN_tx_clk`` as it leaves, so no figure of the chip's clock plan enters
these budgets.

==========================================  ===============  =============  =============
Budget at the top's pins                    Constraint       64GFC          32GFC
==========================================  ===============  =============  =============
Receive data valid after the                input delay,     529.2 ps       1058.4 ps
``pcsN_rx_clk`` edge, at the latest         45% of period
Receive data held after that edge,          input delay,     0 ps           0 ps
at least                                    ``-min 0``
PCS setup and wire skew before the next     output delay,    529.2 ps       1058.4 ps
``pcsN_tx_clk`` edge, at most               45% of period
PCS hold and wire skew after that edge,     output delay,    0 ps           0 ps
at most                                     ``-min 0``
==========================================  ===============  =============  =============

Setup uncertainty is 35.3 ps at 64GFC and 70.6 ps at 32GFC, and hold
uncertainty is 10 ps. Both stay inside the block. The port itself is closed
with 47% of the line period outside its own pins, since the top spends 2% on
its buffers and stubs (constraints note, Port budgets). Sign-off checks these
budgets at SS, TT and FF in gfc64 and gfc32.

``pcsN_tx_clk`` is the port's ``lclk``, the output of its glitch-free mux
behind the test bypass, and the transmit bus changes after its rising edge. In
shift it carries ``scan_clk``. When software changes a port's speed, the
forwarded clock stops low for a few cycles and restarts at the new rate, and
the PCS must follow it on its own (interface note, Where requests meet). The
rate-switch run on the routed port netlist of fb18b42 in zero delay shows no
phase under 588 ps, and traffic passes again within 5.0 ``lclk32`` cycles of
the CTRL write reaching the ``lclk`` domain, against 16 allowed. With the
port's SDF at the slow corner the mux output's shortest high phase is 593 ps
and its shortest low phase 583 ps, and traffic passes again within 5.4
``lclk32`` cycles. The
budget notes (Rate switch) leave duty cycle to sign-off's pulse-width check,
which passes at both levels.

Host streams
------------

``s_axis_*`` and ``m_axis_*`` are on M7 at the south edge, x 32.3 to
165.0 um. Both buses are timed on ``core_clk`` with 40% of the period
(355.2 ps) outside the block in each direction and a minimum of 0 ps. The 40%
count from the mean arrival of ``core_clk`` at the top's registers (295.3 ps
at SS in fb18b42), so the chip's host logic must be clocked from a tree
balanced to that arrival, or the difference comes out of its 40%. Setup
uncertainty is 26.7 ps.

The host must keep the rules of the interface note (Host transmit rules, Host
receive rules). Those that bind the chip's host logic are:

* Start a frame for port p only while ``s_axis_room[p]`` is high. The bit
  counts every beat accepted up to three cycles earlier, so after the beat
  with ``s_axis_tlast`` of a frame for port p, wait three cycles before
  starting another frame for port p. Frames for other ports may follow at
  once.
* Hold ``s_axis_tdest`` for the whole frame.
* Expect ``s_axis_tready`` low until 10 or 11 ``core_clk`` cycles after
  ``core_rst_n`` rises.
* Drive ``s_axis_tkeep`` for whole words. Only bit 4i, for word i, is read.
* Take ``m_axis`` frames without long stalls. A host that stalls ``m_axis``
  inside a frame of port p delays the end of that port's link reset
  (specification, Link reset).

Register ring
-------------

``ring_in_*`` and ``ring_out_*`` are on M6 at the west edge, y 186.5 to
227.0 um. Both are timed on ``ring_clk`` with half the period (5 ns) outside
the block, counted from the mean arrival of ``ring_clk`` at the top's
registers (254.0 ps at SS in fb18b42). The node passes each word on one
``ring_clk`` cycle later. Words that arrive in the first 4 ``ring_clk`` cycles
after ``ring_rst_n`` is released are passed on as operation 0 and not acted
on. The packet format and the register map are in the interface note
(Register ring).

Scan
----

The block has 20 scan chains. ``test_mode`` high replaces every clock by
``scan_clk`` and releases every reset synchronizer, and ``scan_en`` high
shifts. ``scan_in`` and ``scan_out`` are on M6 at the west edge, y 2.1 to
31.4 um, and ``scan_en`` is at y 12.18 um. In shift every input and output but
the clocks, ``test_mode`` and ``scan_en`` is timed on ``scan_clk`` at 100 MHz,
with half the period outside, counted from its mean arrival at the top's
registers.

=====  =======  ==========================================  =====  ========
Chain  Level    Clock root                                  Flops  Output
=====  =======  ==========================================  =====  ========
4p     port p   receive clock bypass                        1667   inverted
4p+1   port p   ``lclk`` bypass, first half of one snake    986    true
4p+2   port p   ``lclk`` bypass, second half                986    true
4p+3   port p   ``core_clk``                                692    true
16     top      ``core_clk`` bypass, first third            5238   true
17     top      ``core_clk`` bypass, second third           5238   true
18     top      ``core_clk`` bypass, last third             5237   inverted
19     top      ``ring_clk`` bypass                         1353   inverted
=====  =======  ==========================================  =====  ========

The lengths and polarities are from ``make scan-shift-zinnia_fcle`` on the
routed netlists of both levels in fb18b42, which shifted 386,670 bits through
all 20 chains in 21,052 cycles with no wrong or unknown bit. Every scan flop is an
SDFH, whose only output is QN, so each flop inverts the bit it passes on. The
last column gives the polarity at ``scan_out`` of a bit shifted in at
``scan_in``.

Each chain keeps to one clock root, so no chain crosses a domain and none has
a lockup latch. The flow stitches each chain after the first global placement,
in a snake over bands of 5 um, so the order of the flops changes with every
layout. The test program must therefore take the chain order from the routed
netlist of the run that it tests, since no chain description is handed off.
Capture with ``scan_en`` low is not simulated.

Power
-----

===========  =========  =====  =============================================================
Level        Pins       Layer  Shapes
===========  =========  =====  =============================================================
zinnia_fcle  VDD, VSS   M7     24 straps each, north to south, 0.288 um wide, 10.8 um apart
                               for each net
fcle_port    VDD, VSS   M5     15 straps each, north to south, 0.12 um wide, 5.4 um apart
                               for each net
===========  =========  =====  =============================================================

The top's grid has rails on M1 and M2, straps on M5 and M6 at 5.4 um and on M7
at 10.8 um, and it ends on M7. The port's grid has rails on M1 and M2 and
straps on M5, where it ends. At the top the SRAMs' supply pins on M4 join the
M5 straps above them, and the ports' M5 straps join the top's M6 straps.

The power figures are sign-off's, at TT on the activity of the bench's
``workload`` run (four ports at 64GFC with frames both ways).

===========================================  ==========  ========
Part                                         Power       Run
===========================================  ==========  ========
Each port                                    9.77 mW     fb18b42
12 SRAMs, 3.22 mW each                       38.67 mW    fb18b42
Rest of the top                              45.01 mW    fb18b42
Whole block (the top's 83.68 mW and four     122.75 mW   fb18b42
ports)
===========================================  ==========  ========

The SRAMs' figure is the power of their Liberty view at 1.125 GHz with the
clock running ungated. That view already gives about 3 mW for each SRAM, so no
further 3 mW is added (DR-13).

The static drop limit of 3% is shared as 1% for the port and 2% for the top.
Sign-off computes each level's drop with ideal supplies at its own pins, so
any drop in the chip's grid up to the top's M7 pins adds to these figures.

===========  =================  =================  =====  ========
Level        VDD                VSS                Share  Run
===========  =================  =================  =====  ========
fcle_port    0.20% (1.40 mV)    0.20% (1.38 mV)    1%     fb18b42
zinnia_fcle  1.40% (9.82 mV)    1.34% (9.40 mV)    2%     fb18b42
Sum          1.60%                                 3%     fb18b42
===========  =================  =================  =====  ========

The sum is from ``make measure-ir``. In the run of fb18b42 sign-off counts
each port instance at the 9.767 mW of the port's own run, so the top's 1.40%
includes the current that the ports draw through the top's grid. Its worst
drop on VDD lies at the clock tree buffer ``clkbuf_5_2__f_core_registers``
(9.82 mV). The chip's own drop adds to both shares.

Routing layers and keep-outs
----------------------------

===========  ===============  ==================================================  ===============
Level        Signal routing   Wire by layer (um), from sign-off                   Abstract blocks
===========  ===============  ==================================================  ===============
fcle_port    M2 to M5         M2 20,972, M3 33,460, M4 24,474, M5 7,638           M1 to M5
zinnia_fcle  M2 to M7         M2 84,356, M3 202,010, M4 117,086, M5 205,323,      M1 to M7
                              M6 181,428, M7 131,729
===========  ===============  ==================================================  ===============

Both levels' figures are from fb18b42. Each abstract
blocks its layers over the whole outline, so the top crosses the ports on M6
and M7 only, and the chip can route over the top on M8 and M9 only. Clock nets
keep to M4 and above at both levels, and the top's clock trunk keeps to M6 and
M7. Inside the top every SRAM and port has a placement halo of 1 um, and the
channels beside the SRAMs are at most 12 um wide (11.79 um at the floorplan of
fb18b42).

The top's signal pins, in the layout of fb18b42:

==========================================  =====  =====  =====  ======================
Pins                                        Count  Edge   Layer  Span (um)
==========================================  =====  =====  =====  ======================
``pcs0_*``                                  147    east   M6     y 213.1 to 267.5
``pcs1_*``                                  147    east   M6     y 144.0 to 198.4
``pcs2_*``                                  147    east   M6     y 74.9 to 129.3
``pcs3_*``                                  147    east   M6     y 5.8 to 60.2
``s_axis_*``, ``m_axis_*``                  600    south  M7     x 32.3 to 165.0
``ring_in_*``, ``ring_out_*``               34     west   M6     y 186.5 to 227.0
clocks, resets, test and scan pins          53     west   M6     y 2.1 to 32.1
==========================================  =====  =====  =====  ======================

The port's signal pins are all on M4. Its PCS bus and ``rx_clk`` face east, its
core-side buses face west, and its clocks, resets and test pins sit at the
bottom of the west side (floorplan note, Port partition).

Estimates resting on the SRAM view
----------------------------------

The kit's SRAM ``fakeram_256x128`` has an abstract and a single, typical timing
view. The flow reads that view at the slow and the fast corner alike, and the
constraints derate the SRAMs by 10% early and late where every other cell and
net has 5%. The following figures rest on the typical view and are therefore
estimates:

* Setup and hold slack of the top at SS and FF on every path that starts or
  ends at an SRAM, in sign-off, in flat timing and in the top's timing views of
  the hand-off.
* The lead of the SRAM clock pins over the registers that drive them (67.9 ps
  at SS in fb18b42), which was set against the SRAM's hold need (DR-10).
* The SRAMs' 38.67 mW, and with it the top's 83.68 mW and the block's
  122.75 mW.
* The top's static drop, which carries the SRAMs' current from the same view.

Hand-off views
--------------

``make handoff`` builds the hand-off folder from the final databases of both
levels, with no layout stage run again. LEVEL stands for ``fcle_port`` or
``zinnia_fcle``, and CORNER for ``slow``, ``typical`` or ``fast`` (the kit's
SS, TT and FF).

===========================================  ================================================================
Files                                        Contents
===========================================  ================================================================
``gds/LEVEL.gds``                            layout with the kit's cells merged, and at the top the port's.
                                             The SRAM cell is empty, since the kit's SRAM has an abstract
                                             only, so the kit's SRAM LEF must be read with the top's layout
``lef/LEVEL.lef``                            abstract with signal and supply pins and the blocked layers
``lib/fcle_port_CORNER.lib``                 the port's view for every mode, which the top was built and
                                             signed off with
``lib/fcle_port_MODE_CORNER.lib``            the port's view of one mode (gfc64, gfc32, shift), since their
                                             arcs differ
``lib/zinnia_fcle_functional_CORNER.lib``    the top's view in gfc64 and gfc32, whose arcs are the same. The
                                             build writes the gfc32 view too and requires it to match
                                             within 0.05 ps
``lib/zinnia_fcle_shift_CORNER.lib``         the top's view in shift
``verilog/LEVEL.v``                          netlist without supply pins, taps, fillers or decaps, as
                                             sign-off reads it
``verilog/LEVEL_pg.v``                       netlist with VDD and VSS on every instance, taps, fillers and
                                             decaps included, for LVS and power analysis
``spef/LEVEL.spef``                          extracted parasitics, one file for every corner, since the kit
                                             has one set of extraction rules
``sdc/LEVEL_MODE.sdc``                       constraints of gfc64, gfc32 and shift, with the functional file
                                             that the first two read
``sdc/LEVEL_views_*.sdc``                    constraints that the timing views were written from, with
                                             ``sdc/fcle_port_views.sdc`` for the port's view of every mode
``logs/rate_switch.log``                     rate switch on the routed port netlist in zero delay
``logs/rate_switch_sdf.log``                 the same with the port's SDF at the slow corner
``MANIFEST.txt``                             commit, whether the working tree was clean, and the sha256 of
                                             every file
===========================================  ================================================================

The timing views have no driving cell, uncertainty, derate, port delay or
exception, so the chip's own constraints set them. The one exception is the
SRAMs' extra 5% derate at the top. The mode constraints need the sign-off
command's SDC library for ``at_mean_arrival``, which is not in the folder.

Not measured
------------

* Any drop in the chip's grid.
* SRAM timing and power at SS and FF, since the SRAM has a typical view only.
* Scan capture.
