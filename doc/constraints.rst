Constraints
===========

Each level has one SDC per mode in ``constraints/``. The two functional modes of a level share ``LEVEL_functional.sdc``, and the mode file only names the line clock that every port's mux passes (``lclk64`` in gfc64, ``lclk32`` in gfc32). The shift files stand alone. ``fcle_port_views.sdc`` is read only to write the partition's timing views. Times are in ps and loads in fF.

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

The top's budgets are the specification's (Targets). We derive the partition's from them by what the top spends between its own pins or registers and the partition's pins.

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

Exceptions
----------

Every exception has its reason beside it in the SDC. In short:

========================================  ==============================================  =======================
Paths                                     Reason                                          Bound
========================================  ==============================================  =======================
between ``core_clk``, ``lclk`` and        Gray pointers, synchronized levels and          the shorter period,
``rx_clk`` (partition)                    handshakes, and FIFO words behind them          no hold check
``cfg_req``, ``cfg_write``, ``cfg_addr``  a four-phase handshake, the words held          two line periods
and ``cfg_wdata`` to ``lclk``             until ``cfg_ack``
between ``lclk64``, ``lclk32`` and        the mux's enable synchronizers                  one ``lclk64`` period,
``lclk``                                                                                  no hold check
between ``ring_clk`` and ``core_clk``,    synchronized handshakes at the top and in the   one core period,
``core_clk`` and the line clocks (top)    port's timing view                              no hold check
the idle line clock and ``pcsN_tx_clk``   every mux passes the mode's line clock, but     logically exclusive
(top)                                     the port views hold arcs from both
asynchronous resets                       released through reset synchronizers            one line (partition) or
                                                                                          core (top) period
scan ports in a functional mode           ``scan_en`` is held low                         false (partition), one
                                                                                          core period (top)
========================================  ==============================================  =======================

The scan ports still get a delay on the clock of their chain's domain in a functional mode, so that every port is constrained. At the top the partition's views check its scan pins against both line clocks, and a false path would leave that crossing unbounded, so the top bounds these paths instead. The chains keep to one domain each: in a port, chain 0 on its receive clock, 1 and 2 on lclk and 3 on ``core_clk``; at the top, chains 16 to 18 on ``core_clk`` and 19 on ``ring_clk``.

There are no blanket false paths, and the only clock group is the exclusive one behind the ports' clock muxes.

What was checked
----------------

``signoff run --early`` passes placement taps, constrained, exceptions and sdc for the partition on its synthesized and its placed netlist, and for the top on its placed netlist with the partition's views. The crossing check passes at both levels on the placed netlists with the entries in ``signoff/fcle_port.toml`` and ``signoff/zinnia_fcle.toml``. At the top, the crossings into a port are taken on the port's own check, which runs on the port's flat netlist. Slack was not judged here: the placed netlists have ideal clocks and estimated wires.
