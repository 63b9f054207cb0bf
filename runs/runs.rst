Runs
====

===========  ======  =========  =======  ========  ========  =========  ========  =========  ==========
Level        Commit  Stage      Mode     WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC count  Cell area
===========  ======  =========  =======  ========  ========  =========  ========  =========  ==========
fcle_port    459671c placement  gfc64    +36.6     0         -8.5       n/a       n/a        2,902 um2
fcle_port    459671c placement  gfc32    +36.6     0         -8.5       n/a       n/a        2,902 um2
fcle_port    459671c placement  shift    +4,157    0         -31.0      n/a       n/a        2,902 um2
zinnia_fcle  459671c placement  gfc64    +65.6     0         -8.9       n/a       n/a        49,005 um2
zinnia_fcle  459671c placement  gfc32    +65.6     0         -8.9       n/a       n/a        49,005 um2
zinnia_fcle  459671c placement  shift    +3,474    0         -23.4      n/a       n/a        49,005 um2
fcle_port    bba0f3b placement  gfc64    +44.6     0         -8.5       n/a       n/a        3,285 um2
fcle_port    bba0f3b placement  gfc32    +44.6     0         -8.5       n/a       n/a        3,285 um2
fcle_port    bba0f3b placement  shift    +4,162    0         -30.9      n/a       n/a        3,285 um2
zinnia_fcle  bba0f3b placement  gfc64    +68.8     0         -8.9       n/a       n/a        51,634 um2
zinnia_fcle  bba0f3b placement  gfc32    +68.8     0         -8.9       n/a       n/a        51,634 um2
zinnia_fcle  bba0f3b placement  shift    +3,586    0         -8.9       n/a       n/a        51,634 um2
===========  ======  =========  =======  ========  ========  =========  ========  =========  ==========

The runs of bba0f3b have ``CDC_DEPTH`` 12 and the fixed transmit reader. The
port then synthesizes to 17,901 cells and places 19,768 instances (60.1%
utilization after placement), against 15,173 and 16,843 at depth 8. The top
synthesizes to 61,431 cells with 16,936 flops and places 82,434 instances.
The static drop at placement, with default activity, is 0.60% (VDD) and
0.63% (VSS) in the port and 1.39% and 1.41% at the top. Pictures of the
placed levels are in ``pictures/``.

Placement figures are at the slow corner with placement parasitics and ideal
clocks, so hold is before any repair. The top's cell area includes its 12
SRAMs and the four ports' outlines, and the top is timed through the port's
placed views, which carry no clock tree.

Records of the runs that decided something:

* ``bench_and_mutants.rst``: the first bench and mutant runs, and the faults they found.

* ``port_power_grid.rst``: the port's M5 strap pitch.
* ``top_placement.rst``: setup repair in the placement stage.
