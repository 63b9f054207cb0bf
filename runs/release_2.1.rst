Release 2.1
===========

Release 2.1 is commit ``f9911d2``. We ran ``make signoff
SIGNOFF_OPTIONS=--release`` once on a clean clone of it, with an empty build
folder and an empty HOME, from 17:30:24 to 18:23:28. The run built release 2.0 of
both levels from the checkout, put the patch ``eco/link_reset.patch`` onto
the port's spare cells with the metal-only step, proved the ECO'd port
against the patched RTL, wrote the top's files around the ECO'd port, signed
off ``fcle_port-eco`` and ``zinnia_fcle-eco`` with the release bars, ran the
project's own checks on the ECO'd layouts, built the hand-off folder and read
every figure of the integration notes from its own reports. The ECO is
recorded in the run record Metal-only ECO of release 2.1
(``runs/eco_2.1.rst``).

Verdicts
--------

.. code-block:: text

   PASS  gds-fcle_port (179 s)
   PASS  abstract-fcle_port (15 s)
   PASS  eco-source (1 s)
   PASS  eco-synth-fcle_port (3 s)
   PASS  eco-metal-fcle_port (68 s)
   PASS  eco-metal-abstract-fcle_port (13 s)
   PASS  eco-equivalence-fcle_port (9 s)
   PASS  signoff-eco-fcle_port (473 s)
   PASS  gds-zinnia_fcle (459 s)
   PASS  eco-reference-lefs (0 s)
   PASS  eco-cones-fault (64 s)
   PASS  check-floorplan-fault (1 s)
   FAIL  lrr-fill-case (2 s), last lines of build/signoff-steps/lrr-fill-case.log:
   PASS  eco-unchanged-zinnia_fcle (68 s)
   PASS  eco-metal-fault (42 s)
   PASS  eco-metal-edit-fault (0 s)
   PASS  eco-metal-picture-fcle_port (1 s)
   PASS  signoff-eco-zinnia_fcle (2226 s)
   PASS  eco-scan-shift-fcle_port (2 s)
   PASS  eco-scan-shift-zinnia_fcle (7 s)
   PASS  eco-four-state-fcle_port (1 s)
   PASS  eco-four-state-zinnia_fcle (2 s)
   PASS  eco-rate-switch (6 s)
   PASS  eco-rate-switch-sdf (103 s)
   PASS  eco-measure (102 s)
   PASS  eco-hold-cells-fcle_port (5 s)
   PASS  eco-hold-cells-zinnia_fcle (15 s)
   PASS  eco-hold-cells-limit-fault (6 s)
   PASS  eco-handoff (74 s)
   PASS  eco-abstract-compare (0 s)
   PASS  eco-abstract-compare-fault (0 s)
   PASS  eco-spares-fcle_port (1 s)
   PASS  eco-spares-zinnia_fcle (2 s)
   PASS  eco-spare-picture-fcle_port (1 s)
   PASS  eco-spare-picture-zinnia_fcle (1 s)
   PASS  eco-integration-figures (1 s)
   PASS  eco-integration-figures-fault (4 s)
   36 passed, 1 failed
   
   SIGNOFF PASS fcle_port-eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zinnia_fcle-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The one failed step is ``lrr-fill-case``, the open case D-2, which fails on
release 2.0's and 2.1's RTL as it must until the next base-layer revision
(review table, D-2). Every other step passed.

Under the release bars the lock is not judged inside the run; ``signoff
lock`` on the released commit gives ``LOCK PASS`` (0 of 11 locked files missing or changed, no pending row beyond the locked list). ``frozen`` passed at both
levels on release 2.0's final DEFs built in the same run, ``levels`` (the
top's, on the ECO'd port's report of the same run), ``goals`` and ``record``
(within 2% of ``runs/signoff.csv``) passed too.

.. code-block:: text

   fcle_port-eco:   PASS frozen 10 of 10 items; cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16
   zinnia_fcle-eco: PASS frozen 21 of 21 items; cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0
   fcle_port-eco:   PASS goals 5 of 5 items, PASS record 21 of 21 items
   zinnia_fcle-eco: PASS levels 1 of 1 items, PASS goals 9 of 9 items, PASS record 22 of 22 items

The release 2.0 layouts that the run built are equal byte for byte to
release 2.0's release run (the final DEFs of both levels), and the ECO'd
port's final DEF equals that of the run that renewed the recorded figures.

Timing
------

Worst paths from sign-off's reports of the release run: setup at SS, hold
at FF. The run record of the ECO gives every mode at SS, TT and FF before and
after.

===========  ======  =====  ======  ===========  ==================================================================
Level        Mode    Check  Corner  Slack        Path
===========  ======  =====  ======  ===========  ==================================================================
fcle_port    gfc64   setup  SS      +23.7 ps     ``core_srst_n`` to ``u_rx_fifo.rd_position[4]$_SDFFE_PP0P_``
fcle_port    gfc64   hold   FF      +6.5 ps      ``rx_data[58]`` to ``u_rx_align.in_data[58]$_DFF_P_``
fcle_port    gfc32   setup  SS      +23.7 ps     ``core_srst_n`` to ``u_rx_fifo.rd_position[4]$_SDFFE_PP0P_``
fcle_port    gfc32   hold   FF      +6.5 ps      ``rx_data[58]`` to ``u_rx_align.in_data[58]$_DFF_P_``
fcle_port    shift   setup  SS      +4008.6 ps   ``cfg_addr[1]`` to ``u_regs.sts_rdata[15]$_SDFFE_PP0P_``
fcle_port    shift   hold   FF      +10.5 ps     ``core_srst_n`` to ``u_core_seen.stage1$_SDFF_PP0_``
zinnia_fcle  gfc64   setup  SS      +89.1 ps     ``u_tx_buffer.gen_reader[1].u_reader.request_word[1]$_DFFE_PP_`` to ``u_tx_buffer.gen_reader[2].u_reader.request_word[7]$_DFFE_PP_``
zinnia_fcle  gfc64   hold   FF      +7.3 ps      ``s_axis_tdata[222]`` to ``u_axis_tx_in.skid_data[222]$_DFFE_PP_``
zinnia_fcle  gfc32   setup  SS      +89.1 ps     ``u_tx_buffer.gen_reader[1].u_reader.request_word[1]$_DFFE_PP_`` to ``u_tx_buffer.gen_reader[2].u_reader.request_word[7]$_DFFE_PP_``
zinnia_fcle  gfc32   hold   FF      +7.3 ps      ``s_axis_tdata[222]`` to ``u_axis_tx_in.skid_data[222]$_DFFE_PP_``
zinnia_fcle  shift   setup  SS      +3174.3 ps   ``ring_in_start`` to ``u_ring_node.ring_out_data[6]$_DFF_P_``
zinnia_fcle  shift   hold   FF      +5.0 ps      ``s_axis_tdata[222]`` to ``u_axis_tx_in.skid_data[222]$_DFFE_PP_``
===========  ======  =====  ======  ===========  ==================================================================

The worst paths are release 2.0's, with the same slack but for the port's
shift figures, 0.1 ps lower; none passes through the ECO's gates.

Project checks
--------------

.. code-block:: text

   PASS classed/fcle_port: 341 hold cells, each on a traced hold path, in (a) 306, (b) 35, (c) 0, (d) 0, (e) 0, (f) 0
   PASS limit/fcle_port: 341 hold cells, limit 410
   PASS classed/zinnia_fcle: 479 hold cells, each on a traced hold path, in (a) 259, (b) 163, (c) 26, (d) 31, (e) 0, (f) 0
   PASS limit/zinnia_fcle: 479 hold cells, limit 1148
   FAIL limit/fcle_port: 341 hold cells, limit 340        (hold-cells-limit-fault, as it must)
   clocks_fcle_port: 69 passed, 0 failed
   clocks_zinnia_fcle: 201 passed, 0 failed
   flat_timing: 24 passed, 0 failed
   vt_fcle_port: 1 passed, 0 failed
   vt_zinnia_fcle: 2 passed, 0 failed
   PASS utilization/fcle_port: 57.91% of the core, target 58% within 1.0 points
   PASS utilization/zinnia_fcle: 51.98% of the core, target 52% within 1.0 points
   PASS ir/sum: 1.15% port and top together, limit 3.0%
   equivalence: fcle_port proved                          (the ECO'd port against the patched RTL)
   metal: capacity: the spare groups within 25 um of the changed registers and their source nets cannot carry the delta: 3 xor2 more needed (the port has 16 xor2 free in all)
   compare-fault: the copy with one M4 segment of _00005_ moved failed, as it must
   edit-fault: the edit with one extra pin failed on it, as it must
   cones-fault: equal netlists gave no change, and the changed gate gave 16 changed inputs
   spares fcle_port: used: 7 of 192 spare cells are wired into the logic, 185 are left
   spares zinnia_fcle: used: 0 of 841 spare cells are wired into the logic, 841 are left

Abstract
--------

.. code-block:: text

   abstract-compare fcle_port: macro fcle_port: SIZE 87.912 BY 65.61, 356 pins with 386 shapes
   abstract-compare fcle_port: PASS size, pins and pin order: 0 differences
   abstract-compare zinnia_fcle: macro zinnia_fcle: SIZE 267.57 BY 372.87, 1277 pins with 1325 shapes
   abstract-compare zinnia_fcle: PASS size, pins and pin order: 0 differences

The reference is release 2.0's hand-off LEFs, built in the same run from the
release 2.0 layouts (``make eco-reference-lefs``).

Hand-off
--------

``build/handoff`` holds 48 files with ``MANIFEST.txt``, whose first lines read ``# commit f9911d28af1...`` and ``# tree clean``; it was built from the ECO'd layouts alone. The run left the checkout clean.

Pictures
--------

``runs/pictures/fcle_port_eco_2.1.png`` is the picture that the release run
drew with ``make eco-metal-picture-fcle_port``: the port's spare groups in
red and the seven used spares in blue. The other pictures are release
2.0's, whose layouts the release run rebuilt unchanged.

CI
--

``.ci/run`` on a fresh clone of ``f9911d2`` with an empty HOME, beside the
release run at low priority, passed in 1,020 s (``5 passed, 0 failed``: the
function checks of both ECO configurations on the patched RTL and bench with
coverage and mutants, the unit benches, the constraints check, and the
flow's part with both equivalence proofs).

Not run or not judged
---------------------

* The open case D-2 runs on the RTL only, not on netlists, and outside
  sign-off's bench runs.
* The failures of the new cases on release 2.0's netlists come from a
  scratch sign-off configuration on the working build (run record of the
  ECO), not from this run.
* The SRAM has only a typical timing view and no layout; its timing at SS and
  FF is derated and its GDS cell is empty.
* The rate switch with SDF was run at the slow corner only.
