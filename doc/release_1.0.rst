Release 1.0
===========

Release 1.0 of Zinnia-FCLE is commit ``bc274a6``. Its layout of both
levels was signed off in one run of ``make signoff`` from a clean checkout of
that commit, with the sign-off command's release bars, and the same run built
the hand-off folder. The run is recorded in the run record of release 1.0
(``runs/release_1.0.rst``).

Contents
--------

* RTL of the port partition ``fcle_port`` and the top ``zinnia_fcle``, frozen
  at ``f22b5f6``, with the top-level testbench, the unit benches and the
  protocol models.
* Constraints of gfc64, gfc32 and shift at both levels, every exception with
  its reason in the constraints note.
* The flow from RTL to GDS, with scan, a fixed outline, a designed clock
  trunk, routing, a routed ECO stage and extraction.
* The hand-off folder that ``make handoff`` builds: GDS, LEF, Liberty of both
  levels at slow, typical and fast (per mode where the arcs differ),
  netlists with and without supply pins, SPEF, SDCs, the rate-switch logs and
  a manifest with checksums.
* The specification, interface note, budgets, floorplan note, integration
  notes and review table.

Figures
-------

=====================================  ======================  ======================
Figure (release run)                   fcle_port               zinnia_fcle
=====================================  ======================  ======================
Sign-off verdict, release bars         SIGNOFF PASS            SIGNOFF PASS
Worst setup slack, SS                  +25.3 ps                +57.3 ps
Worst hold slack, SS, TT and FF        +7.4 ps                 +12.9 ps
Flat timing, worst hold (shift, FF)                            +2.0 ps
Static IR drop (share)                 0.19% (1%)              0.95% (2%)
Die                                    87.912 x 65.61 um       267.57 x 372.87 um
Logic cells (bar 1.5 times plan)       17,842 (72,000)         60,798 (183,000)
Placed instances                       20,307                  73,230
Power, workload at TT                  10.54 mW                126.1 mW with the ports
Line rate, four ports at 64GFC                                 99.94%
Rate switch, zero delay                588 ps, 5.0 lclk32
=====================================  ======================  ======================

Known weaknesses
----------------

* 820 hold cells in the port and 2,296 at the top. Their causes are counted
  in the hold-cell record, and the fixes at the cause were not applied.
* Streams of short frames can't leave the pool at full rate on four ports,
  and three credits bound them lower still (specification, Receive pool).
* The top's RTL reads past the end of four arrays where the language gives
  no value, and its equivalence proof lets the netlist hold any value there.
* A frame cut after at most one word loses its SOF code on m_axis
  (interface note, Frames).
* The SRAM has a typical timing view only. Its timing at SS and FF, its
  power and its hold time are derated estimates (integration notes).
* The SRAM's GDS cell is empty, since the kit's SRAM has an abstract only.
