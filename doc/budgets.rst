Sizes and budgets
=================

These notes derive the main sizes and margins of Zinnia-FCLE from the clock rates and frame format. Figures for our own pipeline depths are estimates until the RTL exists, and the testbench measurements replace them.

Line rate and host bus load
---------------------------

Each port moves 64 bits a word-clock cycle in each direction. The host buses are 256 bits wide at 1.125 GHz.

=====================================  =============================  ============
Quantity                               Arithmetic                     Result
=====================================  =============================  ============
Port line rate, 64GFC                  64 bit x 850 MHz               54.4 Gb/s
Port line rate, 32GFC                  64 bit x 425 MHz               27.2 Gb/s
Host bus capacity, each direction      256 bit x 1.125 GHz            288 Gb/s
Load of four 64GFC ports               4 x 54.4 / 288                 75.6 %
=====================================  =============================  ============

The 76% counts every line word. Delimiters, CRC and fill words never reach the host bus, so the real load is a little lower. We need the margin for the last beat of each frame, which is partly empty, and for the round robin between ports on ``m_axis``.

Frames, pool slots and the transmit region
------------------------------------------

A full-size frame on the line is SOF, a 24-byte header, a 2,112-byte payload, the CRC and EOF: 2,148 bytes or 537 transmission words. The host buses and ``rxq`` and ``txq`` carry the header and payload only, 534 words.

===========================================  ===================================  ==============
Quantity                                     Arithmetic                           Result
===========================================  ===================================  ==============
Full frame without delimiters and CRC        534 words x 4 bytes                  2,136 bytes
128-bit memory words for it                  534 / 4, rounded up                  134 words
Rows of one slot in eight banks              134 / 8, rounded up                  17 rows
Slot size                                    17 rows x 8 banks x 16 bytes         2,176 bytes
Rows used by 15 slots in each bank           15 x 17                              255 of 256
Transmit region of one port                  64 rows x 4 banks                    256 words
Region size                                  256 x 16 bytes                       4,096 bytes
Room for a full frame (``s_axis_room``)      134 words, an even count             134 words
Room left beside one waiting full frame      256 - 134                            122 words
===========================================  ===================================  ==============

A slot holds the largest frame with two memory words to spare. Fifteen slots leave one row of each pool bank unused. The transmit region holds one full frame waiting for credit and 122 words of the next, so ``s_axis_room`` falls while a full frame waits. Because frames start on an even word, a frame of odd length leaves one word empty.

Receive credit loop
-------------------

Three credits let the peer send three frames back to back. Its fourth frame may start only when the R_RDY for the first has come back, so the whole loop for one frame must fit in three frame times. At 64GFC a full frame occupies the line for 537 words plus the six fill words that a peer sends between frames, 543 words or 271.5 lclk64 cycles.

Three such frames take 3 x 271.5 x 1.176 ns = 958.2 ns. With the minimum gap of two fill words the three frames take 951 ns. We keep the 958 ns of the plan, since the peers that we expect send six. A port of this design sends a full frame in 540 words, or 542 when an R_RDY goes out in its gap, both between the two cases.

The R_RDY for a frame is owed as soon as its last beat is in the pool and a reserve slot backs it. The loop then holds these parts:

==============================================================  ==================  ==========
Part of the loop                                                Cycles              ns
==============================================================  ==================  ==========
Peer's frame on the line, SOF to EOF                            268.5 lclk64        315.9
Line from the peer to our PCS bus                               L                   L
Input register, word aligner and decode (estimate)              3 lclk64            3.5
Elastic store (estimate)                                        5 lclk64            5.9
CRC check and end of frame (estimate)                           2 lclk64            2.4
Output register to ``rxq`` (estimate)                           1 lclk64            1.2
Receive CDC FIFO, write and read side (estimate)                1 lclk64, 3 core    3.8
Staging buffer and write of the last beat (estimate)            8 core              7.1
Reserve check and ``rdy_count`` step (estimate)                 2 core              1.8
``rdy_count`` register and synchronizer (estimate)              1 core, 3 lclk64    4.4
R_RDY waits for our own full frame in flight                    268.5 lclk64        315.9
Compare, R_RDY insertion and PCS bus register (estimate)        3 lclk64            3.5
Line from our PCS bus to the peer                               L                   L
Peer's receive path to its credit gate (taken equal to ours)    12 lclk64           14.1
Total without the line                                                              679.5
==============================================================  ==================  ==========

So the loop keeps line rate while 2L is at most 958.2 - 679.5 = 278.7 ns, that is for L up to 139 ns. L is the one-way latency between our PCS bus and the peer's, which the two PCS, the RS FEC and the cable share. With the 94 ns of RS FEC in each direction that the review of the plan assumed, about 45 ns are left for the PCS at both ends and the cable. At 32GFC the frame times double and the same sum allows about 285 ns, so 64GFC sets the limit.

When no reserve slot can back a frame, its R_RDY waits until the frame has left on ``m_axis``. That adds up to 179 ns behind the frames of the three other ports and 60 ns for the frame's own beats, which leaves L under 20 ns, so a port receives below line rate while the reserve is used up. The workload run measures the loop at the stated latency, and its figure replaces the estimates above.

CDC FIFO depth
--------------

A FIFO pointer takes one register stage on the writing side and two synchronizer flops on the reading side, and the freed entry returns the same way. With the writer on lclk64 and the reader on core_clk, the round trip from a write until the writer sees that entry free again is, at the worst alignment of both synchronizers:

======================================================  ===================  =========
Step                                                    Cycles               ns
======================================================  ===================  =========
Write and write pointer register                        1 lclk64             1.18
Write pointer synchronizer                              2 core               1.78
Read and read pointer register                          1 core               0.89
Read pointer synchronizer                               2 lclk64             2.35
Round trip                                              3 lclk64, 3 core     6.20
======================================================  ===================  =========

6.20 ns is 5.3 lclk64 periods. At line rate one entry is written each lclk cycle, so the writer never waits while the FIFO holds at least six entries, which cover 7.06 ns. The reader runs faster than the writer, so occupancy stays low in the receive direction, and in the transmit direction the same round trip bounds the refill of the reader. A synchronizer flop that goes metastable can resolve a cycle late, once on each side, which makes the round trip 8.26 ns, or 7.0 lclk64 periods. Depth 6 covers only the nominal round trip, and depth 7 is short of the late one by 0.03 ns, so ``CDC_DEPTH`` is 8, which leaves 1.15 ns beyond it. The size of the port is no reason for a deeper FIFO, since every entry adds about 140 flops to a port and clocks them every cycle. At 32GFC the round trip is 4.1 lclk32 periods. The pointers count in a cyclic Gray sequence of length 2 x ``CDC_DEPTH``, so every depth from 6 to 12 changes one bit a step, and the unit testbench runs depths 6, 8 and 12. Each pointer code carries an armed bit for the restart handshake, which stays set while the FIFO runs, so the round trip above is unchanged.

Transmit grants
---------------

A port takes a frame's first beat from txq only under a grant of its lclk side, and the grant stays out until the frame starts on the line. We count the round trip from the start of one frame to the earliest start of the frame whose grant that start frees. The start is counted at the end of its cycle, and the grant is given in the next. The grant synchronizer in core_clk and the write pointer synchronizer in lclk each resolve a cycle late, and each clock edge falls just after the signal it samples:

=============================================================  =======  =======
Step                                                           64GFC    32GFC
=============================================================  =======  =======
Start counted, grant count stepped                             2 lclk   2 lclk
Grant synchronizer late (3 core), admit register and first     4 lclk   2 lclk
beat taken (2 core), up to the next lclk edge
Write pointer synchronizer, late                               2 lclk   2 lclk
FIFO read register, framer head entry                          2 lclk   2 lclk
Earliest start, counted from the first frame's start cycle     10 lclk  8 lclk
=============================================================  =======  =======

The five core cycles (4.44 ns) take 3.8 lclk64 periods or 1.9 lclk32 periods, so the write pointer meets its synchronizer at the fourth lclk64 edge or the second lclk32 edge after the grant.

Back-to-back frames of 6 words start every 6 cycles (SOF, 6 words, CRC, EOF and three fill words take 12 words). With one grant the next frame would have to start 6 cycles after the last, but can start only after up to 10 at 64GFC and 8 at 32GFC (8 and 7 at the usual alignment, as the bench measured with one grant). With two grants the frame whose grant a start frees is the second after it, due 12 cycles later, so two grants leave 2 cycles to spare at 64GFC and 4 at 32GFC. Longer frames leave more. Two grants are therefore the smallest number that keeps line rate, and they cost a two-bit count each way.

The grant and used counts step once a cycle at most, one bit a step, and differ by at most two, so two bits each are enough.

Reset minimum lengths
---------------------

A reset must stay asserted for three cycles of the slowest clock that it reaches through a synchronizer (two flops and one cycle for a flop that resolves late). It must also outlast one exchange of the restart handshake of each CDC FIFO that it touches, for a reset that comes while the FIFO waits to run. The far side sees the near side's up bit fall after three of its cycles and may take one more step in a fourth, and the near side must see that step, after three of its own cycles, before its reset ends. We take the slowest FIFO for each reset.

=============  ===============  =========================  ============================  ========  ========
Reset          Slowest clock    Far side of slowest FIFO   Sum                           Needed    Minimum
=============  ===============  =========================  ============================  ========  ========
core_rst_n     lclk32 2.352 ns  port lclk32 side           3 x 2.352 + 4 x 2.352         19.1 ns   40 ns
                                                           + 3 x 0.889
link_rst_n[p]  lclk32 2.352 ns  elastic store rx_clk side  3 x 2.352 + 4 x 2.352         23.5 ns   40 ns
                                                           + 3 x 2.352
pcsN_rx_rst_n  rx_clk 2.352 ns  elastic store lclk32 side  3 x 2.352 + 4 x 2.352         23.5 ns   40 ns
                                                           + 3 x 2.352
ring_rst_n     ring_clk 10 ns   core side of write         3 x 10 + 4 x 0.889            63.6 ns   100 ns
                                handshake                  + 3 x 10
=============  ===============  =========================  ============================  ========  ========

The 40 ns minimum covers the worst of the first three with 16 ns to spare, and 100 ns covers the ring reset with 36 ns to spare. Every clock must run while a reset is asserted, or none of these cycles occur.

A core reset withdraws every status request of the ring at its first core_clk edge, and the ring node can still take the record until the withdrawal has passed its synchronizer, two ring_clk cycles later (20 ns), or three (30 ns) if a synchronizer flop resolves late. The core side holds the record through its reset and loads the next one only after the reset has ended, so the 40 ns minimum of core_rst_n leaves at least 10 ns between the node's last possible capture and the next record.

Clock insertion delay
---------------------

The lclk pair and core_clk enter at the southwest corner. The farthest lclk sink is in port 0, about 450 um of Manhattan distance from the corner pin, and the limit is 600 ps.

===========================================  ========  =====================================================
Segment                                      Budget    Basis
===========================================  ========  =====================================================
Top trunk, corner pin to port clock pins     250 ps    BUFx12f class repeaters every 75 to 100 um on M6 and
                                                       M7 with a non-default rule, about 50 ps per 100 um at
                                                       SS, so 225 ps for 450 um and 25 ps for the pin buffer
Glitch-free mux and test_mode bypass         120 ps    SLVT clock cells with matched rise and fall. The same
                                                       path in SS RVT cells takes 112 to 155 ps
Port clock tree                              200 ps    one tree for both periods over about 100 x 74 um
Spare                                        30 ps
Total                                        600 ps
===========================================  ========  =====================================================

core_clk passes its only bypass at the top, so inside a port its path is the trunk and the port tree. Each ``rx_clk`` enters on the east edge beside its PCS bus and passes the bypass at the root of the port (about 60 ps in SLVT) and the port's receive tree (at most 200 ps), which leaves 90 ps of its 350 ps limit.

Hold margins
------------

Each repair stage fixes hold against its own view of the wires, and sign-off times the extracted layout. The margin of a stage is what sign-off can still take from an endpoint that the stage left at zero. We measured it on the routed levels of release 1.0 with ``make hold-margin-LEVEL``. That run times every endpoint within 150 ps of a hold miss in each mode and corner, as the clock-tree stage estimates its wires (placement), as the route stage does (global routes) and as the flow extracts them. It compares each slack with sign-off's on the same layout. The table gives flow less sign-off over the endpoints under 40 ps at FF, in ps. A positive figure means that the flow saw more slack than sign-off.

=====  ============  ========  ========  ======  ======
Level  Wires         Mode      Median    p99     Max
=====  ============  ========  ========  ======  ======
Port   placement     gfc64     +0.1      +2.1    +3.8
Port   placement     shift     +0.2      +1.6    +10.9
Port   global route  gfc64     +0.1      +1.9    +4.0
Port   extracted     gfc64     +0.4      +1.3    +2.8
Port   extracted     shift     +0.4      +1.3    +2.8
Top    placement     gfc64     +0.3      +6.1    +20.9
Top    placement     shift     +0.3      +6.8    +20.9
Top    global route  gfc64     +0.3      +4.8    +12.3
Top    extracted     gfc64     +0.5      +3.3    +5.9
Top    extracted     shift     +0.5      +2.9    +8.2
=====  ============  ========  ========  ======  ======

gfc32 gives the same figures as gfc64. The margins follow from the largest difference on extracted wires, since the last repair and the trim work on those.

* The top's functional modes need 6 ps (the largest difference, 5.9 ps) and shift 9 ps (8.2 ps).
* The port's functional modes need 3 ps (2.8 ps). In shift, flat timing found the port's hold 6.5 ps worse than the port alone (+2.0 ps against +8.5 ps at FF), because the top's trunks reach the port's clock pins up to the balancing tolerance apart, so shift needs 3 + 6.5, rounded up to 10 ps.
* The routed repair aims at the larger of a level's two margins: 10 ps in the port and 9 ps at the top.
* The clock-tree and route stages add the 99th percentile of the placement estimate's error to that: 10 + 2 = 12 ps in the port and 9 + 6.8 = 16 ps at the top. Global routes err less, so the route stage keeps the same margin. The largest errors are single endpoints, which the routed repair catches.

The trim on the routed level then removes every hold cell whose paths keep these margins without it, so the earlier margins decide only how much the routed stages must add or take out.

Two more rules keep the count down. The repairs leave the port buffers at their size: a port buffer that the repair turns into a delay cell adds about 10 ps at FF and still counts as a hold cell, where an inserted HB4 adds 37 ps, so the receive bus took four cells a bit where three serve. The trim judges each cell on the wires before the reroute that it causes. On the routed top of c38c4ff (the first build of RTL revision 2) the rerouted wires left both functional modes at +1.2 ps and shift at +1.3 ps at FF on the flow's extraction, well under the margins, and sign-off then found a miss of 2.3 ps in shift. A mode that ends under its trim margin therefore goes back to the routed repair, which pads only the ends under the largest margin that was missed, so a few ends cannot bring back the margin on every end.

Scan clock lead
---------------

In shift every register runs on scan_clk, but it reaches a port on two of the top's trunks: the core trunk, behind the top's core bypass, to ``core_clk``, and the scan trunk to ``scan_clk``, which the port's own bypass puts on lclk. The two trunks part at the input buffer of ``scan_clk``, so at FF the 5% derates act on about 165 ps of separate trunk on each side, and flat timing counts that spread against every crossing between a port's core and lclk registers. The port alone sees none of it, because its shift SDC gives all its clock pins one arrival.

The port's own slack on these crossings is uneven. Its lclk tree runs behind the test bypass and is about 40 ps longer than its core tree, so on the routed port of revision 4 the worst hold slack at FF is 10.9 ps from core to lclk (the trim margin) and 47.5 ps from lclk to core (``make measure-shift-crossings``). With the trunks balanced equal, the same target read -11.6 and +26.3 ps in port 0 and -5.5 and +33.1 ps in port 3 on the flat top of ``bad6408``, so the spread took 15 to 22 ps from each direction, more in the ports farther up the riser.

The scan, lclk64 and lclk32 trunks therefore lead the core trunk at the port pins:

* Half the difference of the port's two slacks, (47.5 - 10.9) / 2 = 18 ps, leaves both directions the same share. In port 0 that is about 7 ps each.
* The balancing step measures the lead on the placement estimate, as a mean over the four ports. With the delay cell that the scan trunk of ``bad6408`` carried, that estimate gives a lead of 5.6 ps at FF. The routed top shows none in port 0 (-0.7 ps, read from the two flat figures with the spread taken as equal both ways), so the step aims at 18 + 6 = 24 ps at FF, within 3 ps.

On the top of ``8d22019``, laid out with the lead (23.3 ps on the estimate), the target reads +6.5 and +11.9 ps in port 0 and +10.5 and +20.8 ps in port 3. Port 0 thus ended about 3 ps short of the centre, since its routed lead fell 8 ps below the estimate. On the top of revision 5 (the run of ``fb18b42``), laid out anew by the same step, the target reads +19.4 and +4.9 ps in port 0 and +29.3 and +7.6 ps in port 3, so the routed lead this time came out beyond the centre and lclk to core is the thinner direction. The spread between layouts is about 13 ps each way, which is why a new top layout must be checked with ``make measure-shift-crossings``. The lead changes nothing in a functional mode. The scan trunk is then idle, and the lclk pair is asynchronous to ``core_clk``.

SRAM clocks
-----------

Each SRAM input has a hold check of 50 ps (the model's one view, derated by 10%) plus the 10 ps hold uncertainty, against a scan flop of about 47 ps clock-to-output at FF with little logic after it. The SRAM clock pins therefore lead the registers that drive them, by 30 to 50 ps as the design review asks (DR-10). The balancing step counts that lead against the mean clock arrival of those driving registers, found by tracing back from the SRAM pins, and not against the mean of all the top's registers: the driving registers reach their clock pins earlier than the mean on the routed top (308.5 ps against the SRAMs' 272 ps at SS on a routed top, run record Hold cells in release 1.1, SRAM pins), so a lead counted from the mean left the SRAMs almost level with them at FF.

The lead is 80 ps at SS on the placement estimate, about 50 ps at FF, the top of the review's range at the corner where hold is judged. The write paths into the SRAMs had 407 ps of setup slack at SS and the read paths 478 ps on that routed top, so setup does not bound the lead. The SRAM tree's own insertion does: with no delay cell in front of the SRAM root, the SRAM clock pins reach 288 ps at SS against 338 ps for their driving registers, a lead of 50 ps. The ports' trunk and the top's registers therefore hang behind one more buffer on the bypass output (the late root), and the balancing step puts delay cells in front of it until the lead is met within the balancing tolerance of 12 ps. That moves every core_clk register of both levels later by the same amount, which leaves the host ports' budgets (counted from the mean arrival) and the balance between the ports and the top's registers as they were. A single buffer in place of the SRAM tree was tried and was far slower (502 ps at SS), because an unbuffered net across the SRAM block is dominated by its wire.

IR drop
-------

The static IR-drop limit is 3% on each rail. A path from the top's supply pins to a cell inside a port crosses the top's grid and then the port's grid, and the two drops add, so the limit is shared out.

==========  =======  ===============  ================================================================
Level       Share    At 0.7 V         Load assumed
==========  =======  ===============  ================================================================
Port        1%       7 mV             the port's own cells on its M1 to M5 grid, about 100 x 74 um
Top         2%       14 mV            the top's cells, the current of four ports taken at their pins,
                                      and 12 SRAMs at 3 mW each (36 mW)
==========  =======  ===============  ================================================================

The top gets the larger share because its grid spans about 3.6 times the length of a port and carries the current of every port and SRAM. The 3 mW of each SRAM is the power of its Liberty view at 1.125 GHz with the clock running, so nothing is added to the sign-off power for it.

Rate switch
-----------

The mux output is the OR of two clock gates, one on lclk64 and one on lclk32. A clock gate opens and closes only while its clock is low, so every high phase that reaches the output is a whole high phase of lclk64 (588.24 ps) or lclk32 (1176 ps). The mux is break-before-make, so the new gate opens only after the old gate's close has been seen in the new clock's domain. The low phase at a switch therefore lasts at least two cycles of the new clock, and every other low phase is a whole low phase of one source. In the zero-delay simulation with 588 ps lclk64 phases the shortest phase is then 588 ps, and duty-cycle distortion in the real clock path is left to the sign-off pulse-width check.

The time to pass traffic again counts from the CTRL write reaching the lclk domain:

=======================================================  ===================  ====================
Step                                                     64GFC to 32GFC       32GFC to 64GFC
=======================================================  ===================  ====================
Old gate enable synchronizer and gate close              3 lclk64 = 3.5 ns    3 lclk32 = 7.1 ns
Close seen by the new clock's synchronizer               3 lclk32 = 7.1 ns    3 lclk64 = 3.5 ns
New gate opens at the next low phase                     1 lclk32 = 2.4 ns    1 lclk64 = 1.2 ns
Paused lclk logic resumes and the next word passes       2 lclk32 = 4.7 ns    2 lclk64 = 2.4 ns
Total                                                    17.6 ns              14.1 ns
In lclk32 cycles                                         7.5                  6.0
=======================================================  ===================  ====================

Both directions finish within 16 lclk32 cycles (37.6 ns), with room for a second synchronizer cycle at each crossing. The rate-switch log gives the measured cycle count for every switch.
