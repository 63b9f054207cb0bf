Hold cells in release 1.1
=========================

Release 1.0 carries 820 hold cells in the port and 2,296 at the top
(``runs/hold_cells.rst``). This record takes each class of that count to
its cause, with the change made, the runs that judged it and the count
before and after. Counts come from ``make hold-cells-LEVEL`` on the routed
databases, which times each level alone in every mode at SS and FF and
classes each hold cell by the worst hold path through it. "Needed" cells
fail hold on the final wires without the hold cells on their path;
"margin" cells do not.

The flow runs named below ran the working tree on this machine at four
threads, from the clock-tree stage on, between ``5c2554d`` and ``2082fe8``.
The runs named "state of" a commit had that commit's flow files. The last
column of each table is the release run (``runs/release_1.1.rst``).

Summary
-------

=====  ==========================================  ======  ======  ==============
Level  Run                                         Cells   Limit   Verdict
=====  ==========================================  ======  ======  ==============
Port   release 1.0 (``bc274a6``)                   820     410     over
Port   trim and level margins, buffers resized     452     410     over
Port   state of ``9b12133``                        346     410     met
Port   receive bypass at the pin (attempt)         359     410     not taken
Port   release run                                 346     410     met
Top    release 1.0 (``bc274a6``)                   2,296   1,148   over
Top    trim, then repair of every end to 9 ps      2,573   1,148   over
Top    state of ``9b12133``                        1,167   1,148   over
Top    SRAM tree wires on M6 and M7 (attempt)      1,235   1,148   not taken
Top    input capture root, 20 ps lead (attempt)    1,600   1,148   not taken
Top    input capture root, 5 ps lead (attempt)     1,213   1,148   not taken
Top    late root, SRAM lead 80 ps (``2082fe8``)    610     1,148   met
Top    release run                                 610     1,148   met
=====  ==========================================  ======  ======  ==============

The limit is half of release 1.0's count at each level. It is now a step of
``make signoff``: ``hold-cells-LEVEL`` fails above ``HOLD_CELL_LIMIT`` in
the level's settings. The check was seen to fail in the run of the state of
``9b12133`` (``FAIL limit/zinnia_fcle: 1167 hold cells, limit 1148``), and
``make hold-cells-limit-fault`` makes it fail on the port's own records
against a limit one below their count
(``FAIL limit/fcle_port: 346 hold cells, limit 345``).

1. Repair margin
----------------

Cause
  Release 1.0 repaired hold with 15 ps of margin at the tree and route
  stages and 5 ps on the routed database, and nothing took a cell out again.
  1,540 of the top's cells and 112 of the port's failed no hold check on the
  final wires.

Change
  The margin of each stage now follows from the measured difference between
  that stage's wires and sign-off's extraction (budgets note, Hold margins):
  12 ps (port) and 16 ps (top) at the tree and route stages, 10 ps and 9 ps
  for the routed repair. A new scripted stage then trims the routed level
  (``flow/hold_trim.tcl``, called from ``flow/eco.tcl``): each delay cell
  and inserted hold buffer goes when every scene's worst hold path through
  it keeps its mode's margin (port 3 ps in gfc64 and gfc32, 10 ps in shift;
  top 6 ps and 9 ps) after losing the delay from the cell's input to the next
  pin on that path. The cells go one at a time, largest spare first, with
  the timer updated after each, and the changed nets are routed again and
  extracted. A miss that the trim leaves goes back to the routed repair,
  which then pads only the ends under the smallest trim margin.

Runs
  The first trim counted only the cell's own delay. At the top it removed
  2,010 of 3,418 cells, extraction then found 10 ends up to 4.6 ps under
  zero at FF, and the repair that followed padded every end to 9 ps again
  and added 1,161 cells (2,573 in all). Counting the output wire as well,
  and repairing only the misses, the same top kept 1,167 cells and met hold
  after the trim (``trimmed gfc64_fast ... hold_wns_ps 9.5``,
  ``trimmed shift_fast ... hold_wns_ps 6.4``), with no repair needed. The
  port, trimmed the same way, kept hold at 4.0 ps (gfc64, FF) and 11.1 ps
  (shift, FF) against margins of 3 ps and 10 ps.

2. Receive bus (port)
---------------------

Cause
  ``rx_data`` and ``rx_ctrl`` are captured at the pin against ``rx_clk``
  with a ``-min 0`` input delay, so the 72 capture registers need as much
  delay on the data as the receive tree has insertion (105 ps at FF, 167 ps
  at SS). The repair also turned the input buffer of each bit into a delay
  cell, which adds about 10 ps at FF and counts as a hold cell, where an
  inserted HB4 adds 37 ps: release 1.0 and the first trimmed run spent four
  cells a bit.

Change
  Hold repair keeps the port buffers at their size at both levels
  (``keep_port_buffers`` in ``flow/common.tcl``), so the delay goes onto the
  net behind the buffer. The receive bus then takes three HB4 cells a bit.

Attempt not taken
  The receive bypass placed beside the ``rx_clk`` pin, where the placer had
  put it 65 um west among the tree's loads, cut the insertion that the
  capture registers see from 105 ps to 84.6 ps at FF. The count did not
  fall (215 receive cells against 216), because the need at FF, 75.9 ps,
  still exceeded two HB4 cells (74 ps at FF); the shift class grew by 30
  cells and the trimmed port met hold by 0.1 ps only. The capture registers
  already stand beside their pins (x from 83.8 to 85.4 um, the pin at
  87.8 um). A root of their own, earlier than the tree, moves the need onto
  the transfer into the window registers, which follows with no logic.

=======================================  ========  =========  ==========
Receive bus (port)                        1.0       9b12133    release
=======================================  ========  =========  ==========
hold cells on ``rx_data``, ``rx_ctrl``    481       216        216
cells a bit                               6 to 7    3          3
slack without them, FF, median (ps)       -108.9    -95.8      -95.8
capture clock arrival, FF (ps)            105.2     105.1      105.1
=======================================  ========  =========  ==========

3. Shift arrivals
-----------------

Cause
  In shift every root of the port carries ``scan_clk``. The ``core_clk``
  root reaches its registers at 59 ps at FF and the line root at 113 ps, and
  the tester's port delays count from their mean.

Not changed
  Inside the port ``core_clk`` has no test branch of its own: its bypass is
  the top's, and the port is signed off with ``scan_clk`` at all its clock
  pins at once. Delay in front of ``core_clk`` in shift alone would need a
  new mux in the RTL, which is frozen; more ``core_clk`` insertion in every
  mode would move a functional insertion. The only test branches in the
  port are those of the clock mux's synchronizers (36 ps at FF), which carry
  4 of these cells. The class fell from 226 to 43 needed in shift (27 on the port pins, 16 on scan and shift paths) cells with the
  other changes, since the trim and the port-buffer rule took most of it.

4. SRAM pins (top)
------------------

Cause
  Each SRAM input has a hold check of 50 ps plus the 10 ps hold uncertainty
  against a driving scan flop of 47 ps clock-to-output at FF. The balancing
  step set the SRAM clocks 40 ps ahead of the mean of the top's registers,
  but the registers that drive the SRAMs are early leaves: on a routed top
  they reached their clock pins at 308.5 ps at SS (mean of 1,656) against
  the SRAMs' 272 ps, and at FF the worst hold paths launched at 171.5 ps
  against an SRAM clock of 173.2 ps. On that top the write paths had
  407.3 ps of setup slack at SS (``u_tx_buffer.u_bank1.u_ram/wd_in[31]``)
  and the read paths 477.9 ps.

Change
  The lead is counted against the SRAMs' own driving registers, found by
  tracing back from the SRAM pins (``sram_driver_clock_pins`` in
  ``flow/zinnia_fcle.clocks.tcl``). Alone that changed nothing: the SRAM
  tree reached 287.7 ps against its drivers' 338.4 ps on the placement
  estimate, a lead of 50 ps with no delay cell, and the run kept 699 SRAM
  cells (236 needed). The ports' trunk and the top's registers now hang
  behind a late root on the bypass output, and the balancing puts delay in
  front of it until the SRAMs lead their drivers by ``SRAM_CLOCK_LEAD``,
  80 ps at SS (about 50 ps at FF, the top of the design review's 30 to
  50 ps, DR-10). In the run of ``2082fe8`` the late root's own buffer gave a
  lead of 72 ps (``balance: core_late_root left 8.1 ps early``), within the
  balancing tolerance of 12 ps.

Attempts not taken
  One buffer at the middle of the SRAM block in place of the SRAM tree
  reached the SRAMs at 502.3 ps at SS, since an unbuffered net across the
  block is all wire; the run was stopped at the tree stage. The SRAM tree's
  nets on M6 and M7 with the trunk changed the SRAM arrival at FF by 0.4 ps
  and gave 1,235 cells.

===================================  ========  =========  =========  ==========
SRAM pins (top)                       1.0       9b12133    2082fe8    release
===================================  ========  =========  =========  ==========
cells needed                          519       236        0          0
cells for margin                      701       463        146        146
slack without them, FF, median (ps)   -5.6      -4.1       +6.9       +6.9
===================================  ========  =========  =========  ==========

5. Scan chains (top)
--------------------

Cause
  Q to SI within the core tree, where the capture flop is clocked later than
  the launch flop. The SI check is timed in every mode.

Not changed
  The chains are stitched by place at global placement, before the tree.
  The trim removed most of the release 1.0 cells, which were margin (643 of
  667). 209 cells stay in the release run (4 needed in the
  functional modes); ordering the chains by clock arrival was not tried.

6. Host inputs and port pins (top)
----------------------------------

Cause
  The AXI inputs count from the mean ``core_clk`` arrival (172 ps at FF),
  and their 867 capture registers are among the tree's latest leaves
  (202 ps at FF).

Attempt not taken
  A root of their own for the capture registers, set 20 ps or 5 ps ahead of
  the other registers at SS, removed the class (186 needed cells to 1 and
  3), but the chains link these registers with the others, and their Q to SI
  checks into later flops then needed 348 to 525 cells, with 51 to 134 more
  on register-to-register paths: 1,600 and 1,213 cells in all against 1,167
  without the root. That fix needs the chains stitched by root as well.

In the release run 223 cells stay for the host inputs (168 of them needed)
and 32 for the ports' register pins (13 needed in shift).

Not checked
-----------

* The runs before the release run are flow runs, timed by the flow's own
  extraction; only the release run was signed off.
* The slack "without" a cell ignores the load, slew and wire changes that
  removing it would bring, as in the record of release 1.0.
* The attempts were judged on their count at the routed stage; none was
  signed off.
