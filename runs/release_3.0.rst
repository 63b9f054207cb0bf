Release 3.0
===========

Release 3.0 is commit ``451482f``. We ran ``make signoff
SIGNOFF_OPTIONS=--release`` once on a clean clone of it, with an empty build
folder and an empty HOME, from 00:24:48 to 01:27:39 on 2026-12-26 (3,771 s). The run built both levels of
RTL revision 3 to GDS with their views, signed off ``fcle_port`` and
``zinnia_fcle`` with the release bars, ran the project's own checks on the
same layouts, built the hand-off folder and read every figure of the
integration notes from its own reports. The revision is recorded in the run
record RTL revision 3 and the layouts of release 3.0
(``runs/revision_3.0.rst``).

Verdicts
--------

.. code-block:: text

   PASS  gds-fcle_port (259 s)
   PASS  abstract-fcle_port (13 s)
   PASS  signoff-fcle_port (564 s)
   PASS  gds-zinnia_fcle (583 s)
   PASS  eco-cones-fault (79 s)
   PASS  eco-metal-fault (52 s)
   PASS  eco-unchanged-fault (1 s)
   PASS  check-floorplan-fault (2 s)
   PASS  signoff-zinnia_fcle (2700 s)
   PASS  scan-shift-fcle_port (1 s)
   PASS  scan-shift-zinnia_fcle (8 s)
   PASS  four-state-fcle_port (0 s)
   PASS  four-state-zinnia_fcle (2 s)
   PASS  rate-switch (7 s)
   PASS  rate-switch-sdf (128 s)
   PASS  measure (165 s)
   PASS  hold-cells-fcle_port (8 s)
   PASS  hold-cells-zinnia_fcle (26 s)
   PASS  hold-cells-limit-fault (8 s)
   PASS  handoff (118 s)
   PASS  abstract-compare (0 s)
   PASS  abstract-compare-fault (1 s)
   PASS  spares-fcle_port (1 s)
   PASS  spares-zinnia_fcle (3 s)
   PASS  spare-picture-fcle_port (1 s)
   PASS  spare-picture-zinnia_fcle (2 s)
   PASS  spare-grid-fcle_port (1 s)
   PASS  spare-grid-zinnia_fcle (6 s)
   PASS  spare-grid-fault (8 s)
   PASS  integration-figures (3 s)
   PASS  integration-figures-fault (6 s)
   31 passed, 0 failed
   
   SIGNOFF PASS fcle_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zinnia_fcle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every step passed, and both reports carry the release flag with nothing left
unrun. ``lock`` (0 of 2 locked files missing or changed), ``levels`` (the
top's, on the port's report of the same run), ``goals`` and ``record``
(against ``runs/signoff.csv``) passed, and ``signoff lock`` on the released
commit gives LOCK PASS:

.. code-block:: text

   fcle_port:   PASS lock 2 of 2 items, PASS goals 1 of 1 (die_area_um2 5767.9, at most 5770), PASS record 21 of 21 items
   zinnia_fcle: PASS lock 2 of 2 items, PASS levels 1 of 1 (build/signoff/fcle_port/report.json says PASS)
   zinnia_fcle: PASS goals 4 of 4 (line rate 99.94, at least 99; die area 99769, at most 99800; aspect 1.3935, 1.35 to 1.45)
   zinnia_fcle: PASS record 22 of 22 items

Both final DEFs and netlists of the run are equal byte for byte to those of
the recording run of ``109f9dd``, which renewed ``runs/signoff.csv``. That
commit differs from the released one in documents and the recorded figures
alone.

Timing
------

Worst paths from sign-off's reports of the release run, per mode, over SS,
TT and FF. Flat timing through the four ports (``make measure``) met setup
and hold in every mode at SS and FF, 24 of 24 items, worst setup +55.0 ps in
gfc64 and gfc32 at SS and worst hold +4.7 ps in gfc64 at FF.

===========  =====  =====  ======  ===========  ====================================================================================================================================
Level        Mode   Check  Corner  Slack        Path
===========  =====  =====  ======  ===========  ====================================================================================================================================
fcle_port    gfc64  setup  SS      +31.3 ps     ``core_srst_n`` to ``u_rx_fifo.rd_code[0]$_SDFFE_PP0P_``
fcle_port    gfc64  hold   FF      +2.2 ps      ``rx_data[42]`` to ``u_rx_align.in_data[42]$_DFF_P_``
fcle_port    gfc32  setup  SS      +31.3 ps     ``core_srst_n`` to ``u_rx_fifo.rd_code[0]$_SDFFE_PP0P_``
fcle_port    gfc32  hold   FF      +2.2 ps      ``rx_data[42]`` to ``u_rx_align.in_data[42]$_DFF_P_``
fcle_port    shift  setup  SS      +4,090.2 ps  ``cfg_addr[1]`` to ``u_regs.sts_rdata[0]$_SDFFE_PP0P_``
fcle_port    shift  hold   FF      +9.5 ps      ``scan_in[0]`` to ``u_rx_elastic.store[7][70]$_DFFE_PP_``
zinnia_fcle  gfc64  setup  SS      +65.2 ps     ``u_tx_buffer.gen_reader[2].u_reader.request_word[1]$_DFFE_PP_`` to ``u_tx_buffer.gen_reader[0].u_reader.request_left[6]$_DFFE_PP_``
zinnia_fcle  gfc64  hold   FF      +7.6 ps      ``s_axis_tdata[127]`` to ``u_axis_tx_in.skid_data[127]$_DFFE_PP_``
zinnia_fcle  gfc32  setup  SS      +65.2 ps     ``u_tx_buffer.gen_reader[2].u_reader.request_word[1]$_DFFE_PP_`` to ``u_tx_buffer.gen_reader[0].u_reader.request_left[6]$_DFFE_PP_``
zinnia_fcle  gfc32  hold   FF      +7.6 ps      ``s_axis_tdata[127]`` to ``u_axis_tx_in.skid_data[127]$_DFFE_PP_``
zinnia_fcle  shift  setup  SS      +3,412.1 ps  ``ring_in_start`` to ``u_ring_node.ring_out_data[0]$_DFF_P_``
zinnia_fcle  shift  hold   FF      +5.1 ps      ``s_axis_tdata[127]`` to ``u_axis_tx_in.skid_data[127]$_DFFE_PP_``
===========  =====  =====  ======  ===========  ====================================================================================================================================

Project checks
--------------

.. code-block:: text

   PASS classed/fcle_port: 347 hold cells, each on a traced hold path, in (a) 325, (b) 22, (c) 0, (d) 0, (e) 0, (f) 0
   PASS limit/fcle_port: 347 hold cells, limit 410
   PASS classed/zinnia_fcle: 557 hold cells, each on a traced hold path, in (a) 263, (b) 199, (c) 55, (d) 40, (e) 0, (f) 0
   PASS limit/zinnia_fcle: 557 hold cells, limit 1148
   FAIL limit/fcle_port: 347 hold cells, limit 346       (hold-cells-limit-fault, as it must)
   PASS utilization/fcle_port: 58.07% of the core, target 58% within 1.0 points
   PASS utilization/zinnia_fcle: 51.98% of the core, target 52% within 1.0 points
   PASS ir/sum: 1.13% port and top together, limit 3.0%
   PASS slvt/fcle_port: 1.20% (241 of 20135 instances), limit 35%
   PASS slvt/zinnia_fcle: 1.51% (1087 of 71869 instances), limit 35%
   PASS slvt/flat: 1.35% (2051 of 152409 instances), limit 35%
   SCAN SHIFT PASS: fcle_port, 4 chains, 22162 bits compared
   SCAN SHIFT PASS: zinnia_fcle, 20 chains, 384370 bits compared
   FOUR STATE PASS: fcle_port, 8 control outputs known for 1000 ns after reset
   FOUR STATE PASS: zinnia_fcle, 10 control outputs known for 1000 ns after reset
   rate switch, zero delay: RATE SWITCH PASS, max recovery 5.00 lclk32 cycles
   rate switch, SDF at SS:  RATE SWITCH PASS, max recovery 5.40 lclk32 cycles
   spare-grid fcle_port: PASS spare grid (16 groups, 0.95%, worst register 14.5 um)
   spare-grid zinnia_fcle: PASS spare grid (57 groups, 0.95%, worst register 22.4 um, 32.8 um in the keep-out)
   spare-grid-fault: the check failed on the short reach, the missing NOR2s, the far group and the low share, as it must
   cones-fault: equal netlists gave no change, and the changed gate gave 9 changed inputs
   metal: capacity: 60 xor2 more needed than the spare groups within 25 um of the changed registers and their source nets hold; the delta needs 66 xor2, and the port has 16 free in all
   eco-unchanged-fault: the DEF with one cell moved failed on that line, as it must
   check_floorplan_fault: the check failed on the broken copy, as it must
   integration-figures: 120 figures read, 0 failed
   integration-figures-fault: the copy without clock_arrival_ring_clk_gfc64_TT_ns failed on that row alone, as it must
   spares fcle_port: used: 0 of 192 spare cells are wired into the logic, 192 are left
   spares zinnia_fcle: used: 0 of 682 spare cells are wired into the logic, 682 are left
   clocks_fcle_port: 69 passed, 0 failed
   clocks_zinnia_fcle: 201 passed, 0 failed
   flat_timing: 24 passed, 0 failed
   vt_fcle_port: 1 passed, 0 failed
   vt_zinnia_fcle: 2 passed, 0 failed

Abstract
--------

.. code-block:: text

   abstract-compare-fault: the moved pin and the changed order were found, as they must be
   abstract-compare fcle_port: macro fcle_port: SIZE 87.912 BY 65.61, 356 pins with 386 shapes
   abstract-compare fcle_port: PASS size, pins and pin order: 0 differences
   abstract-compare zinnia_fcle: macro zinnia_fcle: SIZE 267.57 BY 372.87, 1277 pins with 1325 shapes
   abstract-compare zinnia_fcle: PASS size, pins and pin order: 0 differences

The reference is release 2.0's hand-off LEFs, committed under
``flow/handoff/reference/release_2.0``.

Hand-off
--------

``build/handoff`` holds 48 files and ``MANIFEST.txt``, whose first lines read
``# commit 451482f8aa7...`` and ``# tree clean``. The run left the checkout
clean.

Pictures
--------

``doc/zinnia_fcle.png``, ``runs/pictures/zinnia_fcle_final_3.0.png`` and
``runs/pictures/fcle_port_final_3.0.png`` are the routed layouts drawn by
``make picture-LEVEL`` from the recording run's final DEFs, which equal the
release run's. ``runs/pictures/zinnia_fcle_spares_3.0.png`` and
``runs/pictures/fcle_port_spares_3.0.png`` are the spare pictures that the
release run drew (``make spare-picture-LEVEL``): the groups in red on the
placed cells.

CI
--

``.ci/run`` on a fresh clone of ``451482f`` with an empty HOME, beside the
release run at low priority, passed in 1,292 s (``5 passed, 0 failed``: the
function checks of both levels with coverage and mutants, the unit benches,
the constraints check, and the flow's part with both equivalence proofs). On
``109f9dd``, beside the recording run, it took 1,363 s. Both runs shared the
machine with a sign-off run. Alone, CI took 1,221 s on ``7a055ad``, which
holds the records of this release.

Not run or not judged
---------------------

* The edit and layer fault checks of the metal-only step
  (``make eco-metal-edit-fault``, ``make eco-metal-layer-fault``) were not
  run. They need a real metal-only change, and revision 3 folds the only
  patch there was. The capacity fault check and the cone and unchanged-level
  fault checks ran.
* No ECO configuration is signed off, since release 3.0 has no ECO. The
  frozen check of an unchanged level was tried again apart from the run with
  sign-off 1.6d, on a scratch configuration of the port's unchanged copy: it
  refuses the start build's ``final.odb`` ("incompatible database schema
  revision 0.139 > 0.129") and its ``final.def`` ("frozen.start is the final
  layout itself"), as on release 2.1.
* ``make revision-cases`` is not part of ``make signoff``. It was run on
  ``7172714`` (run record of the revision).
* The SRAM has only a typical timing view and no layout; its timing at SS and
  FF is derated and its GDS cell is empty.
* The rate switch with SDF was run at the slow corner only.
* Flat timing runs at SS and FF, not at TT.
