Runs
====

===========  ======= =========  =======  ========  ========  =========  ========  =========  ==========
Level        Commit  Stage      Mode     WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC count  Cell area
===========  ======= =========  =======  ========  ========  =========  ========  =========  ==========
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
fcle_port    b4a7779 sign-off   gfc64    +6.1      0         +13.4      0         0          3,375 um2
fcle_port    b4a7779 sign-off   shift    +4,085    0         +7.2       0         0          3,375 um2
fcle_port    41fddb6 sign-off   gfc64    +26.2     0         +12.6      0         0          3,383 um2
fcle_port    41fddb6 sign-off   shift    +4,068    0         +7.2       0         0          3,383 um2
fcle_port    4814811 sign-off   gfc64    +25.3     0         +13.4      0         0          3,391 um2
fcle_port    4814811 sign-off   gfc32    +25.3     0         +13.4      0         0          3,391 um2
fcle_port    4814811 sign-off   shift    +4,067    0         +7.4       0         0          3,391 um2
zinnia_fcle  4814811 sign-off   gfc64    +55.0     0         +12.8      0         0          11,587 um2
zinnia_fcle  4814811 sign-off   shift    +3,370    0         +12.8      0         0          11,587 um2
zinnia_fcle  f31ace0 sign-off   gfc64    +46.7     0         +8.5       0         0          11,554 um2
zinnia_fcle  f31ace0 sign-off   gfc32    +46.7     0         +8.5       0         0          11,554 um2
zinnia_fcle  f31ace0 sign-off   shift    +3,376    0         +5.9       0         0          11,554 um2
zinnia_fcle  2956cbb sign-off   gfc64    +57.3     0         +12.9      0         0          11,558 um2
zinnia_fcle  2956cbb sign-off   gfc32    +57.3     0         +12.9      0         0          11,558 um2
zinnia_fcle  2956cbb sign-off   shift    +3,379    0         +12.9      0         0          11,558 um2
zinnia_fcle  2956cbb flat       shift    +4,022    0         +2.0       n/a       n/a        n/a
fcle_port    bc274a6 sign-off   gfc64    +25.3     0         +13.4      0         0          3,391 um2
fcle_port    bc274a6 sign-off   gfc32    +25.3     0         +13.4      0         0          3,391 um2
fcle_port    bc274a6 sign-off   shift    +4,067    0         +7.4       0         0          3,391 um2
zinnia_fcle  bc274a6 sign-off   gfc64    +57.3     0         +12.9      0         0          11,558 um2
zinnia_fcle  bc274a6 sign-off   gfc32    +57.3     0         +12.9      0         0          11,558 um2
zinnia_fcle  bc274a6 sign-off   shift    +3,379    0         +12.9      0         0          11,558 um2
zinnia_fcle  bc274a6 flat       shift    +3,323    0         +2.0       n/a       n/a        n/a
fcle_port    75d46e4 sign-off   gfc64    +33.7     0         +2.6       0         0          3,370 um2
fcle_port    75d46e4 sign-off   gfc32    +33.7     0         +2.6       0         0          3,370 um2
fcle_port    75d46e4 sign-off   shift    +4,065.9  0         +9.9       0         0          3,370 um2
zinnia_fcle  75d46e4 sign-off   gfc64    +64.7     0         +5.6       0         0          11,449 um2
zinnia_fcle  75d46e4 sign-off   gfc32    +64.7     0         +5.6       0         0          11,449 um2
zinnia_fcle  75d46e4 sign-off   shift    +3,070.5  0         +4.7       0         0          11,449 um2
zinnia_fcle  75d46e4 flat       shift    +3,011    0         +0.5       n/a       n/a        n/a
fcle_port    0c6d2ad ECO        gfc64    +33.7     0         +2.5       0         0          3,373 um2
fcle_port    0c6d2ad ECO        gfc32    +33.7     0         +2.5       0         0          3,373 um2
fcle_port    0c6d2ad ECO        shift    +4,067.0  0         +9.9       0         0          3,373 um2
zinnia_fcle  0c6d2ad ECO        gfc64    +59.1     0         +5.8       0         0          11,466 um2
zinnia_fcle  0c6d2ad ECO        gfc32    +59.1     0         +5.8       0         0          11,466 um2
zinnia_fcle  0c6d2ad ECO        shift    +3,069.6  0         +4.5       0         0          11,466 um2
zinnia_fcle  0c6d2ad flat       shift    +3,011    0         +0.8       n/a       n/a        n/a
fcle_port    c38c4ff sign-off   gfc64    +25.7     0         +8.0       0         0          3,352 um2
zinnia_fcle  c38c4ff sign-off   gfc64    +68.0     0         -0.9       n/a       n/a        11,362 um2
zinnia_fcle  c38c4ff sign-off   shift    +3,425.4  0         -2.3       n/a       n/a        11,362 um2
fcle_port    d718010 sign-off   gfc64    +23.7     0         +6.5       0         0          3,371 um2
fcle_port    d718010 sign-off   gfc32    +23.7     0         +6.5       0         0          3,371 um2
fcle_port    d718010 sign-off   shift    +4,008.7  0         +10.6      0         0          3,371 um2
zinnia_fcle  d718010 sign-off   gfc64    +89.1     0         +7.3       0         0          11,473 um2
zinnia_fcle  d718010 sign-off   gfc32    +89.1     0         +7.3       0         0          11,473 um2
zinnia_fcle  d718010 sign-off   shift    +3,174.3  0         +5.0       0         0          11,473 um2
zinnia_fcle  d718010 flat       gfc32    +81.8     0         +2.3       n/a       n/a        n/a
fcle_port    f9911d2 sign-off   gfc64    +23.7     0         +6.5       0         0          3,371 um2
fcle_port    f9911d2 sign-off   gfc32    +23.7     0         +6.5       0         0          3,371 um2
fcle_port    f9911d2 sign-off   shift    +4,008.6  0         +10.5      0         0          3,371 um2
zinnia_fcle  f9911d2 sign-off   gfc64    +89.1     0         +7.3       0         0          11,473 um2
zinnia_fcle  f9911d2 sign-off   gfc32    +89.1     0         +7.3       0         0          11,473 um2
zinnia_fcle  f9911d2 sign-off   shift    +3,174.3  0         +5.0       0         0          11,473 um2
zinnia_fcle  f9911d2 flat       gfc32    +81.8     0         +2.3       n/a       n/a        n/a
fcle_port    451482f sign-off   gfc64    +31.3     0         +2.2       0         0          3,374 um2
fcle_port    451482f sign-off   gfc32    +31.3     0         +2.2       0         0          3,374 um2
fcle_port    451482f sign-off   shift    +4,090.2  0         +9.5       0         0          3,374 um2
zinnia_fcle  451482f sign-off   gfc64    +65.2     0         +7.6       0         0          11,502 um2
zinnia_fcle  451482f sign-off   gfc32    +65.2     0         +7.6       0         0          11,502 um2
zinnia_fcle  451482f sign-off   shift    +3,412.1  0         +5.1       0         0          11,502 um2
zinnia_fcle  451482f flat       gfc64    +55.0     0         +4.7       n/a       n/a        n/a
fcle_port    bad6408 sign-off   gfc64    +26.9     0         +7.5       0         0          3,043 um2
fcle_port    bad6408 sign-off   gfc32    +26.9     0         +7.5       0         0          3,043 um2
fcle_port    bad6408 sign-off   shift    +4,020.8  0         +9.6       0         0          3,043 um2
zinnia_fcle  bad6408 sign-off   gfc64    +72.6     0         +10.6      0         0          11,645 um2
zinnia_fcle  bad6408 sign-off   gfc32    +72.6     0         +10.6      0         0          11,645 um2
zinnia_fcle  bad6408 sign-off   shift    +3,192.8  0         +6.2       0         0          11,645 um2
zinnia_fcle  bad6408 flat       shift    +3,137.9  0         -11.6      n/a       n/a        n/a
fcle_port    8d22019 sign-off   gfc64    +26.9     0         +7.5       0         0          3,043 um2
fcle_port    8d22019 sign-off   shift    +4,020.8  0         +9.6       0         0          3,043 um2
zinnia_fcle  8d22019 sign-off   gfc64    +67.6     0         +8.7       0         0          11,573 um2
zinnia_fcle  8d22019 sign-off   gfc32    +67.6     0         +8.7       0         0          11,573 um2
zinnia_fcle  8d22019 sign-off   shift    +3,174.5  0         +4.9       0         0          11,573 um2
zinnia_fcle  8d22019 flat       gfc64    +57.7     0         +10.1      n/a       n/a        n/a
zinnia_fcle  8d22019 flat       shift    +3,128.3  0         +6.5       n/a       n/a        n/a
fcle_port    fb18b42 sign-off   gfc64    +26.7     0         +2.3       0         0          3,065 um2
fcle_port    fb18b42 sign-off   gfc32    +26.7     0         +2.3       0         0          3,065 um2
fcle_port    fb18b42 sign-off   shift    +4,111.4  0         +10.1      0         0          3,065 um2
zinnia_fcle  fb18b42 sign-off   gfc64    +54.0     0         +9.3       0         0          11,598 um2
zinnia_fcle  fb18b42 sign-off   gfc32    +54.0     0         +9.3       0         0          11,598 um2
zinnia_fcle  fb18b42 sign-off   shift    +3,403.4  0         +4.4       0         0          11,598 um2
zinnia_fcle  fb18b42 flat       gfc64    +48.0     0         +10.3      n/a       n/a        n/a
zinnia_fcle  fb18b42 flat       shift    +3,386.1  0         +4.9       n/a       n/a        n/a
===========  ======= =========  =======  ========  ========  =========  ========  =========  ==========

The port's rows of 8d22019 are its sign-off in that run on the unchanged layout of bad6408 (gfc32 as gfc64). The rows of fb18b42 are revision 5's layouts, built in the run of 3f2ab14 and taken by content in the run of fb18b42, whose figures are the same. The sign-off rows of f9911d2 are the ECO configurations ``fcle_port-eco`` and ``zinnia_fcle-eco`` of release 2.1, on the metal-only ECO'd port and release 2.0's top. The rows of 451482f are the levels' own configurations on release 3.0's layouts, which the recording run of ``109f9dd`` built the same, file for file.

The runs of bba0f3b have ``CDC_DEPTH`` 12 and the fixed transmit reader. The
port then synthesizes to 17,901 cells and places 19,768 instances (60.1%
utilization after placement), against 15,173 and 16,843 at depth 8. The top
synthesizes to 61,431 cells with 16,936 flops and places 82,434 instances.
The static drop at placement, with default activity, is 0.60% (VDD) and
0.63% (VSS) in the port and 1.39% and 1.41% at the top. Pictures of the
placed levels are in ``pictures/``.

Placement figures are at the slow corner with placement parasitics and ideal
clocks, so hold is before any repair. Sign-off rows, and the ECO rows of release 1.2's ECO'd layouts, give setup at SS and the
least hold slack over SS, TT and FF; the top's cell area leaves out its
macros there. The flat row of ``2956cbb`` is flat timing of the top with its four routed
ports at FF. The top's rows of ``c38c4ff`` come from sign-off's ``slack`` and ``electrical`` checks alone, on the first build of RTL revision 2 before the spares and the frozen pins (run record Spare cells). DRC
counts are the markers in rules that sign-off judges. The top's cell area includes its 12
SRAMs and the four ports' outlines, and the top is timed through the port's
placed views, which carry no clock tree.

Records of the runs that decided something:

* ``bench_and_mutants.rst``: the first bench and mutant runs, and the faults they found.

* ``port_power_grid.rst``: the port's M5 strap pitch.
* ``top_placement.rst``: setup repair in the placement stage.
* ``port_route.rst``: the port's clock roots, hold cells and three sign-off runs to SIGNOFF PASS.
* ``top_clocks_and_route.rst``: pin access, the top's trunk and balancing, and shift across the boundary.
* ``power_and_ir.rst``: the SRAMs' share of the power (DR-13) and the top's strap pitch.
* ``rate_switch.log``, ``rate_switch_sdf.log``: the rate-switch runs of the ECO'd port netlist, from the release run of ``0c6d2ad``.
* ``hold_cells.rst``: the hold cells of both levels by clock, mode and cause.
* ``rebuild_by_content.rst``: stages redone only when their inputs' content changes.
* ``release_1.0.rst``: the release run of ``bc274a6``, with SIGNOFF PASS at both levels.
* ``release_1.1.rst``, ``hold_cells_1.1.rst``: the release run of ``75d46e4``, and the hold cells recovered at their causes.
* ``eco_1.2.rst``: the functional ECO of release 1.2, its patch, cones, frozen figures and the new case on release 1.1.
* ``release_1.2.rst``: the release run of ``0c6d2ad``, with SIGNOFF PASS at both levels with the ECO configurations.
* ``spare_cells.rst``: the spare stage's cost in timing, clocks and hold cells, against a build without spares.
* ``revision_2.0.rst``: RTL revision 2 with each change's reason and proof, the spare grid and counts, the abstract against release 1.2's, and the figures before and after.
* ``release_2.0.rst``: the release run of ``d718010``, with SIGNOFF PASS at both levels.
* ``eco_2.1.rst``: the metal-only ECO of release 2.1, its defects and cases, the delta on named spares, the layers and the figures before and after.
* ``release_2.1.rst``: the release run of ``f9911d2``, with SIGNOFF PASS of both ECO configurations.
* ``revision_3.0.rst``: RTL revision 3 with each change's failing cases on release 2.1, the bench's changes against release 2.1's, the layouts and spare grid before and after, and the cause of each figure that moved.
* ``release_3.0.rst``: the release run of ``451482f``, with SIGNOFF PASS at both levels and no failed step.
* ``revision_4.0.rst``: RTL revision 4 with each fault's case on release 3.0, the outlines derived again, the trial of the new outlines, the run of ``bad6408`` with SIGNOFF PASS at both levels and flat timing missing hold at FF, the scan clock lead and flat script of ``8d22019`` with which every step passed, and the mutant survivors.
* ``revision_5.0.rst``: RTL revision 5 with each fault's cases on revision 4, the runs of ``3f2ab14`` and ``fb18b42`` with SIGNOFF PASS at both levels and every step passing, the shift crossings of the new top, and the mutant survivors.
