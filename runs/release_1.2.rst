Release 1.2
===========

Release 1.2 is commit ``0c6d2ad``. We ran ``make signoff
SIGNOFF_OPTIONS=--release`` once on a clean clone of it, with an empty build
folder and an empty HOME, from 04:13 to 05:15. The run rebuilt release 1.1
at both levels, applied the functional ECO to the port and then to the top,
signed off both ECO'd levels with their ECO configurations and the release
bars, ran the project's own checks on the ECO'd layouts, and built the
hand-off folder from them. The ECO itself is recorded in the run record
Functional ECO of release 1.2 (``runs/eco_1.2.rst``).

Verdicts
--------

.. code-block:: text

   PASS  final-fcle_port (231 s)
   PASS  abstract-fcle_port (12 s)
   PASS  eco-synth-fcle_port (2 s)
   PASS  final-zinnia_fcle (381 s)
   PASS  eco-fcle_port (63 s)
   PASS  eco-abstract-fcle_port (13 s)
   PASS  eco-synth-zinnia_fcle (6 s)
   PASS  eco-cones-fault (69 s)
   PASS  signoff-eco-fcle_port (509 s)
   PASS  eco-zinnia_fcle (168 s)
   PASS  signoff-eco-zinnia_fcle (2427 s)
   PASS  eco-scan-shift-fcle_port (2 s)
   PASS  eco-scan-shift-zinnia_fcle (8 s)
   PASS  eco-four-state-fcle_port (1 s)
   PASS  eco-four-state-zinnia_fcle (2 s)
   PASS  eco-rate-switch (7 s)
   PASS  eco-rate-switch-sdf (101 s)
   PASS  eco-equivalence-fcle_port (8 s)
   PASS  eco-equivalence-zinnia_fcle (14 s)
   PASS  eco-case-frozen (78 s)
   PASS  eco-measure (109 s)
   PASS  eco-hold-cells-fcle_port (6 s)
   PASS  eco-hold-cells-zinnia_fcle (19 s)
   PASS  eco-handoff (90 s)
   24 passed, 0 failed

   SIGNOFF PASS fcle_port-eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zinnia_fcle-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Under the release bars the lock is not judged inside the run; ``signoff
lock`` on the released commit gives ``LOCK PASS`` (11 locked files, none
missing or changed), and ``signoff run --only lock`` passed on both ECO
configurations before the first full run. ``[frozen]``, ``levels`` (the
top's, on the ECO'd port's report of the same run), ``goals`` and
``record`` (within 2% of ``runs/signoff.csv``) passed.

``[frozen]`` figures:

.. code-block:: text

   fcle_port-eco:   cells_added=45 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=74
   zinnia_fcle-eco: cells_added=296 cells_removed=84 cells_resized=0 cells_moved=0 nets_rerouted=599

Timing
------

Worst paths from sign-off's reports of the release run: setup at SS, hold
at FF, which is the worst hold corner in every mode at both levels. The run
record of the ECO gives every mode at SS, TT and FF against release 1.1.

===========  ======  =====  ======  ===========  ==================================================================
Level        Mode    Check  Corner  Slack        Path
===========  ======  =====  ======  ===========  ==================================================================
fcle_port    gfc64   setup  SS      +33.7 ps     ``txq_valid`` to ``u_tx_fifo.store[4][38]$_DFFE_PP_``
fcle_port    gfc64   hold   FF      +2.5 ps      ``rxq_ready`` to ``u_rx_fifo.rd_valid_q$_SDFFE_PP0P_``
fcle_port    gfc32   setup  SS      +33.7 ps     ``txq_valid`` to ``u_tx_fifo.store[4][38]$_DFFE_PP_``
fcle_port    gfc32   hold   FF      +2.5 ps      ``rxq_ready`` to ``u_rx_fifo.rd_valid_q$_SDFFE_PP0P_``
fcle_port    shift   setup  SS      +4067.0 ps   ``cfg_addr[1]`` to ``u_regs.sts_rdata[15]$_SDFFE_PP0P_``
fcle_port    shift   hold   FF      +9.9 ps      ``rx_rst_n`` to ``u_rx_reset.stage2$_DFF_PN0_``
zinnia_fcle  gfc64   setup  SS      +59.1 ps     ``u_port1`` to ``u_rx_pool.gen_writer[1].u_writer.rxq_ready$_DFF_P_``
zinnia_fcle  gfc64   hold   FF      +5.8 ps      ``s_axis_tdata[37]`` to ``u_axis_tx_in.skid_data[37]$_DFFE_PP_``
zinnia_fcle  gfc32   setup  SS      +59.1 ps     ``u_port1`` to ``u_rx_pool.gen_writer[1].u_writer.rxq_ready$_DFF_P_``
zinnia_fcle  gfc32   hold   FF      +5.8 ps      ``s_axis_tdata[37]`` to ``u_axis_tx_in.skid_data[37]$_DFFE_PP_``
zinnia_fcle  shift   setup  SS      +3069.5 ps   ``ring_in_start`` to ``u_ring_node.ring_out_data[0]$_DFF_P_``
zinnia_fcle  shift   hold   FF      +4.5 ps      ``s_axis_tdata[37]`` to ``u_axis_tx_in.skid_data[37]$_DFFE_PP_``
===========  ======  =====  ======  ===========  ==================================================================

Hold cells, measurements and proofs
-----------------------------------

.. code-block:: text

   PASS classed/fcle_port: 346 hold cells, each on a traced hold path, in (a) 315, (b) 31, (c) 0, (d) 0, (e) 0, (f) 0
   PASS limit/fcle_port: 346 hold cells, limit 410
   PASS classed/zinnia_fcle: 610 hold cells, each on a traced hold path, in (a) 223, (b) 209, (c) 146, (d) 32, (e) 0, (f) 0
   PASS limit/zinnia_fcle: 610 hold cells, limit 1148
   clocks_fcle_port: 66 passed, 0 failed
   clocks_zinnia_fcle: 198 passed, 0 failed
   flat_timing: 24 passed, 0 failed
   vt_fcle_port: 1 passed, 0 failed
   vt_zinnia_fcle: 2 passed, 0 failed
   PASS utilization/fcle_port: 57.98% of the core, target 58% within 1.0 points
   PASS utilization/zinnia_fcle: 52.00% of the core, target 52% within 1.0 points
   equivalence: fcle_port proved
   equivalence: zinnia_fcle proved
   cones-fault: equal netlists gave no change, and the changed gate gave 23 changed inputs
   eco-case-frozen: the new case failed on release 1.1's RTL, as it must

Flat timing of the top with four ECO'd ports: worst setup +61.1 ps at SS,
worst hold +0.8 ps (shift, FF). core_clk skew among the top's registers
18.9 ps at SS; SLVT 1.24% port, 1.16% top, 1.20% flat. The utilization and
channel figures are those of release 1.1's floorplan, which the ECO keeps.

Hand-off
--------

``build/handoff`` was built from the ECO'd databases, 48 files with
``MANIFEST.txt``, whose first lines read ``# commit 0c6d2adeba02...`` and
``# tree not clean, 2 paths changed or untracked``: ``runs/rate_switch.log``
and ``runs/rate_switch_sdf.log``, which the run rewrites before the hand-off
copies them. Both logs are committed after the run as they came out.

Pictures
--------

After the run, ``make -f flow/flow.mk BUILD=build/eco LEVEL=... picture``
was started by hand in the release clone without ``-o``, and the flow remade
the top's and the port's ECO folders from their new synthesis, over the
ECO'd databases. The verdicts, reports and figures above had been read
before, and the hand-off folder was already built. The pictures were then
drawn from the working build whose sign-off runs gave the figures recorded in ``90d0926``; its sign-off figures, slack
per mode, measurements and hold cells equal the release run's to the last
digit, by ``make eco-picture-LEVEL``, which keeps the flow's stages with
``-o``: ``doc/zinnia_fcle.png``, ``runs/pictures/*_final.png`` and
``runs/pictures/*_eco_cells.png`` (the new cells in red).

CI
--

``.ci/run`` on a fresh clone of ``0c6d2ad`` with an empty HOME, run beside
the release run at low priority: ``5 passed, 0 failed`` in 1,066 s (function
checks of both levels on the patched RTL with coverage and mutants, unit
benches, the constraints check, and the flow's part).

Not run or not judged
---------------------

* The new case on release 1.1's netlists (``make
  eco-case-frozen-netlist-LEVEL``) is not a step of ``make signoff``; it ran
  on the working build (run record of the ECO).
* The SRAM has only a typical timing view and no layout; its timing at SS and
  FF is derated and its GDS cell is empty.
* The rate switch with SDF was run at the slow corner only.
* Release 1.1's own sign-off configurations were not run; the run signs off
  the ECO'd layouts only.
