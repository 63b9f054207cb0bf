Release 1.1
===========

Release 1.1 is commit ``75d46e4``. We ran ``make signoff
SIGNOFF_OPTIONS=--release`` once on a clean checkout of it, with an empty
build folder and an empty HOME, from 23:54 to 00:54. The run built
both levels to GDS, signed off the port and then the top with the release
bars, ran the project's own checks, counted the hold cells against their
limits and built the hand-off folder.

Two release runs came before it, and both are kept here since they found
faults:

=========  ===========================================================================
Commit     Outcome
=========  ===========================================================================
2082fe8    13 passed, 2 failed. The port: SIGNOFF PASS. The top: SIGNOFF FAIL on
           ``electrical`` (``slew/gfc64/SS: 124 pins over; worst rebuffer33/A
           0.5067 ns (at most 0.32)``) and ``record`` (``wire_length_um: 9.5238e+05,
           recorded as 9.2202e+05``). The pins lie behind ``scan_en``, which every
           mode holds constant, so the flow's timer gave them no slew.
           ``e8f8b62`` renewed ``runs/signoff.csv`` from this run's figures.
e8f8b62    14 passed, 1 failed. The top: SIGNOFF FAIL on ``electrical`` only
           (``slew/gfc64/SS: 11 pins over; worst rebuffer893/A 0.4274 ns``), on a
           net behind ``test_mode``. The slew repair then took in ``test_mode``.
=========  ===========================================================================

Verdicts
--------

.. code-block:: text

   PASS  gds-fcle_port (228 s)
   PASS  abstract-fcle_port (15 s)
   PASS  signoff-fcle_port (566 s)
   PASS  gds-zinnia_fcle (563 s)
   PASS  signoff-zinnia_fcle (2642 s)
   PASS  scan-shift-fcle_port (2 s)
   PASS  scan-shift-zinnia_fcle (9 s)
   PASS  four-state-fcle_port (1 s)
   PASS  four-state-zinnia_fcle (2 s)
   PASS  rate-switch (8 s)
   PASS  rate-switch-sdf (127 s)
   PASS  measure (111 s)
   PASS  hold-cells-fcle_port (8 s)
   PASS  hold-cells-zinnia_fcle (22 s)
   PASS  handoff (88 s)
   15 passed, 0 failed
   
   SIGNOFF PASS fcle_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zinnia_fcle: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Timing
------

Worst paths from sign-off's reports of the release run: setup at SS, hold
at FF, which is the worst hold corner in every mode at both levels.

===========  ======  =====  ======  ===========  ==================================================================
Level        Mode    Check  Corner  Slack        Path
===========  ======  =====  ======  ===========  ==================================================================
fcle_port    gfc64   setup  SS      +33.7 ps     ``txq_valid`` to ``u_tx_fifo.store[4][38]$_DFFE_PP_``
fcle_port    gfc64   hold   FF      +2.6 ps      ``rxq_ready`` to ``u_rx_fifo.rd_valid_q$_SDFFE_PP0P_``
fcle_port    gfc32   setup  SS      +33.7 ps     ``txq_valid`` to ``u_tx_fifo.store[4][38]$_DFFE_PP_``
fcle_port    gfc32   hold   FF      +2.6 ps      ``rxq_ready`` to ``u_rx_fifo.rd_valid_q$_SDFFE_PP0P_``
fcle_port    shift   setup  SS      +4065.9 ps   ``cfg_addr[1]`` to ``u_regs.sts_rdata[15]$_SDFFE_PP0P_``
fcle_port    shift   hold   FF      +9.9 ps      ``rx_rst_n`` to ``u_rx_reset.stage2$_DFF_PN0_``
zinnia_fcle  gfc64   setup  SS      +64.7 ps     ``u_port0`` to ``u_rx_pool.gen_writer[0].u_writer.rxq_ready$_DFF_P_``
zinnia_fcle  gfc64   hold   FF      +5.6 ps      ``s_axis_tdata[37]`` to ``u_axis_tx_in.skid_data[37]$_DFFE_PP_``
zinnia_fcle  gfc32   setup  SS      +64.7 ps     ``u_port0`` to ``u_rx_pool.gen_writer[0].u_writer.rxq_ready$_DFF_P_``
zinnia_fcle  gfc32   hold   FF      +5.6 ps      ``s_axis_tdata[37]`` to ``u_axis_tx_in.skid_data[37]$_DFFE_PP_``
zinnia_fcle  shift   setup  SS      +3070.5 ps   ``ring_in_start`` to ``u_ring_node.ring_out_data[0]$_DFF_P_``
zinnia_fcle  shift   hold   FF      +4.7 ps      ``s_axis_tdata[37]`` to ``u_axis_tx_in.skid_data[37]$_DFFE_PP_``
===========  ======  =====  ======  ===========  ==================================================================

Hold cells and size
-------------------

.. code-block:: text

   PASS classed/fcle_port: 346 hold cells, each on a traced hold path, in (a) 315, (b) 31, (c) 0, (d) 0, (e) 0, (f) 0
   PASS limit/fcle_port: 346 hold cells, limit 410
   PASS classed/zinnia_fcle: 610 hold cells, each on a traced hold path, in (a) 223, (b) 209, (c) 146, (d) 32, (e) 0, (f) 0
   PASS limit/zinnia_fcle: 610 hold cells, limit 1148

=========================  ======================  ======================
Figure (1.0 in brackets)   fcle_port               zinnia_fcle
=========================  ======================  ======================
Hold cells                 346 [820]               610 [2,296]
Placed instances           19,958 [20,307]         71,502 [73,230]
Cell area                  3,370.1 um2 [3,391]     11,449.2 um2 [11,558]
Power, workload at TT      10.51 mW [10.54]        125.77 mW [126.1]
Leakage at TT              0.0098 mW               1.58 mW
=========================  ======================  ======================

The top's cell area leaves out its macros; its power counts the ports from
their own run and the SRAMs from their typical view (38.62 mW).

Project checks
--------------

.. code-block:: text

   clocks_fcle_port: 66 passed, 0 failed
   clocks_zinnia_fcle: 198 passed, 0 failed
   flat_timing: 24 passed, 0 failed
   vt_fcle_port: 1 passed, 0 failed
   vt_zinnia_fcle: 2 passed, 0 failed
   hold_cells_fcle_port: 8 passed, 0 failed
   hold_cells_zinnia_fcle: 8 passed, 0 failed
   flat timing: worst setup +69.9 ps at SS, worst hold +0.5 ps (shift, FF)
   core_clk skew among the top's registers 18.9 ps at SS; SLVT 1.24% port, 1.16% top, 1.20% flat

Hand-off
--------

``build/handoff`` holds its files with ``MANIFEST.txt``, whose first lines
read ``# commit 75d46e44657545bb...`` and ``# tree not clean, 2 paths changed
or untracked``: ``runs/rate_switch.log`` and ``runs/rate_switch_sdf.log``,
which the run rewrites before the hand-off copies them. Both logs are
committed after the run as they came out. The pictures in ``runs/pictures``
(``*_final.png``) and ``doc/zinnia_fcle.png`` were drawn from this run's
final DEFs by ``make picture-LEVEL``.

CI
--

``.ci/run`` on a fresh clone of ``75d46e4`` with an empty HOME, run beside
the release run at low priority: ``5 passed, 0 failed`` (function checks of
both levels with coverage and mutants, unit benches, the constraints check,
and the flow's part).

Not run or not judged
---------------------

* The SRAM has only a typical timing view and no layout; its timing at SS and
  FF is derated and its GDS cell is empty.
* The rate switch with SDF was run at the slow corner only.
* The hold-cell attempts of the run record Hold cells in release 1.1 were
  judged on flow runs and not signed off.
* ``lock`` is not applicable in a checkout that stands alone; ``signoff lock``
  in the working checkout gives LOCK PASS.
