Release 1.2
===========

Release 1.2 of Zinnia-FCLE is commit ``0c6d2ad``. It is release 1.1
(``75d46e4``) with one functional ECO at both levels, made on release 1.1's
routed databases. Both ECO'd levels were signed off with their own
configurations in one run of ``make signoff`` from a clean checkout of that
commit, with the sign-off command's release bars, and the same run built the
hand-off folder from the ECO'd databases. The run is recorded in the run
record of release 1.2 (``runs/release_1.2.rst``), and the ECO in the run
record Functional ECO of release 1.2 (``runs/eco_1.2.rst``).

What m_axis shows
-----------------

A frame cut after at most one word now carries its own SOF code on its first
beat, and EOFa on its last. Before, such a frame showed SOF code 3 and EOF
code 3 in its one beat, because the port put EOFa into ``rxq_code`` on a beat
that was both first and last, and on a first beat that it replaced by a
closing beat when its receive FIFO was full. The pool writer took that code
for both fields.

A frame cut after two or three words is one beat of two words. Before, its
beat was written to the bank pair of the previous frame, and ``m_axis`` gave
two words of an older frame in its place. Now its first beat is in bank
pair 0, where the reader starts. The new case of the bench found this fault;
it was not known in release 1.1.

Every frame with ``m_axis_tuser`` bit 5 set still ends with EOFa, and a
frame of one beat still carries both codes in that beat.

What changed from release 1.1
-----------------------------

* ``eco/frame_codes.patch`` changes ``rx_crc_check`` (the port) and
  ``pool_writer`` (the top), the reference model, and the bench: a new step
  of the ``errors`` run cuts frames after zero, one and two words by loss of
  sync, NOS, OLS, LR, the three domain resets and a full receive FIFO, on
  more than one port. The frozen RTL and the locked bench stay as they are,
  and make applies the patch to a copy.
* The ECO scripts (``eco/``): the patched RTL's synthesis, the comparison of
  its netlist with the frozen one register by register, and one layout
  script per level that copies the changed registers' cones into the final
  database, with new cells and buffers only, around locked start cells.
* Sign-off configurations ``fcle_port-eco`` and ``zinnia_fcle-eco`` with the
  levels' locked limits, the patched RTL and bench, a ``[frozen]`` table on
  release 1.1's final databases, and the ECO's own goals.
* ``make signoff`` rebuilds release 1.1 at both levels, applies both ECOs and
  runs every check on the ECO'd layouts. CI's function checks run on the
  patched RTL.
* The specification (Frame reception and CRC, RTL freeze), the interface
  note (Partition ports) and the integration notes state the new rule, and
  the review table has the ECO plan's faults (E-1 to E-5).

Figures
-------

=====================================  ========================  ========================
Figure (release run; 1.1 in brackets)  fcle_port                 zinnia_fcle
=====================================  ========================  ========================
Sign-off verdict, release bars         SIGNOFF PASS              SIGNOFF PASS
Start cells moved                      0                         0
Cells added, removed, resized          45, 5, 0                  296, 84, 0
Nets rerouted                          74                        599
Hold cells (limit)                     346 (410)                 610 (1,148)
Worst setup slack, SS                  +33.7 ps                  +59.1 ps [+64.7]
Worst hold slack, SS, TT and FF        +2.5 ps [+2.6]            +4.5 ps [+4.7]
Flat timing, worst setup (SS)                                    +61.1 ps [+69.9]
Flat timing, worst hold (shift, FF)                              +0.8 ps [+0.5]
Placed instances                       19,998 [19,958]           71,714 [71,502]
Cell area                              3,373.0 um2 [3,370.1]     11,465.9 um2 [11,449.2]
Power, workload at TT                  10.51 mW                  125.81 mW [125.77]
=====================================  ========================  ========================

Every other target of release 1.1 is still met on the ECO'd layouts:
insertion, skew, utilization, channels, SLVT share, the IR split, the rate
switch, the line rate (99.94%), coverage (98.1% of lines, 96.3% of
branches) and mutants (top 93.3% of all and 85.0% of control). The README's
table gives each figure with its source, and the run record of the ECO the
slack of every mode at SS, TT and FF.

Known weaknesses
----------------

* Each start signal that a new cone reads gets an edge buffer (18 in the
  port, 112 at the top), so the ECO adds more cells than its cones. Without
  them a trial lost 59 ps of the top's setup slack on the flow's
  extraction, since the cones loaded the output of ``u_port0.rxq_valid``.
* The top's worst setup slack fell by 5.6 ps, on a path from port 1 whose
  start net feeds an edge buffer.
* No routing layer is kept under ``[frozen]``: the rerouted start nets had
  wires on every layer.
* In the new case only loss of sync and the full receive FIFO deliver cut
  frames to ``m_axis``; frames cut by NOS, OLS, LR and the domain resets are
  flushed or lost, as the specification says.
* The top still reads past the end of four arrays; the ECO leaves that for
  the next full RTL revision, and the top's proof keeps undefined values
  free.
* The weaknesses of release 1.1 that the ECO does not touch stand: thin
  hold margins, hold cells at their causes, short-frame streams below line
  rate, and the integration notes' figures of release 1.0.
