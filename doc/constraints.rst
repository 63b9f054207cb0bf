Constraints
===========

Each level has one SDC per mode in ``constraints/``. The two functional modes of a level share ``LEVEL_functional.sdc``, and the mode file only names the line clock that every port's mux passes (``lclk64`` in gfc64, ``lclk32`` in gfc32). The shift files stand alone. The timing views are written from files of their own: ``fcle_port_views.sdc`` for the partition's view that the top reads in every mode, and ``LEVEL_views_MODE.sdc`` for the per-mode views of the hand-off, arranged like the mode files. Times are in ps and loads in fF.

Clocks and margins
------------------

The clocks and their periods are those of the specification (Clocks and modes). Setup uncertainty is 3% of the period, which we round up to 0.1 ps because the sign-off limits state it that way (26.7, 35.3, 70.6 and 300 ps). Hold uncertainty is 10 ps on every clock. Cells and nets are derated by 5% early and late, and the SRAMs by 10%, since they have a typical view only.

* ``lclk32`` is declared on its own port with the edges of ``lclk64`` divided by two. No path from ``lclk64`` reaches that port, so a generated clock would have nothing to follow.
* In a functional mode the enable of the idle gate of each mux is held at 0. The live gate's enable stays free, because the timer passes no rising edge through the kit's clock gate when its enable is held at 1.
* ``lclk`` is generated on the mux output, and ``pcs_tx_clk`` on the forwarded-clock port. At the top, ``pcsN_tx_clk`` is generated on its port from the line clock, through the port's timing view.
* In shift the partition puts ``scan_clk`` on ``core_clk`` (the top's bypass already does that) and on ``lclk64`` and ``lclk32``. The last two reach only the reset and enable synchronizers of the clock mux in shift, and without a clock these registers would be left unclocked. ``lclk`` and ``pcs_tx_clk`` are generated from ``scan_clk`` at the lclk bypass output.
* In shift the top puts ``scan_clk`` on ``lclk64``, ``lclk32`` and every ``pcsN_rx_clk`` as well, since the partition's views take those pins for the clocks of its registers.

Port budgets
------------

The top's budgets are the statement of work's targets, as the README lists them (Targets). We derive the partition's from them by what the top spends between its own pins or registers and the partition's pins.

==================  ====================  ===================================  ==================
Partition ports     Top budget            Spent at the top                     Partition budget
==================  ====================  ===================================  ==================
``rx_*`` inputs     45% of the port       2% for the top's input buffer and    47% outside,
                    period at the pin     the stub to the partition pin        against ``rx_clk``
``tx_*`` outputs    45% of the port       2% for the stub and output buffer    47% outside,
                    period at the pin                                          against ``pcs_tx_clk``
core side           no pin budget         the top register, its clock-to-      65% of the core
                                          output and up to 250 um of           period outside
                                          buffered channel wire to the port
scan and all ports  50% of ``scan_clk``   nothing that matters at 10 ns        50% outside
in shift
==================  ====================  ===================================  ==================

The partition then keeps 53% of the port period for a PCS bus between its pin and its first or last register, and 35% of the core period (311 ps) on the core side, where the plan registers every interface at the partition boundary. The top's share of the core side (577 ps) covers a register in an SRAM channel, an estimated 250 um of buffered wire from the farthest pool bank to port 3, and the port's input buffer.

Both levels drive every input with BUFx4_ASAP7_75t_R and load every output with 5 fF.

Partition views
---------------

The top reads one view of the partition for each corner and uses it in all three modes. ``fcle_port_views.sdc`` therefore opens both gates of the clock mux, with one generated clock for each line clock on the mux output and on ``pcs_tx_clk``, leaves ``scan_en`` free so that the scan pins have arcs, and holds ``test_mode`` and ``scan_clk`` at 0. It sets no drivers and no derates, because a driver's delay would be counted into every arc and the top derates the partition as one cell. Each corner's view is written in a session of its own.

The per-mode views of both levels hold only the mode's clocks, its case analysis and the output load. Uncertainty, derates, port delays, clock groups and path exceptions are left out, because the reader of a view sets its own at its level. The top's views keep the SRAMs' extra 5% on their cell delays, since the reader's derate of the whole view covers only the 5% of every other cell.

Exceptions
----------

Every exception is listed below with its reason, one table for each file and in the order of the file, so that the two can be read side by side. The reasons follow the comments in the SDCs. The mode files of gfc64 and gfc32 and their view counterparts hold no exception of their own and take those of the functional file that they source. The sign-off command's helper file, which the functional and shift files source, sets none.

A false path or a bound that lifts a check within one clock names the proof or the testbench check behind it. In a functional mode of the partition, lclk and ``pcs_tx_clk`` are generated from the live line clock, so a path between that clock and lclk stays within one clock, and so does a scan or reset port that is timed against the clock of the registers it reaches. Across asynchronous clocks the check is sign-off's crossing check, which passes at both levels with the crossings listed in each level's sign-off configuration. A mode setting needs no proof.

There are no blanket false paths, and the only clock group is the exclusive one behind the ports' clock muxes.

Partition in gfc64 and gfc32
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: fcle_port_functional.sdc
   :header-rows: 1
   :widths: 40 40 20

   * - Command
     - Reason
     - Proof or check
   * - ``set_case_analysis 0 [get_pins $idle_gate/ENA]``
     - The speed select is static in a functional mode, so the gate of the idle line clock is held closed. The live gate's enable stays free, because the timer passes no rising edge through the kit's clock gate with its enable held at 1.
     - mode setting
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - The bypasses pass the functional clocks.
     - mode setting
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - Scan is idle, and every scan flop takes its functional input.
     - mode setting
   * - ``set_case_analysis 0 [get_ports scan_clk]``
     - The scan clock is held low.
     - mode setting
   * - ``set_false_path -from [get_ports {scan_in[*]}]``
     - A scan input reaches only the scan input of its chain's first flop, which the low ``scan_en`` deselects. The port keeps an input delay on its chain's clock, so it is still constrained.
     - equivalence of the placed netlist with the RTL with ``scan_en`` held at 0 (CI), and sign-off's equivalence check
   * - ``set_false_path -to [get_ports {scan_out[*]}]``
     - A scan output is driven by the last flop of its chain, and nothing samples it in a functional mode.
     - none, since the equivalence checks leave the scan outputs out
   * - ``set_max_delay -ignore_clock_latency -from $async_resets $line_period``
     - ``link_rst_n`` and ``rx_rst_n`` assert at any time and are released through reset synchronizers, so they are bounded to one line period. ``link_rst_n`` also forces the mux's select, which reaches only the two enable synchronizers.
     - sign-off's crossing check (reset entries)
   * - ``set_false_path -hold -from $async_resets``
     - The release is taken by synchronizers, so there is no hold check.
     - sign-off's crossing check (reset entries), which sees the synchronizers only
   * - ``set_max_delay -ignore_clock_latency -from $core_clocks -to $line_clocks [expr {min($core_period, $line_period)}]``
     - ``core_clk`` and the line clocks (lclk, ``pcs_tx_clk``) are asynchronous. Every path between them ends in a synchronizer or in a FIFO word that a synchronized pointer selects, so it is bounded by the shorter period (888 ps in both modes).
     - sign-off's crossing check
   * - ``set_false_path -hold -from $core_clocks -to $line_clocks``
     - No hold check between asynchronous clocks.
     - sign-off's crossing check
   * - ``set_max_delay -ignore_clock_latency -from $line_clocks -to $core_clocks [expr {min($core_period, $line_period)}]``
     - As above, from the line clocks to ``core_clk``.
     - sign-off's crossing check
   * - ``set_false_path -hold -from $line_clocks -to $core_clocks``
     - No hold check between asynchronous clocks.
     - sign-off's crossing check
   * - ``set_max_delay -ignore_clock_latency -from $receive_clocks -to $line_clocks $line_period``
     - ``rx_clk`` and the line clocks are asynchronous. Paths end in the elastic store's pointer synchronizers or in its words behind them, and are bounded by one line period.
     - sign-off's crossing check
   * - ``set_false_path -hold -from $receive_clocks -to $line_clocks``
     - No hold check between asynchronous clocks.
     - sign-off's crossing check
   * - ``set_max_delay -ignore_clock_latency -from $line_clocks -to $receive_clocks $line_period``
     - As above, from the line clocks to ``rx_clk``.
     - sign-off's crossing check
   * - ``set_false_path -hold -from $line_clocks -to $receive_clocks``
     - No hold check between asynchronous clocks.
     - sign-off's crossing check
   * - ``set_max_delay -ignore_clock_latency -from $register_access -to $line_clocks [expr {2 * $line_period}]``
     - Register access is a four-phase handshake. ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are held from the rise of ``cfg_req`` until ``cfg_ack`` rises, and the lclk side takes them only after ``cfg_req`` has passed its synchronizer, so the request and its words are bounded by two line periods.
     - sign-off's crossing check (``cfg_req`` synchronized, the words qualified)
   * - ``set_max_delay -ignore_clock_latency -from $source_clocks -to [get_clocks lclk] $lclk64_period``
     - The clock mux hands its gate states between ``lclk64``, ``lclk32`` and lclk only through two-flop synchronizers, so these paths are bounded by the lclk64 period.
     - sign-off's crossing check (mux enables and select)
   * - ``set_false_path -hold -from $source_clocks -to [get_clocks lclk]``
     - The same synchronizers, so there is no hold check. Between the live line clock and lclk this lifts a hold check within one clock.
     - sign-off's crossing check, and the rate-switch bench on the routed port netlist, whose monitor fails on both gate enables high at once or a phase under 588 ps
   * - ``set_max_delay -ignore_clock_latency -from [get_clocks lclk] -to $source_clocks $lclk64_period``
     - The select register in lclk reaches the enable synchronizers of both source clocks.
     - sign-off's crossing check (mux enables and select)
   * - ``set_false_path -hold -from [get_clocks lclk] -to $source_clocks``
     - As from the source clocks to lclk, within one clock for the live line clock.
     - sign-off's crossing check, and the rate-switch bench's monitor
   * - ``set_max_delay -ignore_clock_latency -from [get_clocks lclk64] -to [get_clocks lclk32] $lclk64_period``
     - Each gate enable reaches the other clock's enable synchronizer (break before make), and the two source clocks meet nowhere else.
     - sign-off's crossing check (mux enables)
   * - ``set_false_path -hold -from [get_clocks lclk64] -to [get_clocks lclk32]``
     - No hold check into a synchronizer.
     - sign-off's crossing check
   * - ``set_max_delay -ignore_clock_latency -from [get_clocks lclk32] -to [get_clocks lclk64] $lclk64_period``
     - As above, from ``lclk32`` to ``lclk64``.
     - sign-off's crossing check (mux enables)
   * - ``set_false_path -hold -from [get_clocks lclk32] -to [get_clocks lclk64]``
     - No hold check into a synchronizer.
     - sign-off's crossing check

Partition in shift
~~~~~~~~~~~~~~~~~~

.. list-table:: fcle_port_shift.sdc
   :header-rows: 1
   :widths: 40 40 20

   * - Command
     - Reason
     - Proof or check
   * - ``set_case_analysis 1 [get_ports test_mode]``
     - The bypasses select ``scan_clk``.
     - mode setting
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - Every scan flop takes its scan input.
     - mode setting

Partition views
~~~~~~~~~~~~~~~

.. list-table:: fcle_port_views.sdc
   :header-rows: 1
   :widths: 40 40 20

   * - Command
     - Reason
     - Proof or check
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - The bypasses pass the functional clocks, which stand in for ``scan_clk`` in shift because the top drives ``scan_clk`` on the clock pins.
     - mode setting
   * - ``set_case_analysis 0 [get_ports scan_clk]``
     - The partition's own scan clock is not used, for the same reason.
     - mode setting

.. list-table:: fcle_port_views_functional.sdc
   :header-rows: 1
   :widths: 40 40 20

   * - Command
     - Reason
     - Proof or check
   * - ``set_case_analysis 0 [get_pins $idle_gate/ENA]``
     - The gate of the idle line clock is held closed, so the view holds arcs from the live one only.
     - mode setting
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - As in the mode file.
     - mode setting
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - As in the mode file.
     - mode setting
   * - ``set_case_analysis 0 [get_ports scan_clk]``
     - As in the mode file.
     - mode setting

.. list-table:: fcle_port_views_shift.sdc
   :header-rows: 1
   :widths: 40 40 20

   * - Command
     - Reason
     - Proof or check
   * - ``set_case_analysis 1 [get_ports test_mode]``
     - As in the mode file.
     - mode setting
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - As in the mode file.
     - mode setting

Top in gfc64 and gfc32
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: zinnia_fcle_functional.sdc
   :header-rows: 1
   :widths: 40 40 20

   * - Command
     - Reason
     - Proof or check
   * - ``set_clock_groups -logically_exclusive -group [get_clocks $idle_clock] -group [get_clocks pcs*_tx_clk]``
     - Every port's mux passes the mode's line clock, so no transmit word leaves on the idle one. The port views hold arcs from both line clocks.
     - mode setting
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - The clock bypasses pass the functional clocks.
     - mode setting
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - Scan is idle.
     - mode setting
   * - ``set_max_delay $core_period -from $async_resets``
     - Every reset enters a reset synchronizer in its own domain, ``link_rst_n`` and ``pcsN_rx_rst_n`` inside the ports. The bound keeps the release within one core period.
     - sign-off's crossing check (reset entries) at the top and in the partition
   * - ``set_false_path -hold -from $async_resets``
     - The release is taken by synchronizers, so there is no hold check.
     - sign-off's crossing check (reset entries), which sees the synchronizers only
   * - ``set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $core_period``
     - The scan ports carry nothing while ``scan_en`` is held low. The ports' views check their scan pins against both line clocks, and a false path would leave that crossing unbounded, so these paths are bounded by one core period instead.
     - not needed, since the bound is no longer than a cycle of any chain's clock
   * - ``set_false_path -hold -from [get_ports {scan_in[*]}]``
     - No hold check on a port that carries nothing in this mode.
     - sign-off's equivalence check with ``scan_en`` held at 0 (CI's equivalence proof of the top is undecided within its budget)
   * - ``set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $core_period``
     - As for the scan inputs.
     - not needed, since the bound is no longer than a cycle of any chain's clock
   * - ``set_false_path -hold -to [get_ports {scan_out[*]}]``
     - Nothing samples a scan output in a functional mode.
     - none, since the equivalence checks leave the scan outputs out
   * - ``set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]``
     - The ring reaches the core registers by a synchronized handshake with held data.
     - sign-off's crossing check
   * - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]``
     - No hold check between asynchronous clocks.
     - sign-off's crossing check
   * - ``set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]``
     - As above, from the core registers to the ring.
     - sign-off's crossing check
   * - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]``
     - No hold check between asynchronous clocks.
     - sign-off's crossing check
   * - ``set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {lclk64 lclk32}]``
     - Inside each port the core side meets its lclk registers only through synchronizers, which the port's timing view shows as checks against its lclk pins.
     - the partition's own crossing check
   * - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lclk64 lclk32}]``
     - No hold check between asynchronous clocks.
     - the partition's own crossing check
   * - ``set_max_delay $core_period -ignore_clock_latency -from [get_clocks {lclk64 lclk32}] -to [get_clocks core_clk]``
     - As above, from the ports' lclk registers to the core side.
     - the partition's own crossing check
   * - ``set_false_path -hold -from [get_clocks {lclk64 lclk32}] -to [get_clocks core_clk]``
     - No hold check between asynchronous clocks.
     - the partition's own crossing check

Top in shift
~~~~~~~~~~~~

.. list-table:: zinnia_fcle_shift.sdc
   :header-rows: 1
   :widths: 40 40 20

   * - Command
     - Reason
     - Proof or check
   * - ``set_case_analysis 1 [get_ports test_mode]``
     - Every clock bypass passes ``scan_clk``.
     - mode setting
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - The scan flops take scan data.
     - mode setting

Top views
~~~~~~~~~

.. list-table:: zinnia_fcle_views_functional.sdc
   :header-rows: 1
   :widths: 40 40 20

   * - Command
     - Reason
     - Proof or check
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - As in the mode file.
     - mode setting
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - As in the mode file.
     - mode setting

.. list-table:: zinnia_fcle_views_shift.sdc
   :header-rows: 1
   :widths: 40 40 20

   * - Command
     - Reason
     - Proof or check
   * - ``set_case_analysis 1 [get_ports test_mode]``
     - As in the mode file.
     - mode setting
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - As in the mode file.
     - mode setting

Exceptions without a proof
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three kinds of exception lift a check within one clock and have no proof or testbench check behind them:

* The false path to the partition's scan outputs and the top's hold false path to its scan outputs. They rest on the tester sampling ``scan_out`` only in shift, and the equivalence checks leave the scan outputs out.
* The hold false paths from the asynchronous resets at both levels. Sign-off's crossing check sees that each reset ends in synchronizers, but nothing checks the release against a clock edge.
* In a functional mode of the partition, the hold false paths between the live line clock and lclk. The crossing check and the rate-switch bench cover the synchronizers' structure and the switch in zero delay, not the hold margin at the synchronizers' first flops.

The false paths from the scan inputs into the registers are covered by the equivalence proofs, since with ``scan_en`` held at 0 no scan input reaches a register.

Scan ports and chains
~~~~~~~~~~~~~~~~~~~~~

The scan ports still get a delay on the clock of their chain's domain in a functional mode, so that every port is constrained. The chains keep to one domain each. In a port, chain 0 is on its receive clock, chains 1 and 2 on lclk and chain 3 on ``core_clk``. At the top, chains 16 to 18 are on ``core_clk`` and chain 19 on ``ring_clk``.

What was checked
----------------

``signoff run --early`` passes placement taps, constrained, exceptions and sdc for the partition on its synthesized and its placed netlist, and for the top on its placed netlist with the partition's views. The crossing check passes at both levels on the placed netlists with the entries in ``signoff/fcle_port.toml`` and ``signoff/zinnia_fcle.toml``. At the top, the crossings into a port are taken on the port's own check, which runs on the port's flat netlist. Slack was not judged here: the placed netlists have ideal clocks and estimated wires.

``scripts/check_constraints_note.py`` reads every file that ``constraints/*.sdc`` matches, and every file that one of them sources, and compares each exception command, in order, with the first column of that file's table here. It fails on a command that is missing, extra or out of order, on a row without a reason or a proof column, on a table for a file that is not checked, and on an exception that it can't place in a file (inside a loop or a procedure). It must pass on the SDCs as they are:

.. code-block:: sh

   python3 scripts/check_constraints_note.py

and fail on ``tests/cases/constraints_extra.sdc``, a copy of ``fcle_port_functional.sdc`` with one exception added, naming the added line:

.. code-block:: sh

   python3 scripts/check_constraints_note.py \
       --replace fcle_port_functional.sdc=tests/cases/constraints_extra.sdc > constraints_extra.log
   test $? -eq 1 && grep '^FAIL fcle_port_functional.sdc: line .* set_multicycle_path' constraints_extra.log
