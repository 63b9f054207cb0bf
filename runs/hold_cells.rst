Hold cells by cause
===================

The routed port holds 820 hold cells and the top 2,296. We traced each of
them to the paths it sits on and asked which mode, corner and cause need it.
No fix is applied here. The figures come from ``make hold-cells-fcle_port``
and ``make hold-cells-zinnia_fcle`` on the routed databases in ``build/``:
the port of ``4814811``, and a top routed before ``2956cbb`` (it has no
delay cells on the ports' ``rx_rst_n`` pins yet).

Method
------

A hold cell is an instance of one of the kit's delay cells (HB1 to HB4 in R
and L), a buffer that the repair inserted (``hold<N>``), or a delay cell on
``HOLD_DELAY_PINS``. Cells on a clock net and the clock plan's own delay
cells are clock cells and are left out. Every other buffer is named by the
step that made it, and none is left unclassed at either level.

Each level is timed alone, in each mode at SS and FF, with its routed
parasitics (the top sees the ports through their FF or SS views). For each
hold cell the worst hold path through its output is taken, with its start
and end, both clocks and both clock arrivals. The slack "without" a cell is
that path's slack less the delay of every hold cell on it, so load and slew
changes are not counted. A cell is needed in a mode where that figure is
negative. A cell needed in a functional mode counts there, one needed only
in shift counts under shift, and one needed nowhere is margin: the repair's
15 ps at the tree and route stages, judged then on estimated wires.

Counts
------

Port (``4814811``). Slack without the cells is the median at the deciding
corner and at FF. Arrivals are medians at FF in ps. Launch is the start
register's clock pin, or the data's arrival at an input port. Capture is
the end register's clock pin, or at an output the required time.

==========================================  ========  =====  ======  ======  ======  =======
Class                                       Needed    Cells  Slack   At FF   Launch  Capture
==========================================  ========  =====  ======  ======  ======  =======
(a) receive bus ``rx_data``, ``rx_ctrl``    gfc64/32  481    -162.0  -108.9  0.4     105.2
(a) ``core_srst_n``                         gfc64/32  1      -5.4    -5.4    59.8    69.6
(a) core side and scan ports                shift     197    -9.6    -9.6    58.8    113.3
(a) core side ports                         margin    43     +10.3   +10.3   59.7    69.5
(b) shift, ``core_clk`` to line root        shift     23     -11.2   -11.2   59.0    111.7
(b) shift, mux synchronizers to line        shift     6      -40     -40     36.4    112.9
(b) scan chain and shift                    margin    69     +10.3   +10.3   89.3    113.2
==========================================  ========  =====  ======  ======  ======  =======

Top (before ``2956cbb``).

==========================================  ========  =====  ======  ======  ======  =======
Class                                       Needed    Cells  Slack   At FF   Launch  Capture
==========================================  ========  =====  ======  ======  ======  =======
(a) ``s_axis_*``, ``ring_in_start``         gfc64/32  167    -6.4    -6.4    172.4   199.3
(a) ``s_axis_*``, ``scan_in``               shift     14     -0.4    -0.4    172.8   199.4
(a) ``s_axis_*``, ``ring_out_start``        margin    168    +7.0    +7.0    173.1   197.6
(b) scan chain Q to SI, core tree           gfc64/32  24     -1.4    -1.4    170.9   206.1
(b) ring root to core root                  shift     6      -8.9    -8.9    156.3   203.5
(b) scan chain Q to SI                      margin    643    +10.7   +10.7   172.7   201.6
(c) SRAM ``wd_in``, ``addr_in``, ...        gfc64/32  519    -5.6    -5.6    172.2   174.7
(c) SRAM ``wd_in``, ``addr_in``, ...        margin    701    +7.6    +7.6    173.9   174.2
(d) into port pins ``cfg_*``, ...           shift     26     -9.7    -9.7    169.8   152.9
(d) into port pins                          margin    19     +6.1    +6.1    171.1   152.9
(e) register to register, core tree         margin    9      +8.9    +8.9    168.1   205.8
==========================================  ========  =====  ======  ======  ======  =======

No cell falls in (f) at either level, and every cell lies on a constrained
hold path in at least one mode. In the port, 16 cells (``hold2369`` and
others) lie on paths that only shift times. The port's 820 include 121 port
buffers (``input<N>``, ``output<N>``) that the repair resized to HB cells.
Of the top's cells, 1,540 are margin, so only 756 fail hold without them on
the final wires. At the port only 112 are margin.

Causes and fixes
----------------

Receive bus (port, 481 cells)
  ``rx_data`` and ``rx_ctrl`` are captured against ``rx_clk`` with a
  ``-min 0`` input delay at the pin, so the 72 capture registers need as much
  delay on the data as the receive tree has insertion: 105 ps at FF and
  167 ps at SS, six or seven cells each. A fix at the cause is a root of its
  own for the capture registers, fed from the receive bypass before the tree,
  with an insertion of a few tens of ps. That costs skew within ``rx_clk``
  (limit 80 ps) on the capture-to-align paths, which is a setup cost inside a
  1176 ps period, and the skew measurement would have to exempt that root
  with a written reason.

Shift arrivals (port, 226 cells; top, 6 cells)
  In shift every root of the port carries ``scan_clk``. The ``core_clk`` root
  reaches its registers at 59 ps at FF, the line root at 113 ps and the
  synchronizer roots of the clock mux at 36 ps. The paths that the functional
  modes cut then need cells, and so do the core-side ports, because the
  tester's delays count from the mean arrival, which the line tree pulls
  late. Balancing the roots in shift removes most of them. At the port that
  means delay in front of the ``core_clk`` and synchronizer roots in shift
  alone, or about 50 ps more ``core_clk`` insertion in every mode (now a
  mean of 100 ps at SS against 600). At the top the ring root arrives about 47 ps
  before the core root.

SRAM pins (top, 1,220 cells)
  The SRAM model has a 50 ps hold time at every corner (its one typical
  view, with the 10% derate). The balancing step sets the SRAM clocks 40 ps
  ahead of the mean of the top's registers, but the staging registers that
  drive the SRAMs are early leaves, and they reach their clock pins with the
  SRAMs (264 ps against 263 ps at SS, 172 ps against 175 ps at FF). Leading
  the SRAMs against their own drivers rather than the mean, or a larger
  lead, would clear most of the 519 needed cells. Every ps of lead is taken
  from the write paths' setup (top WNS +57.3 ps at SS in ``2956cbb``) and
  given to the read paths.

Scan chains (top, 667 cells)
  Q to SI on the core tree, where the capture flop sits about 29 ps later at
  FF than the launch flop (the tree's skew is 72.7 ps at SS). The SI check is
  timed in the functional modes too, so 24 cells are needed there. Ordering
  each chain by clock arrival as well as by place, so that no SI is clocked
  much later than the Q before it, removes the need. It costs some chain
  wire, and the stitch step would need the arrivals after the tree. Only 24
  of these cells fail without it. The other 643 are margin.

Top inputs and port pins (top, 349 and 45 cells)
  The AXI inputs count from the mean ``core_clk`` arrival (172 ps at FF),
  and their capture registers sit 27 ps later in the tree. Less skew in the
  top's register tree, or those registers on an early branch, would remove
  most of them. In shift the top's registers launch into the ports' register
  pins after the ports' clock pins (170 ps against 153 ps at FF). Moving the
  scan trunk taps later costs the balance that the trunk matching set up.

What stays in release 1.0
-------------------------

None of these fixes went into release 1.0. Each changes a clock tree, and a
change to the port's tree changes the views that the top is closed against,
so each would have needed a new closure of both levels and a new sign-off run
of both, which the release schedule did not leave. The receive-bus fix also
moves part of the need rather than removing it: the capture registers'
outputs feed the window registers directly, with no logic between, so a
root of their own needs hold cells on that transfer instead. The counts
above therefore stand for release 1.0, and the hold cells stay listed as a
weakness.

Not checked
-----------

* The slack without the cells ignores the load, slew and wire changes that
  removing them would bring. It is an estimate, good to a few ps.
* Only the worst path through each cell is classed, so a cell on several
  paths is counted once under that path's cause.
* TT was not timed, since the flow repairs hold only at SS and FF.
* The top was timed with the ports' views, as the repair saw it, and not
  flat. Its database predates ``2956cbb``.
