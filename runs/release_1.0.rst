Release 1.0
===========

Release 1.0 is commit ``bc274a6``. We ran ``make signoff
SIGNOFF_OPTIONS=--release`` once on a clean checkout of it, with an empty
build folder and an empty HOME, from 14:54 to about 16:05. The run built both
levels to GDS, signed off the port and then the top with the release bars,
ran the project's own checks and built the hand-off folder.

The same layouts came out as in the run of ``1b75f8b`` an hour earlier (the
same figures to the last digit), which passed every check but ``record``:
there the top's power now counted the ports' own runs (126.08 mW against the
83.9 mW recorded), and the new figure ``die_aspect`` was not yet recorded.
``7580d22`` renewed ``runs/signoff.csv``.

Verdicts
--------

.. code-block:: text

   PASS  gds-fcle_port (132 s)
   PASS  abstract-fcle_port (19 s)
   PASS  signoff-fcle_port (668 s)
   PASS  gds-zinnia_fcle (701 s)
   PASS  signoff-zinnia_fcle (2954 s)
   PASS  scan-shift-fcle_port (2 s)
   PASS  scan-shift-zinnia_fcle (9 s)
   PASS  four-state-fcle_port (0 s)
   PASS  four-state-zinnia_fcle (2 s)
   PASS  rate-switch (7 s)
   PASS  rate-switch-sdf (102 s)

   SIGNOFF PASS fcle_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zinnia_fcle: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a checkout that stands alone; ``signoff lock``
in the working checkout gives ``LOCK PASS`` (0 of 2 locked files missing or
changed). ``levels`` passed at the top in the same run, on the port's own
report. The measurement step (``measure``, the hold cells and the
hand-off) ran last; its lines are in the step logs of the run.

Timing
------

=================  ======  ===========  =============  ============
Level              Mode    Setup, SS    Worst hold     Hold corner
=================  ======  ===========  =============  ============
fcle_port          gfc64   +25.3 ps     +13.4 ps       FF
fcle_port          gfc32   +25.3 ps     +13.4 ps       FF
fcle_port          shift   +4,067 ps    +7.4 ps        FF
zinnia_fcle        gfc64   +57.3 ps     +12.9 ps       FF
zinnia_fcle        gfc32   +57.3 ps     +12.9 ps       FF
zinnia_fcle        shift   +3,379 ps    +12.9 ps       FF
flat (top, ports)  gfc64   +54.4 ps     +12.1 ps       FF
flat (top, ports)  shift   +3,322.6 ps  +2.0 ps        FF
=================  ======  ===========  =============  ============

Layout and power
----------------

.. code-block:: text

   PASS  drc          3 of 3 items passed           (both levels; 85,105 markers at the top lie in
                                                       14 rules that stock blocks break too, not judged)
   PASS  lvs          7 of 7 items passed           (metal and vias traced to the cells' pins; the kit
                                                       has no LVS deck, and the SRAM is a black box)
   PASS  ir           2 of 2 items passed           (port 0.19%, top 0.95% of the supply)
   PASS  goals        4 of 4 items passed           (top die 99,768.8 um2, height over width 1.394)
   PASS  size         2 of 2 items passed           (top 60,798 logic cells)

The top's power is 126.08 mW on the workload at TT, the four ports counting
10.54 mW each from their own run. The top's drop of 0.95% (0.77% in the
run of ``2956cbb``) now peaks at the ports (6.65 mV at ``u_port2``), since
the ports' current is counted from their own run.

Hand-off
--------

``build/handoff`` holds 50 files with ``MANIFEST.txt``, whose first lines
read ``# commit bc274a6e61df...`` and ``# tree not clean, 2 paths changed or
untracked``. The two paths are ``runs/rate_switch.log`` and
``runs/rate_switch_sdf.log``, which the run itself rewrites before the
hand-off copies them; both logs are committed after the run as they came
out.

Not run or not judged
---------------------

* The SRAM has only a typical timing view and no layout; its timing at SS and
  FF is derated and its GDS cell is empty.
* The rate switch with SDF was run at the slow corner only.
* Commits after ``bc274a6`` change documents, run records and the bench (three
  new bench cases for mutant survivors, whose mutant and coverage runs are in
  the bench record); none changes the design, constraints or flow.
