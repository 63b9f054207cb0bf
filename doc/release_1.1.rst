Release 1.1
===========

Release 1.1 of Zinnia-FCLE is commit ``75d46e4``, the first revision of
release 1.0 (``bc274a6``). Its layout of both levels was signed off in one
run of ``make signoff`` from a clean checkout of that commit, with the
sign-off command's release bars, and the same run built the hand-off folder.
The run is recorded in the run record of release 1.1
(``runs/release_1.1.rst``), and the hold-cell work in the run record Hold
cells in release 1.1 (``runs/hold_cells_1.1.rst``).

What changed from release 1.0
-----------------------------

The RTL (frozen at ``f22b5f6``), the constraints, the outline, the
floorplan and the top-level testbench are those of release 1.0; the bench
is now locked. What changed:

* The rate-switch report judges the first five switches of each port as the
  specification's test, with every other port moving frames during each of
  them, and holds any further switch to the same phase and recovery rules.
  On release 1.0's commit it failed both rate-switch steps of
  ``make signoff``, since the bench switches port 0 four more times.
* The list of open items moved from the sign-off folder to ``tb/pending``
  beside the locked bench, and is empty.
* Hold repair: each stage's hold margin follows from the measured
  difference between that stage's wires and sign-off's extraction (budgets
  note, Hold margins); a scripted stage on the routed level takes out every
  hold cell that the extracted wires do not need and routes the joined
  nets again; the repairs keep the port buffers at their size.
* The top's clock plan counts the SRAMs' lead against the registers that
  drive their pins, and hangs the ports' trunk and the top's registers
  behind a late root, which the balancing delays until the SRAMs lead their
  drivers by 80 ps at SS (budgets note, SRAM clocks).
* The routed stage buffers the nets behind ``scan_en`` and ``test_mode`` for
  slew with the modes' case on them lifted, since the timer gives constant
  nets no slew. Two release runs before this one failed the top's
  ``electrical`` check on those nets (124 pins over the 320 ps limit at SS,
  then 11).
* ``make signoff`` fails above 410 hold cells in the port and 1,148 at the
  top (``HOLD_CELL_LIMIT``).
* The skew measurement counts the top's registers alone: it had counted the
  SRAM clock pins among them, so release 1.0's 72.7 ps of core_clk skew at
  the top held the SRAMs' lead.

Figures
-------

=====================================  ======================  ======================
Figure (release run; 1.0 in brackets)  fcle_port               zinnia_fcle
=====================================  ======================  ======================
Sign-off verdict, release bars         SIGNOFF PASS            SIGNOFF PASS
Hold cells (limit)                     346 (410) [820]         610 (1,148) [2,296]
Worst setup slack, SS                  +33.7 ps [+25.3]        +64.7 ps [+57.3]
Worst hold slack, SS, TT and FF        +2.6 ps [+7.4]          +4.7 ps [+12.9]
Flat timing, worst hold (shift, FF)                            +0.5 ps [+2.0]
Placed instances                       19,958 [20,307]         71,502 [73,230]
Cell area                              3,370.1 um2 [3,391]     11,449.2 um2 [11,558]
Power, workload at TT                  10.51 mW [10.54]        125.77 mW [126.1]
Leakage at TT (share)                  0.0098 mW (0.09%)       1.58 mW (1.89%)
Static IR drop (share)                 0.19% (1%)              0.95% (2%)
Line rate, four ports at 64GFC                                 99.94%
Rate switch, zero delay                588 ps, 5.00 lclk32
=====================================  ======================  ======================

Release 1.0's records give no leakage figure. The top's power counts the
four ports from their own run.

Known weaknesses
----------------

* The port meets hold at FF by 2.6 ps (gfc64, the ``rxq_ready`` input) and
  flat timing in shift by 0.5 ps at FF: the trim leaves each level
  its derived margins and no more.
* Hold cells that stay at their causes: 216 on the receive bus (three
  delay cells a bit against 105 ps of receive-tree insertion at FF), 223 on
  the host inputs and 209 on scan chains at the top, 43 in the port's shift
  paths. The record of the hold cells names the fixes tried and why they
  were not taken.
* Streams of short frames can't leave the pool at full rate on four ports,
  and three credits bound them lower still (specification, Receive pool).
* The top's RTL reads past the end of four arrays where the language gives
  no value, and its equivalence proof lets the netlist hold any value there.
* A frame cut after at most one word loses its SOF code on m_axis
  (interface note, Frames).
* The SRAM has a typical timing view only. Its timing at SS and FF, its
  power and its hold time are derated estimates (integration notes).
* The SRAM's GDS cell is empty, since the kit's SRAM has an abstract only.
* Mutant survivors within the bars, listed with their reasons in the bench
  record.
