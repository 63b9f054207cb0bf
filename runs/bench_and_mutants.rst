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

Survivors of the last sign-off runs
-----------------------------------

The last sign-off runs left six survivors in the top's draw and nine in the port's. The bench already has twelve runs, the most that sign-off takes, so the new cases are steps in existing runs:

* In ``rate_switch``, port 0 switches four more times. On each change up to 64GFC its peer follows only 600 ns later and meanwhile returns one R_RDY every 100 ns, in alternate words of a cycle, into an elastic store that inserts fill every other cycle. The peer's clock slips by one lclk64 cycle early in that time, so that new entries meet the store with no word held back. The first five switches of every port are as before.
* In ``errors``, port 1's peer sends three error words in every four, starting once in each word of a cycle. The error words carry K28.5 at two offsets, so the port can't lock again while they last. LINK must show word lock lost and then regained, with no link reset.
* In ``minframes``, port 2's peer sends an R_RDY in place of every fill word for 600 ns, most of them not owed. The port must ignore those that would take its count below zero and send at least four frames meanwhile.

Each case fails on its mutant in sign-off's mutant check of the new bench (``--only mutants`` on both levels, working tree above commit ``1b75f8b``):

.. code-block:: text

   top 90:  ERROR 9976.058 ns: link 0: frame sent with BB_Credit_CNT 3 at a login of 3
   port 91: ERROR 8941.701 ns: errors, word lock lost from word 1: register 22 reads 030c, expected 0000 under mask 0008
   port 99: ERROR 9251.701 ns: minframes: port 2 sent 2 frames in 600 ns of R_RDYs from its peer

Outside sign-off, with the same mutated netlists, top mutant 90 is caught with seeds 1 to 10 and port mutant 91 with seeds 1 to 5. Without a mutant, every run passes from the default start and from random starts (132 runs with ``+verilator+rand+reset+2`` and seeds 1 to 10, and 36 with ``+verilator+rand+reset+1`` and seeds 1 to 3). The twelve runs take 0.1 to 0.2 s more than before, about 6 s on a loaded machine.

=========================  ===========  ===========
Mutant draw                Before       After
=========================  ===========  ===========
top, all (85% needed)      28 of 30     28 of 30
top, control (70% needed)  16 of 20     17 of 20
port, all (85% needed)     26 of 30     26 of 30
port, control (70%)        15 of 20     17 of 20
=========================  ===========  ===========

The "before" column is the last full sign-off run of each level, and the "after" column the mutant check named above. The draw is the same in both.

Top mutant 109 (a deletion rule of port 3's elastic store) was caught before only by chance, since the old ``rate_switch`` run caught it with three of six seeds. The new steps come after the old switches, so sign-off's seed still catches it, but no case aims at it, and a change of seed may lose it.

Twelve survivors are left:

* Top 21 takes the reset off ``u_port1.u_rx_reset.stage2``, so the rx reset is asserted one rx_clk cycle later. The specification requires every clock to run during a reset and does not time the assertion, so nothing at the pins changes.
* Top 33 holds writer 3's ``write_odd`` at 1, so the upper 128-bit word of a frame's last row is written as well. That row belongs to the same slot, and the word shows only in m_axis bytes that tkeep marks empty, which the interface does not define.
* Top 91 sends port 1's counter record even when the low half fell between its two reads. That needs 65,536 frames, or a link reset of the port between the reads. The record sent again is then the one the ring copy already holds (CREDIT, or the other counter), so no read changes. After a ring reset between the reads it restores a value from the same poll round, within the 2 us age.
* Top 100 lets reader 2 load its output register only while txq_ready is high. The load then comes one cycle later, and only while the port's transmit FIFO is full, so the framer still has a full FIFO to send.
* Top 105 inverts the reset value of ``lrr_sent``. The register is read only in LR_RX, which cannot follow OFFLINE, the state after reset, and it is cleared in the first cycle out of reset, so the mutant changes nothing. Sign-off's proof did not settle within its time.
* Port 8 and 101 take the reset off the lclk32 enable synchronizer. link_rst_n still forces the select low, so the enable falls through its own synchronizer one lclk32 cycle later. The mux still breaks before it makes, and the specification does not time the move to lclk64.
* Port 11 holds scan_clk at 1 in the rx_clk bypass, which shows only with test_mode high. The bench runs the functional modes, and scan is simulated on the netlists (``make scan-shift-LEVEL``).
* Port 14 holds ``settled`` at 1, which matters only if the speed bit changes again before a switch has settled, within 16 lclk32 cycles (37.6 ns). Register writes reached a port at least 77.6 ns apart in the ``ring``, ``reset_link`` and ``rate_switch`` runs, queued writes included.
* Port 26 inverts bit 1 of the synchronized write pointer in the read side's level. The level is then off by one or three entries, so fill is inserted at other levels, and frames and other ordered sets pass unchanged.
* Port 98 steps the receive FIFO's far pointer without a write, so the FIFO reads full one entry early after an idle cycle. The pool takes a beat every core_clk cycle, and in every run the receive FIFO's ready fell only in resets, so its capacity is never reached.
* Port 109 leaves the receive FIFO's rd_code to be cleared through rd_running alone. The core reset clears rd_running at its first edge, so rd_code clears one core_clk cycle later, well within the 40 ns minimum reset.
