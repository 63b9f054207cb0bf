Top placement
=============

The first placement of the real top (61,015 synthesized cells, 16,912
flops, 81,951 placed instances with taps and end caps) ran global placement,
chain stitching, design repair and legalization only. In gfc64 it missed
core_clk by far more than 5% of the period:

.. code-block:: text

   gfc64 core_clk setup_wns_ps -131.0 limit_ps -44.4

The worst paths ran between the top's transmit readers and the ports'
core-side pins, over 150 um and more of wire that design repair had
buffered for slew alone, and out of the ports' views, whose clock-to-output
from a port without a clock tree is long (473 ps on ``rxq_data``). We added
setup repair to the placement stage, after design repair and before
legalization. It resized 22,000 cells (15,089 of them to LVT) and rebuilt
the buffering of the long nets:

.. code-block:: text

   gfc64 core_clk setup_wns_ps 25.9 limit_ps -44.4

==================  ==============  ==============  ==================
Run                 core_clk WNS    gfc64 TNS       Port core_clk WNS
==================  ==============  ==============  ==================
without repair      -131.0 ps       -961.8 ps       +13.4 ps
with setup repair   +25.9 ps        0               +41.3 ps
==================  ==============  ==============  ==================

In gfc32 the transmit buses first missed by 121.9 ps, timed from the port
view's lclk64 arcs to a forwarded clock made from lclk32. Once the gfc32
constraints cut the idle line clock through the ports, the top met every
mode at placement (gfc64 and gfc32 +65.6 ps, shift +3,474 ps, on a later
netlist of 60,986 cells). Hold is not repaired before the clock tree. Figures rest on placement parasitics and a typical-only SRAM
view derated by 10%, so they are estimates.
