Port to GDS
===========

The port went from placement to GDS in three runs, each followed by a full
sign-off run, and the third gave SIGNOFF PASS. The run of ``make signoff`` from
a clean checkout of ``4814811`` repeated it with the same figures. Every mode
was met in the flow's own extraction from the first routed run, and what
sign-off found was structure, not timing.

Clock roots
-----------

The first tree was built from the clock sources as the timer names them. The
builder then took the line registers behind the test bypass as sinks of
``scan_clk`` and built one tree of depth 2 to 9 for them::

   [INFO CTS-0010]  Clock net "scan_clk" has 2263 sinks.
   [INFO CTS-0901]  Latency 100.3 - 272.7 ps, skew 172.5 ps

Hold repair then added 1,380 buffers. We now name the root nets ourselves:
the clock ports and the outputs of the receive, line and synchronizer
bypasses. Each domain gets its own balanced tree (skew 3 to 6 ps at
placement), and the line tree starts after the mux and bypass, so it serves
both periods. SLVT buffers took the line tree from 222 to 192 ps and the
core tree from 121 to 108 ps.

Hold
----

About 600 hold cells remain, and most of them have two causes:

* The receive bus is timed at the pin against ``rx_clk`` (``-min 0``), so
  each of its 72 capture registers needs as much delay on the data as the
  receive tree has insertion (about 120 ps at SS).
* In shift, the core, receive and line trees form one clock whose arrivals
  differ by up to 90 ps. The paths between them (FIFO pointers, register
  access) then need hold cells, although the functional modes cut them.

The kit's delay cells (HB1 to HB4) are freed for hold repair alone, which
took the hold cells at the clock tree stage from 1,285 to 768.

Sign-off findings
-----------------

====  =======  ==========================================  =====================================
Run   Commit   Sign-off failure                            Fix
====  =======  ==========================================  =====================================
1     b4a7779  structure: ``cfg_wdata[15:8]`` unread       listed under ``[[allow]]``: every port
                                                           register is 8 bits wide or less
1     b4a7779  electrical: 25 ports with no buffer         ``buffer_ports`` after global placement
2     41fddb6  crossings: the transmit bus and two scan    line scan ports timed on ``lclk``; the
               outputs filed under the mux's source clock  transmit bus listed as leaving with the
                                                           forwarded mux output
2     41fddb6  electrical: ``scan_clk`` meets the bypass   a buffer at each clock pin that meets a
               with no buffer                              bypass
====  =======  ==========================================  =====================================

Figures
-------

========================  ===========  ===========  ===========
Sign-off figure           Run 1        Run 2        4814811
========================  ===========  ===========  ===========
Verdict                   FAIL         FAIL         PASS
Setup slack, gfc64 SS     +6.1 ps      +26.2 ps     +25.3 ps
Hold slack, shift FF      +7.3 ps      +7.2 ps      +7.4 ps
Placed cells              20,233       20,265       20,307
Cell area                 3,375 um2    3,383 um2    3,391 um2
Static drop (VDD)         0.20%        0.20%        0.19%
Power (workload, TT)      10.48 mW     10.53 mW     10.54 mW
Line, branch coverage     96.6, 92.5%  96.6, 92.5%  96.6, 92.5%
========================  ===========  ===========  ===========

Run 1 is commit ``b4a7779``, run 2 ``41fddb6``. The flow's own reading of run
2 was +24.0 ps setup and +9.2 ps hold, within 2 ps of sign-off's. The DRC
deck ran on 36 of the die's 63 windows and left 12,314 markers in 12 rules
that stock blocks break too, which sign-off does not judge; none lies in a
judged rule.
