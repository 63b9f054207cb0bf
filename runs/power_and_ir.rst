Power and static drop
=====================

Power
-----

Sign-off prices power at the typical corner on the activity of the bench's
``workload`` run (four ports at 64GFC with frames both ways). The figures
are from the sign-off runs of the port at commit ``4814811`` and of the top
at ``f31ace0``; ``make measure-power`` reads the SRAMs' share from the top's
per-instance report.

==========================  ==========  ==========================================
Part                        Power       Note
==========================  ==========  ==========================================
12 SRAMs                    38.63 mW    3.22 mW each, 3.03 mW of it clock energy
Rest of the top             45.40 mW    cells, trunk and trees of the top
Each port                   10.54 mW    from the port's own sign-off run
Whole design                126.2 mW    the top's rows plus four ports
==========================  ==========  ==========================================

The per-instance report gives the port instances no power of their own, so
the top's rows add up to 84.03 mW. Sign-off's total for the top, 126.1 mW
in the run of ``4814811``, matches these rows plus four times the port's own
figure; the run of ``f31ace0`` reported 84.03 mW, as it found no run of the
port's own for that GDS. The SRAMs take 46.0% of the top's own power and 30.6% of the whole.
Their Liberty's internal energy already gives about 3 mW each at 1.125 GHz, the
figure that the statement of work assumes, so no further 3 mW is added
(DR-13). The SRAM clocks run ungated.

Static drop
-----------

The first routed top, with M5 and M6 straps at 10.8 um and M7 straps at
21.6 um, missed its 2% share in sign-off on the workload::

   fail drop/VDD: 2.1767 % (at most 2), 15.2 mV at load_slew11950 (175.824, 18.09)
   fail drop/VSS: 2.0281 % (at most 2), 14.2 mV at u_port1 (220.05, 173.198)

The flow's own estimate at placement, with default activity, had read 1.39%
and 1.41%, so it understates sign-off by about a half. The worst points lie
at the foot of the port channel, where the trunk's riser and the ports'
core-side registers crowd, and inside port 1, which draws through the top's
M6 straps only. Halving the pitches of the top's straps (M5 and M6 at 5.4 um,
M7 at 10.8 um) took the flow's estimate to 0.87% and 0.89%, and sign-off's
figure to 0.77%.

==============================  =============  =============
Run                             VDD            VSS
==============================  =============  =============
Port, sign-off, ``4814811``     0.19%          0.19%
Top, sign-off, ``4814811``      2.18%          2.03%
Top, sign-off, ``f31ace0``      0.77%          0.77%
==============================  =============  =============

The two levels' drops add: 0.19% and 0.77% stay within the shares of 1% and
2% and within the 3% of the specification, which ``make measure-ir`` checks.
