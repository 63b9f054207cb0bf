Spare cells
===========

Both levels now carry spare groups from the place stage (floorplan note,
Spare cells). This record compares the flow of ``c38c4ff`` without spares
with the same flow and the spare stage, both built from a clean build folder
at four threads on this machine. The spare build, named S below, is
``c38c4ff`` with the spare commits as they landed on main (``cdadcc9`` to
``3c19c02``), before RTL revision 2's defined array reads, the frozen pins
and the hold repair after the trim; release 2.0's own figures are in its
release record. The figures come from
sign-off's ``slack``, ``electrical`` and ``clocks`` checks, the place log,
``make measure-clocks-LEVEL`` and ``make hold-cells-LEVEL`` of each build.

Results
-------

=========================================  ==============  ==============
Figure                                     ``c38c4ff``     S
=========================================  ==============  ==============
Port, placed instances                     19,947          20,113
Port, cell area                            3,352.4 um2     3,373.6 um2
Port, worst setup slack at placement       +37.90 ps       +37.88 ps
Port, sign-off setup (gfc64, SS)           +25.7 ps        +25.8 ps
Port, sign-off hold                        +8.0 ps         +4.4 ps
Port, core_clk insertion and skew (SS)     109.8, 4.5 ps   111.7, 5.8 ps
Port, lclk insertion and skew (SS)         214.7, 8.1 ps   213.2, 6.8 ps
Port, rx_clk insertion and skew (SS)       168.8, 4.0 ps   172.3, 6.4 ps
Port, hold cells                           355             340
Top, placed instances                      70,487          71,502
Top, cell area without macros              11,362.1 um2    11,500.1 um2
Top, worst setup slack at placement        +61.88 ps       +43.99 ps
Top, sign-off setup (gfc64, SS)            +68.0 ps        +62.5 ps
Top, sign-off hold                         -2.3 ps         -1.0 ps
Top, core_clk insertion and skew (SS)      333.8, 19.9 ps  332.0, 20.5 ps
Top, hold cells                            547             573
=========================================  ==============  ==============

Both levels pass ``electrical``, and the top passes ``clocks`` (21 of 21
items) in both builds. The top fails ``slack`` in both builds on
hold in shift at FF, by under 3 ps, on paths with no spare cell:

.. code-block:: text

   c38c4ff  fail hold/shift/FF: -0.002251 ns (at least 0), s_axis_tdata[33] to u_axis_tx_in.skid_data[33]$_DFFE_PP_/D
   S        fail hold/shift/FF: -0.000977 ns (at least 0), u_reg_bridge.gen_port[0].u_access.cfg_addr[2]$_DFFE_PP_/QN to u_port0/cfg_addr[2]

``c38c4ff`` also misses hold in gfc64 and gfc32 at FF by 0.9 ps on the same
input. No spare buffer is a hold cell, and the measurement names all 16 and
72 of them as spares.

Causes
------

The port's hold slack moved from +8.0 to +4.4 ps on ``rxq_ready`` to
``u_rx_fifo.rd_valid_q`` at FF, a path with no spare cell whose capture leaf
holds no spare flop. The routed stage's trim takes hold cells down to a
margin of 3 ps in the functional modes, so the port's hold slack lands
anywhere above that (+2.5 ps in release 1.2).

The top is synthesized against the port's timing views, so a port with
spares gives the top another netlist before any spare of its own is placed.
That alone took the top's worst setup slack at placement from +61.88 to
+43.99 ps. With the port of ``c38c4ff`` and the top's spares, it was
+61.52 ps.

The first spare run gave a flop to every group, and the 25 groups of the
band and the far west of the strip hung theirs on the register root with no
register near them. The tree reached into empty rows, and the skew among
the top's own registers rose from 19.9 to 28.9 ps (sign-off setup +61.6 ps).
Such groups now get no flop, and the skew is 20.5 ps.

The rest of the top's setup change sits on the transmit readers'
``request_word`` and ``request_left`` paths (21 stages), whose launch and
capture registers split high in the register tree. Any change of that
tree's sinks moves them. The top was built three more times with the port
of ``c38c4ff``, to the routed stage, to part the spares from that:

========================================  ====================================
Top with the port of ``c38c4ff``          Worst setup slack, flow's extraction
========================================  ====================================
no spares (``c38c4ff``)                   +64.4 ps
spare gates, no flops                     +68.5 ps
spare gates, a flop in every group        +59.1 ps
spare gates, flops as in S      +44.1 ps
========================================  ====================================

The gates cost nothing. The flops change the register tree as a whole (921
leaf buffers without spares, 695 with a flop in every group), and the top's
worst paths lost 5 to 20 ps in these builds. The build of S with
its own port read +59.8 ps on the flow's extraction. We keep the flops, since a change
that needs a register has no other way to get one on new metal alone, and
the top keeps 62.5 ps of setup slack at sign-off.

Checks
------

Run on the build of S:

==========================================  ===============================================
Check                                       Result
==========================================  ===============================================
``make check-floorplan-fcle_port``          16 passed, 69 flops out of the chains (16
                                            spare, 51 synchronizer first stages, 2 on
                                            clocks that test mode does not bypass)
``make check-floorplan-zinnia_fcle``        16 passed, 73 flops out (47 spare, 26
                                            synchronizer first stages)
``make check-floorplan-fault``              fails as it must, with ``FAIL spares`` and
                                            ``FAIL scan_left_out`` among its faults
``make equivalence-fcle_port``,             proved; registers are free and compared
``make equivalence-zinnia_fcle``            through the outputs and box pins, which no
                                            spare flop reaches, so none is listed
``make early-fcle_port``                    placement, constrained, sdc, exceptions pass
sign-off equiv, rtl, structure (port)       pass, no item names a spare
``make spares-LEVEL``                       every spare flop behind a leaf buffer of a
                                            built tree (16 and 47)
``make hold-cells-LEVEL``                   340 and 573 hold cells, within 410 and 1,148,
                                            and 16 and 72 buffers classed as spare
==========================================  ===============================================

The placement log warns that each group's tie-low output holds too many pins
and leaves it as it is, since the ties and their nets are dont_touch.

Open
----

* Nine to eighteen registers that the placer puts into the gaps between the
  ports lie 40 to 52 um from a group, since the keep-out around the ports
  holds no group.
* The top's pins follow its netlist, and with it the port's timing views:
  607 of the top's 1,277 pins lie elsewhere than in ``c38c4ff``'s build. The
  pins of both levels in ``c38c4ff``'s own build already differ from release
  1.2's (RTL revision 2). Spares do not move the port's pins.
