Functional ECO of release 1.2
=============================

Release 1.2 is release 1.1's routed layout of both levels with one
functional ECO. The figures below come from the release run of release 1.2
(``runs/release_1.2.rst``) unless a line names another run.

The defect
----------

A frame cut after at most one word lost its SOF code on ``m_axis``. In the
port, ``rx_crc_check`` put EOFa into ``rxq_code`` on a beat that was both
first and last, and a first beat replaced in place by a closing beat when
the receive FIFO was full took EOFa too. The top's pool writer takes
``rxq_code`` of the first beat as the SOF code and of every beat as the EOF
code, so ``m_axis`` showed code 3 in both fields of such a frame.

The new case of the bench found a second fault in the same path. A frame
cut after two or three words is one beat on ``rxq``, and the pool writer
stored its bank pair from the entry counter on the beat that clears that
counter. The beat went to the previous frame's bank pair, and ``m_axis``
gave words of an older frame from pair 0 (review table, E-5).

The patch
---------

``eco/frame_codes.patch`` changes four statements of RTL, the reference model
and bench, and make applies it to a copy in ``build/eco/source``:

* ``rx_crc_check``: a first beat carries the SOF code, also when it closes
  the frame, and a first beat replaced by a closing beat keeps it.
* ``pool_writer``: a beat with the frame error bit writes EOFa as its EOF
  code, and the first beat of a frame takes bank pair 0.
* The model checks the SOF code of every frame, including frames cut after
  zero, one and two words. The new step at the end of the ``errors`` run
  cuts frames after 0, 1 and 2 words by loss of sync, NOS, OLS and LR on
  three ports each, by ``pcsN_rx_rst_n``, ``core_rst_n`` and
  ``link_rst_n``, and fills the receive FIFO of ports 1 and 2 by slowing
  ``core_clk`` to 25 ns for about 0.2 us.

The patched RTL is synthesized with release 1.1's script and settings.
``eco/cones.py`` then gives every register, macro input and output port of
both netlists the same 4,096 random states and compares their next values.

=============  ===========================================================  ==========  ============  ============
Level          Changed register inputs                                      Cone cells  Edge buffers  Gates swept
=============  ===========================================================  ==========  ============  ============
fcle_port      ``u_rx_crc_check.out_code[1:0]``                             27          18            5
zinnia_fcle    ``entry_eof[5:0]`` and ``entry_pair[5:0]`` of each of the    184         112           84
               four pool writers (48)
=============  ===========================================================  ==========  ============  ============

Each level's script (``eco/LEVEL.tcl``) starts from release 1.1's final
database, removes the fillers, copies the cones in with the new netlist's
cells, and gives each start signal that a cone reads one buffer beside the
nearest copy of that signal in the start buffer tree. A first run without
those buffers took the top's worst setup slack from +69.6 ps to +10.7 ps on
the flow's extraction: the cone cells hung about 12 fF on the output of
``u_port0.rxq_valid``, whose path to ``rxq_ready`` is the top's worst. With
the cells on the nearest copy and no buffer it was +50.7 ps, and with the
buffers +63.3 ps (flow runs of the working tree before ``bfde18c``, with the
first patch, which lacked the bank-pair fix). The dead gates are then swept,
the new cells are placed with every start cell locked, the wires of every
net whose pins changed are destroyed, and the incremental global route and a
detailed route draw them again. Fill, extraction and the flow's final stage
follow.

No repair round was needed: on global routes the new register inputs had at
least +39 ps of setup slack at SS (the top's; +103 ps once extracted) and
+47 ps of hold slack at FF (the port's), against the ECO's hold margin of
10 ps in the port and 9 ps at the top. The round itself, a
delay cell in front of each register input that misses the margin, was run
once on the port with a margin of 60 ps: it put delay cells on both
``out_code`` inputs and routed them with no violation.

Results
-------

Sign-off of both ECO configurations passed with the release bars in the
release run. The ``[frozen]`` check compares each ECO'd layout with release
1.1's final DEF of the level:

.. code-block:: text

   fcle_port-eco    frozen: ports, pins, pin_order, outline, clock_tree, placement: 0 changes; 5 removed cells listed
   zinnia_fcle-eco  frozen: ports, pins, pin_order, outline, clock_tree, placement: 0 changes; 84 removed cells listed
   figures fcle_port-eco:   cells_added=45 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=74
   figures zinnia_fcle-eco: cells_added=296 cells_removed=84 cells_resized=0 cells_moved=0 nets_rerouted=599

The goals hold ``cells_moved`` at 0 and ``cells_added``, ``cells_removed``
and ``cells_resized`` at the patch's own counts (45, 5, 0 in the port; 296,
84, 0 at the top). No start cell was resized. No routing layer is kept: the
24 start nets of the port and 167 of the top whose pins changed had wires on
every routing layer up to M5 and M7, and destroying and redrawing them
changed each layer (a first check with M5 kept in the port found eight
changed vias on it, and with M6 and M7 kept at the top, on the first patch,
117 and 65 changes).
The detailed route of each ECO ended with no violation
(``Number of violations = 0`` in both ECO logs of the working build; the
release clone's ECO logs were overwritten afterwards, as its run record
says), and
sign-off's ``routing``, ``drc`` and ``lvs`` checks passed on the ECO'd
layouts.

Slack of every mode from sign-off, ECO'd layout and release 1.1 in brackets
(1.1 from a run of the ``slack`` check alone on the rebuilt release 1.1
databases, which gave release 1.1's recorded worst figures):

===========  ======  =================  =================  =================  ===============  ===============  ===============
Level        Mode    Setup SS (ps)      Setup TT           Setup FF           Hold SS          Hold TT          Hold FF
===========  ======  =================  =================  =================  ===============  ===============  ===============
fcle_port    gfc64   +33.7 [+33.7]      +106.8 [+107.0]    +143.5 [+143.6]    +18.5 [+18.6]    +7.0 [+7.2]      +2.5 [+2.6]
fcle_port    gfc32   +33.7 [+33.7]      +106.8 [+107.0]    +143.5 [+143.6]    +18.5 [+18.6]    +7.0 [+7.2]      +2.5 [+2.6]
fcle_port    shift   +4067.0 [+4065.9]  +4277.2 [+4276.4]  +4392.3 [+4391.7]  +36.9 [+36.9]    +20.6 [+20.6]    +11.9 [+11.9]
zinnia_fcle  gfc64   +59.1 [+64.7]      +207.4 [+207.4]    +272.0 [+272.2]    +29.1 [+28.6]    +18.4 [+18.4]    +5.8 [+5.6]
zinnia_fcle  gfc32   +59.1 [+64.7]      +207.4 [+207.4]    +272.0 [+272.2]    +29.1 [+28.6]    +18.4 [+18.4]    +5.8 [+5.6]
zinnia_fcle  shift   +3069.6 [+3070.5]  +3605.4 [+3604.8]  +3901.8 [+3902.1]  +25.9 [+26.7]    +17.1 [+16.4]    +4.5 [+4.7]
===========  ======  =================  =================  =================  ===============  ===============  ===============

The top's worst setup path moved from ``u_port0`` to
``u_rx_pool.gen_writer[0].u_writer.rxq_ready`` (+64.7 ps) to the same path of
port 1 (+59.1 ps), whose copy of ``rxq_valid`` drives an edge buffer.

=============================  =======================  =======================
Figure (release 1.1 in         fcle_port                zinnia_fcle
brackets)
=============================  =======================  =======================
Hold cells                     346 [346]                610 [610]
Placed instances               19,998 [19,958]          71,714 [71,502]
Cell area                      3,373.0 um2 [3,370.1]    11,465.9 um2 [11,449.2]
Power, workload at TT          10.51 mW [10.51]         125.81 mW [125.77]
Flat timing, worst setup, SS                            +61.1 ps [+69.9]
Flat timing, worst hold, FF                             +0.8 ps [+0.5] (shift)
=============================  =======================  =======================

The top's power counts the ports from their own run.

Mutants on the patched RTL passed both bars at both levels (top 93.3% of all
and 85.0% of control, port 86.7% and 85.0%). The twelve survivors are those
of release 1.1 (``runs/bench_and_mutants.rst``), two of the top's under
numbers one higher (101 for 100, 106 for 105), and none lies in the changed
logic of ``rx_crc_check`` or ``pool_writer``. The top bench covers 98.1% of
the patched RTL's lines and 96.3% of its branches.

The bench case on release 1.1
-----------------------------

The patched bench and model were run on release 1.1's RTL and on its
netlists; the ``errors`` run fails in each, as it must.

* RTL, ``make eco-case-frozen`` (a step of the release run): the
  bench on the frozen ``rtl/``, built and run by ``tb/run.sh``.

  .. code-block:: text

     BENCH FAIL (12 errors, first: m_axis port 1: SOF code 3 on frame 327 of port 1 (1 words, SOF 3, EOF 3, status 10), expected SOF code 1 of frame 316 of port 1 (0 words, SOF 1, EOF 1, status 10))
     eco-case-frozen: the new case failed on release 1.1's RTL, as it must

  The first errors come from an older step that cuts frames with BB_SCs
  right after their SOF; the model's old allowance for an empty frame hid
  them. The new step adds SOF code 3 errors for loss of sync after zero and
  one word and for the full receive FIFO.

* Netlists, ``make eco-case-frozen-netlist-LEVEL``: sign-off's gate
  simulation with ``-D layout=build``, so on release 1.1's synthesized and
  final netlists, from three random starts and from all ones (runs on the
  rebuilt release 1.1 databases, with the patch of ``897d9e5``, which is
  unchanged since). The port runs as its netlist inside the top's RTL; the
  top runs as its netlist with the ports as their RTL, which is the patched
  one, so the top's failure is the case of review row E-1.

  .. code-block:: text

     fcle_port:   FAIL  gatesim      22 of 24 items passed, 199 s
                  fail synth/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL (14 errors, first: m_axis port 1: SOF code 3 on frame 331 ...)
                  fail final/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL (14 errors, first: m_axis port 1: SOF code 3 on frame 331 ...)
     zinnia_fcle: FAIL  gatesim      22 of 24 items passed, 283 s
                  fail synth/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL (25 errors, stopped early, first: m_axis port 1: frame error with EOF code 2, not EOFa)
                  fail final/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL (25 errors, stopped early, first: m_axis port 1: frame error with EOF code 2, not EOFa)

On the patched RTL all twelve runs pass, and sign-off's gate simulation of
both ECO netlists passes every run from every start (24 of 24 at each
level, release run).

What failed or went unchecked
-----------------------------

* The frozen case on release 1.1's netlists ran outside the release run,
  since it repeats every run of the bench on four starts; its make targets
  remain for a repeat.
* The repair round was not needed at either level and ran only in a trial
  with a raised margin.
* Frames cut by NOS, OLS, LR and the domain resets did not reach ``m_axis``
  in the new step: the port's flush or the reset removed them, as the
  specification says. The step checks that nothing wrong arrives, and the
  model would check their codes if they did.
* No routing layer could be kept under ``[frozen]`` (see above).
* The comparison of the netlists rests on 4,096 random states, not a proof.
  The proofs that stand behind the result are sign-off's ``equiv`` and
  ``rtl`` checks and the project's own equivalence proof of each ECO'd
  netlist against the patched RTL, which passed at both levels.
