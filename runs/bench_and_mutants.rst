First bench and mutant runs
===========================

The top-level bench ran against the first complete RTL with eleven of its twelve runs passing. ``reset_link`` failed on every start:

.. code-block:: text

   ERROR 9243.701 ns: reset_link: another frame of port 0 went onto m_axis after the flush had begun

The pool's reader takes a frame out of the queue long before its first beat reaches the pins, so the flush counted it as started. A first-beat flag now travels with each beat, and a frame of a flushed port is dropped before its first beat leaves. The run passes since.

From random start states (``+verilator+rand+reset+2``, seeds 1 to 12) the bench found two more faults. A port's lclk stayed stopped through the whole link reset at power-up, so its lclk domain came out of reset with random state (seed 2). The raw link reset now forces the clock mux to lclk64. The other was a transmit reader that let a frame run dry when four ports start together (seeds 6, 8 and 11). A frame's first word now waits for its read-ahead, and feeding readers win the banks first.

=============================  =============  ================  ==========================================
Bench, 12 runs                 Default start  Random starts     Failing runs
=============================  =============  ================  ==========================================
first complete RTL             11 pass        56 of 156 fail    reset_link, assertions at 1 ns, seed 2
after the pool and clock fix   12 pass        3 of 156 fail     transmit reader underrun
after the reader fix           12 pass        0 of 240 fail     none (seeds 1 to 20)
=============================  =============  ================  ==========================================

Sign-off's function checks on the top, through ``make ci`` (commit 184c343):

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   FAIL  mutants      0 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
         fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The seven survivors of each draw stand in ``signoff/pending`` and get better tests. The workload run gives ``FIGURE line_rate_pct 99.94`` against the specification's 99. The gfc32 run's 90.73% is not a line-rate figure, since that run uses every frame size and a host that takes 70% of beats.

The bench then got new cases for the survivors, and the mutant check passed both bars on commit 3c0873a:

========================  ===========  ============
Mutant draw               Before       After
========================  ===========  ============
all modules (85% needed)  23 of 30     28 of 30
control (70% needed)      13 of 20     16 of 20
========================  ===========  ============

Six survivors are left. Two change nothing that the interface defines: an extra pool word that shows only in bytes that tkeep marks empty, and a transmit reader that loads its output register a cycle later while its port's FIFO is full. One delays an rx reset by one rx_clk cycle, which the specification does not time. One needs 65,536 frames on a port before a 32-bit counter's high half changes, which no run within the bench's time can reach. One needs an elastic-store insertion right after an R_RDY. The last is a reset value that the register overwrites in its first cycle, which sign-off's proof did not settle in its time.
