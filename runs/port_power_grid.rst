Port power grid pitch
=====================

The first placed port (16,768 instances, 60% utilization after placement)
had its M5 straps 0.12 um wide at a pitch of 10.8 um. The static drop at
placement, with the default activity and the grid fed along its own M5
straps, was over the port's 1% share of the supply:

.. code-block:: text

   VDD ir_drop_pct 1.29 limit_pct 1.0

The straps carry the current of the rows between them along the M1 and M2
rails, which are 0.018 um wide, so the rail length between straps sets most
of the drop. We halved the pitch to 5.4 um, which halves the longest rail
run, and placed the port again:

.. code-block:: text

   VDD ir_drop_pct 0.85 limit_pct 1.0
   VSS ir_drop_pct 0.78 limit_pct 1.0

============  ============  ============  =============
Strap pitch   VDD drop      VSS drop      Port share
============  ============  ============  =============
10.8 um       1.29%         not read      1.0%
5.4 um        0.85%         0.78%         1.0%
============  ============  ============  =============

The figures rest on the placement's power with default switching activity,
not on the workload, and on estimated parasitics, so they are estimates.
Sign-off's own drop check with the workload's power has not been run.
