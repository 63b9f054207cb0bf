Runs
====

===========  =========  =======  ========  ========  =========  ========  =========  ==========
Level        Stage      Mode     WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC count  Cell area
===========  =========  =======  ========  ========  =========  ========  =========  ==========
fcle_port    placement  gfc64    +36.6     0         -8.5       n/a       n/a        2,902 um2
fcle_port    placement  gfc32    +36.6     0         -8.5       n/a       n/a        2,902 um2
fcle_port    placement  shift    +4,157    0         -31.0      n/a       n/a        2,902 um2
zinnia_fcle  placement  gfc64    +65.6     0         -8.9       n/a       n/a        49,005 um2
zinnia_fcle  placement  gfc32    +65.6     0         -8.9       n/a       n/a        49,005 um2
zinnia_fcle  placement  shift    +3,474    0         -23.4      n/a       n/a        49,005 um2
===========  =========  =======  ========  ========  =========  ========  =========  ==========

Placement figures are at the slow corner with placement parasitics and ideal
clocks, so hold is before any repair. The top's cell area includes its 12
SRAMs and the four ports' outlines, and the top is timed through the port's
placed views, which carry no clock tree.

Records of the runs that decided something:

* ``port_power_grid.rst``: the port's M5 strap pitch.
* ``top_placement.rst``: setup repair in the placement stage.
