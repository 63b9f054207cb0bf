Release 2.0
===========

Release 2.0 is commit ``d718010``. We ran ``make signoff
SIGNOFF_OPTIONS=--release`` once on a clean clone of it, with an empty build
folder and an empty HOME, from 12:04:24 to 13:07:41. The run built both levels to GDS with
their views, signed off ``fcle_port`` and ``zinnia_fcle`` with the release
bars, ran the project's own checks, counted and drew the spare cells, built
the hand-off folder and read every figure of the integration notes from its
own reports. The revision is recorded in the run record RTL revision 2 and
spare cells (``runs/revision_2.0.rst``).

Verdicts
--------

.. code-block:: text

   PASS  gds-fcle_port (315 s)
   PASS  abstract-fcle_port (16 s)
   PASS  signoff-fcle_port (670 s)
   PASS  gds-zinnia_fcle (674 s)
   PASS  eco-cones-fault (78 s)
   PASS  signoff-zinnia_fcle (2559 s)
   PASS  scan-shift-fcle_port (1 s)
   PASS  scan-shift-zinnia_fcle (10 s)
   PASS  four-state-fcle_port (0 s)
   PASS  four-state-zinnia_fcle (2 s)
   PASS  rate-switch (7 s)
   PASS  rate-switch-sdf (128 s)
   PASS  measure (125 s)
   PASS  hold-cells-fcle_port (6 s)
   PASS  hold-cells-zinnia_fcle (18 s)
   PASS  handoff (96 s)
   PASS  abstract-compare-fault (0 s)
   PASS  spares-fcle_port (1 s)
   PASS  spares-zinnia_fcle (2 s)
   PASS  spare-picture-fcle_port (1 s)
   PASS  spare-picture-zinnia_fcle (1 s)
   PASS  integration-figures (2 s)
   PASS  integration-figures-fault (4 s)
   23 passed, 0 failed
   
   SIGNOFF PASS fcle_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zinnia_fcle: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars the lock is not judged inside the run; ``signoff
lock`` on the released commit gives ``LOCK PASS`` (11 locked files, none
missing or changed, no pending row beyond the locked list). ``levels`` (the
top's, on the port's report of the same run), ``goals`` and ``record``
(within 2% of ``runs/signoff.csv``) passed at both levels.

An earlier release run of ``b6a24fe``, from 10:43 to 11:55, differed only in
``runs/signoff.csv``. It passed every step but the top's sign-off, which
failed ``record`` alone: the new layout had moved the top's setup slack
(+89.1 ps against +64.7 ps recorded) and wire length (902,471 um against
952,376 um) beyond 2%. The two figures were renewed with ``--record`` on the
same layout (commit ``d718010``), and the release run was repeated. Both runs
gave the same layouts: the final DEFs of both levels are equal byte for
byte, as are every figure quoted here.

Timing
------

Worst paths from sign-off's reports of the release run: setup at SS, hold
at FF, which is the worst hold corner in every mode at both levels. The run
record of the revision gives every mode at SS, TT and FF against release
1.2.

===========  ======  =====  ======  ===========  ==================================================================
Level        Mode    Check  Corner  Slack        Path
===========  ======  =====  ======  ===========  ==================================================================
fcle_port    gfc64   setup  SS      +23.7 ps     ``core_srst_n`` to ``u_rx_fifo.rd_position[4]$_SDFFE_PP0P_``
fcle_port    gfc64   hold   FF      +6.5 ps      ``rx_data[58]`` to ``u_rx_align.in_data[58]$_DFF_P_``
fcle_port    gfc32   setup  SS      +23.7 ps     ``core_srst_n`` to ``u_rx_fifo.rd_position[4]$_SDFFE_PP0P_``
fcle_port    gfc32   hold   FF      +6.5 ps      ``rx_data[58]`` to ``u_rx_align.in_data[58]$_DFF_P_``
fcle_port    shift   setup  SS      +4008.7 ps   ``cfg_addr[1]`` to ``u_regs.sts_rdata[15]$_SDFFE_PP0P_``
fcle_port    shift   hold   FF      +10.6 ps     ``core_srst_n`` to ``u_core_seen.stage1$_SDFF_PP0_``
zinnia_fcle  gfc64   setup  SS      +89.1 ps     ``u_tx_buffer.gen_reader[1].u_reader.request_word[1]$_DFFE_PP_`` to ``u_tx_buffer.gen_reader[2].u_reader.request_word[7]$_DFFE_PP_``
zinnia_fcle  gfc64   hold   FF      +7.3 ps      ``s_axis_tdata[222]`` to ``u_axis_tx_in.skid_data[222]$_DFFE_PP_``
zinnia_fcle  gfc32   setup  SS      +89.1 ps     ``u_tx_buffer.gen_reader[1].u_reader.request_word[1]$_DFFE_PP_`` to ``u_tx_buffer.gen_reader[2].u_reader.request_word[7]$_DFFE_PP_``
zinnia_fcle  gfc32   hold   FF      +7.3 ps      ``s_axis_tdata[222]`` to ``u_axis_tx_in.skid_data[222]$_DFFE_PP_``
zinnia_fcle  shift   setup  SS      +3174.3 ps   ``ring_in_start`` to ``u_ring_node.ring_out_data[6]$_DFF_P_``
zinnia_fcle  shift   hold   FF      +5.0 ps      ``s_axis_tdata[222]`` to ``u_axis_tx_in.skid_data[222]$_DFFE_PP_``
===========  ======  =====  ======  ===========  ==================================================================

Hold cells, measurements and spares
-----------------------------------

.. code-block:: text

   PASS classed/fcle_port: 341 hold cells, each on a traced hold path, in (a) 306, (b) 35, (c) 0, (d) 0, (e) 0, (f) 0
   PASS limit/fcle_port: 341 hold cells, limit 410
   PASS classed/zinnia_fcle: 479 hold cells, each on a traced hold path, in (a) 259, (b) 163, (c) 26, (d) 31, (e) 0, (f) 0
   PASS limit/zinnia_fcle: 479 hold cells, limit 1148
   clocks_fcle_port: 69 passed, 0 failed
   clocks_zinnia_fcle: 201 passed, 0 failed
   flat_timing: 24 passed, 0 failed
   vt_fcle_port: 1 passed, 0 failed
   vt_zinnia_fcle: 2 passed, 0 failed
   PASS utilization/fcle_port: 57.91% of the core, target 58% within 1.0 points
   PASS utilization/zinnia_fcle: 51.98% of the core, target 52% within 1.0 points
   PASS ir/sum: 1.15% port and top together, limit 3.0%
   cones-fault: equal netlists gave no change, and the changed gate gave 16 changed inputs
   abstract-compare-fault: the moved pin and the changed order were found, as they must be
   spares fcle_port: share of the level: 192 of 20105 placed instances (0.95%), 19.4 of 3371.5 um2 of cells (0.57%)
   spares fcle_port: clock trees: 16 of 16 spare flops hang on a leaf of a built tree (1 behind BUFx12f_ASAP7_75t_SL, 15 behind BUFx6f_ASAP7_75t_SL)
   spares zinnia_fcle: share of the level: 841 of 71552 placed instances (1.18%), 80.4 of 11473.1 um2 of cells (0.70%)
   spares zinnia_fcle: clock trees: 49 of 49 spare flops hang on a leaf of a built tree (1 behind BUFx12f_ASAP7_75t_SL, 47 behind BUFx4_ASAP7_75t_SL, 1 behind BUFx6f_ASAP7_75t_SL)

Abstract
--------

.. code-block:: text

   abstract-compare fcle_port: macro fcle_port: SIZE 87.912 BY 65.61, 356 pins with 386 shapes
   abstract-compare fcle_port: PASS size, pins and pin order: 0 differences
   abstract-compare zinnia_fcle: macro zinnia_fcle: SIZE 267.57 BY 372.87, 1277 pins with 1325 shapes
   abstract-compare zinnia_fcle: PASS size, pins and pin order: 0 differences

Hand-off
--------

``build/handoff`` holds 48 files with ``MANIFEST.txt``, whose first lines read ``# commit d718010ff53...`` and ``# tree clean``. The rate-switch logs now come from the build folder, so the run left the checkout clean.

Pictures
--------

The pictures (``doc/zinnia_fcle.png``, ``runs/pictures/*_final.png`` and
``runs/pictures/*_spares.png``) were drawn by ``make picture-LEVEL`` and
``make spare-picture-LEVEL`` from the working build of the same commit's
flow, whose final DEFs equal the release run's byte for byte. The release
clone was not touched after the run, apart from the abstract comparison,
which writes into its build folder only.

CI
--

``.ci/run`` on fresh clones with an empty HOME, each run beside a release run
at low priority: ``b6a24fe`` passed in 1,249 s and ``d718010`` in 1,374 s
(``5 passed, 0 failed`` each: the function checks of both levels with
coverage and mutants, the unit benches with the new writer bench, the
constraints check, and the flow's part with both equivalence proofs). Both
took longer than release 1.2's runs (1,066 and 1,122 s, also beside a release
run), mostly in the flow's part (775 and 814 s), which places both levels
with their spare cells and proves the top with undefined values no longer
free. A later run on ``cacb09c`` (the release commit with the ECO kit's fix and
the tools note), which had the machine to itself after its first five
minutes, passed in 1,051 s.

Not run or not judged
---------------------

* The SRAM has only a typical timing view and no layout; its timing at SS and
  FF is derated and its GDS cell is empty.
* The rate switch with SDF was run at the slow corner only.
* The ECO kit is not a step of the release run beyond its cone comparison's
  fault check; its trial on release 2.0's databases ran on the working build
  (run record of the revision).
* The new survivor of the top's mutant draw is killed by the writer's unit
  bench, which is part of ``make units`` and CI, not of sign-off's mutant
  check (run record of the revision).
