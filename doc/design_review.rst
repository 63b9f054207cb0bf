Design review
=============

The review of the plan worked concrete cases through it with figures from the ASAP7 views and small cycle models, and kept only faults that it could show with a failing case. A second reading of the plan found six more cases, and the Murphi models of the credit protocol found the rest. The fixes of the first two groups are in the plan and the specification, except where a row says otherwise.

Severity is high where the block would fail a requirement or could not be built as planned, medium where a margin or a corner case is lost, and low where only a figure is wrong. The last column names the testbench run or the check that covers the case. ``model`` is the pair of protocol models that ``make model`` runs. Where no run holds the case yet, the column says so.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The peer of port 1 withholds R_RDY. Its region holds a waiting 134-word frame and has 122 words left, so the next frame for port 1 stalls after beat 61 and the single ``s_axis_tready`` stops the host for all four ports. With one port at 32GFC and whole frames in round robin, the 64GFC ports reach 50% of line rate.
     - ``s_axis_room[3:0]`` is high while a port's region can take a full-size frame, and the host starts a frame for a port only while its bit is high.
     - mixed (peer 1 withholds R_RDY while three ports keep line rate)
   * - DR-2
     - high
     - Transmit bank group with the port readers served first and beats that need two adjacent banks. The host writer finds its pair free in about 40% of cycles and needs 76%, so every port sends at about 65% of line rate.
     - The host writer owns banks 0 and 1 in even cycles and banks 2 and 3 in odd cycles. The port readers share the other pair with a read-ahead of four words, and frames start on an even word.
     - tx_buffer unit bench, workload
   * - DR-3
     - high
     - The pool's reader steps one bank a cycle. An in-order reader then finds one needed word in its banks each cycle, so ``m_axis`` carries 0.96 to 1.0 words a cycle against 1.51 written, about 66% of line rate.
     - The reader's bank pair steps two banks a cycle, the port writers use the other six banks, and frames start in bank 0.
     - rx_pool unit bench, workload
   * - DR-4
     - high
     - R_RDY returned only when the frame has left on ``m_axis``. In the worst phase the loop takes 316 ns to receive, 179 ns behind three other ports, 60 ns of own beats and 316 ns behind our own frame in flight, 870 ns of the 958 ns that three credits cover before any RS FEC, so the port receives at about 90%.
     - The R_RDY is owed when the frame is complete in the pool if a reserve slot backs it, otherwise when its slot frees. The loop budget and the longest link latency that keeps line rate are derived in the budget notes.
     - model, workload (ports in the worst phase at the stated latency)
   * - DR-5
     - high
     - ``core_rst_n`` alone with three frames in the pool resets the free list, the R_RDYs of those frames are never sent and the peer's credit stays at zero. ``link_rst_n`` alone clears BB_Credit_CNT with three frames outstanding, so the framer overruns the peer.
     - A reset of a port's lclk domain or of the core domain starts a link reset on the affected links. A frame discarded for lack of a slot still owes its R_RDY.
     - reset_core, reset_link, reset_rx, reset_min
   * - DR-6
     - high
     - Port 0 at 64GFC and port 1 at 32GFC, then ``core_rst_n`` alone. Both speed selects return to their reset value, so one mux switches under a live PCS, and BB_SC_N resets too, so R_RDYs go out for frames never lost.
     - Each configuration register lives in the domain that uses it and is reset only by that domain's reset. The ring keeps copies for reads, and a port ignores ``cfg_`` while it sees its core side in reset.
     - reset_core (core reset alone and ring reset alone at mixed speeds), ring
   * - DR-7
     - high
     - The mux and bypass in SS RVT cells take 112 to 155 ps against 60 ps budgeted, so insertion to port 0 is 618 ps or more. ``core_clk`` passes a bypass at the top and another in the port.
     - Trunk 250 ps with BUFx12f class repeaters on M6 and M7, mux and bypass 120 ps in SLVT, port tree 200 ps. Each clock path has one bypass.
     - insertion-delay script at every corner from the first clock tree (not written yet)
   * - DR-8
     - high
     - The half period of lclk64 is 588.24 ps, and any difference of rise and fall delay in the trunk, gate and OR shortens one phase. A simulation with SDF delays shows 552 to 585 ps before any switch.
     - The rate switch is judged in a zero-delay simulation of the routed port netlist at 1 ps resolution with 588 ps phases, and duty-cycle distortion by the sign-off pulse-width check at every corner. The mux is break-before-make.
     - rate_switch (five switches per port), sign-off pulse-width slack, and rate_switch_sdf on the routed port's SDF at the slow corner, where the mux output's phases are 592 ps high and 584 ps low with no switch and no shorter in any switch
   * - DR-9
     - medium
     - ``CDC_DEPTH`` of 6 with a reflected Gray pointer wraps from 1110 to 0000, changing three bits, and a synchronizer can read 0100. Depth 12 has the same fault at its wrap, so only 8 is safe.
     - The pointers count in a cyclic Gray sequence of length 2 x ``CDC_DEPTH``. The round trip of 5.3 lclk64 periods and the case for depth 6 are in the budget notes.
     - cdc_fifo unit bench at depths 6, 8 and 12, workload
   * - DR-10
     - medium
     - A scan flop that drives an SRAM input gives 54 ps of clock-to-output at FF, and the SRAM needs 50 ps of hold plus 10 ps of uncertainty. All 1,656 SRAM inputs miss by 6 to 11 ps, which costs about 1,700 hold cells in 12 um channels.
     - The SRAM clock pins are tapped 30 to 50 ps ahead of their channel registers.
     - sign-off hold at FF, flat timing, hold-cell count in the run record
   * - DR-11
     - high
     - ``credit_free`` as a pulse for each freed slot. Two one-beat frames of one port free their slots two core cycles (1.78 ns) apart, less than one 425 MHz period, so a toggle synchronizer loses an R_RDY for good.
     - ``rdy_count``, a Gray count of R_RDYs owed, which the port compares with its own count of R_RDYs sent.
     - minframes (back-to-back minimum frames on one port at 32GFC, counting R_RDYs)
   * - DR-12
     - medium
     - BB_SC_N of 0 makes the recovery counters count modulo 1, which can't see any loss.
     - BB_SC_N of 0 turns credit recovery off, and 1 to 15 are used.
     - credit (BB_SC_N 0 and 15, frames and R_RDYs dropped at 15)
   * - DR-13
     - low
     - Adding 3 mW to each SRAM on top of its Liberty power counts it twice, since the Liberty's clock energy already gives 3.0 mW at 1.125 GHz.
     - The SRAM clocks run ungated and the sign-off power is used as it is.
     - sign-off power report, SRAM share in the run record

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - A link reset restores the peer's full credit while frames from before it still hold pool slots and owe R_RDYs, so the peer can send more frames than there are slots. After ``link_rst_n`` alone the port's count of R_RDYs sent is 0 while ``rdy_count`` is not, so the port sends R_RDYs that nobody owes.
     - The flush handshake. On ``flush_req`` the core side discards the port's frames that have not started on ``m_axis`` and cancels their R_RDYs, and the port sets its sent count equal to ``rdy_count`` before it ends the handshake. LRR is sent only once the port is flushed. Changed in RTL revision 4 (change R4-8): LRR goes out from the entry to LR_RX, and IDLE only once the port is flushed.
     - reset_link (link reset with the host stalled and three frames in the pool), reset_core, reset_min, model
   * - R2-2
     - high
     - A reset of the ``rx_clk`` domain alone loses R_RDYs in flight but starts no link reset. With BB_SC_N of 0 the lost credit never returns, so transmission can stop for good.
     - An ``rx_clk`` reset closes the frame being received with a frame error and starts a link reset once ``rx_clk`` is out of reset.
     - reset_rx (rx reset alone in mid-traffic while the port is out of credit)
   * - R2-3
     - high
     - The host reads ``s_axis_room`` right after a beat with ``tlast`` and starts another frame for the same port while the bit still counts the old frame as absent. The region runs out of room, ``s_axis_tready`` falls, and a port without credit then blocks all four.
     - ``s_axis_room`` counts every beat accepted up to three cycles earlier, and the host waits three cycles after ``tlast`` before it starts another frame for the same port.
     - mixed (host keeps the 3-cycle rule at its limit)
   * - R2-4
     - high
     - A received frame loses its EOF on the line. It is never complete, so its slot and its credit never return.
     - The frame is closed early, with the frame error bit and EOFa, when another ordered set arrives before its EOF, when it reaches 535 words, or when the link leaves the active state. The closed frame owes its R_RDY as usual.
     - errors (EOF destroyed on the line), model
   * - R2-5
     - high
     - ``link_rst_n`` in mid-frame. The core side goes on moving the cut frame on ``txq``, so its tail reaches the framer as a new frame, and the pool keeps the partial frame being written, whose slot never frees.
     - The flush discards the partial frame in the pool and frees its slot. On ``txq`` the model shows that dropping the rest of a started frame at the core is not enough (M-4, M-6), and the framer must drop beats that arrive outside a frame, as the specification now states.
     - reset_link (``link_rst_n`` in mid-frame on the transmit side), reset_min, model, port loopback bench (link reset in mid-frame both ways)
   * - R2-6
     - high
     - Two slots free in one core cycle, or a frame completes as another slot frees, and ``rdy_count`` advances by two. Two bits of its Gray code change at once, so the port can sample a code that is neither value and send R_RDYs that are not owed.
     - The pool keeps R_RDYs that fall due together in a pending count and steps ``rdy_count`` once a core cycle.
     - model, rx_pool unit bench (two slots freed in one cycle), minframes

Found by the credit models
--------------------------

The link model runs the credit protocol between one port, its slots and the shared reserve, and a peer over a line that can lose a word, with link resets from either end and lclk resets of the port. The pipeline model runs the credit engine's update of one lclk cycle against the same words taken one at a time, and the ``rdy_count`` crossing into lclk. Each case below is a counterexample that a model produced before its fix, and each fix is a rule that the models now check and the specification states.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M-1
     - medium
     - The SOF of a frame is lost on the line, and its EOF reaches a port that has no frame open. The specification does not say what happens.
     - An EOF outside a frame is dropped. The BB_SCs of the interval returns the frame's credit.
     - model, port loopback bench (SOF corrupted on the line)
   * - M-2
     - high
     - The port closes its open frame on a link reset and raises ``flush_req`` while that frame's last beats are still in the receive CDC FIFO. The core flushes first and then takes an end of frame without a frame, or a whole old frame that owes an R_RDY after the link reset.
     - The port raises ``flush_req`` only when its receive FIFO is empty as its write side sees it. It writes nothing more before it is active again.
     - model, port loopback bench (NOS in place of a frame's first word next to a link reset)
   * - M-3
     - high
     - Both ends start a link reset at once. The port in LR_RX receives LRR, which its state table does not list, and both ends can send LRR for good.
     - LR_RX goes to LRR_RX on LRR once the port is flushed. Changed in RTL revision 4 (change R4-8): LR_RX goes to LRR_RX on LRR once its own LRR has gone out, flushed or not, and LRR_RX sends LRR until the port is flushed.
     - model, port loopback bench (both ends start a link reset together)
   * - M-4
     - high
     - A link reset cuts the frame that the framer is sending. The rest of that frame is still in the port's ``txq`` FIFO, or the core pushes it after ``link_rst_n`` has cleared the FIFO, so the framer finds a beat without SOF at the head and never starts another frame.
     - Between frames the framer drops every ``txq`` beat up to the next first beat of a frame.
     - model, port loopback bench (software link reset in mid-frame), reset_link
   * - M-5
     - high
     - The port in LR_RX sends IDLE while it waits for the flush. A peer that has already sent LRR takes the IDLE, goes active and then sees our LRR while active.
     - LR_RX sends LR until the port is flushed and then LRR. Changed in RTL revision 4 (change R4-8): LR_RX sends LRR from its entry, and the port sends no IDLE before it is flushed, so a peer leaves its link reset only after the flush.
     - model, no testbench case yet
   * - M-6
     - high
     - A software link reset while the first beats of a frame wait in the port's ``txq`` FIFO. The flush drops the rest of that frame at the core, and after the link reset the framer sends its SOF and then meets the next frame's first beat inside it.
     - The core side always finishes moving a frame that it has started on ``txq``. Only the framer drops the tail of a frame that it cut (M-4).
     - model, no testbench case yet
   * - M-7
     - high
     - A second link reset follows the first so closely that ``flush_ack`` is still high when ``flush_req`` rises again. The port takes the old acknowledge, and the core flushes later while frames of the new link are in the pool.
     - ``flush_req`` rises only while the port sees ``flush_ack`` low.
     - model, no testbench case yet
   * - M-8
     - high
     - ``link_rst_n`` during a flush handshake. ``flush_req`` falls and rises again before the core has seen it low, the core acknowledges the old request, and the port takes that acknowledge for the new one.
     - The core side takes ``link_rst_n[p]`` through a synchronizer, as its FIFOs do, and drops its half of the handshake while the port's lclk domain is in reset.
     - model, reset_link (no case that hits each handshake phase yet)
   * - M-9
     - high
     - An early R_RDY is backed by the only free reserve slot. The peer's next frame, sent on that credit, finds the port's own slots full and the backing slot taken, and is discarded.
     - A frame whose port's own slots are full takes a reserve slot that backs an early R_RDY of the same port, and that backing ends.
     - model, no testbench case yet
   * - M-10
     - high
     - The framer sends the next frame's SOF before the BB_SCs that is due, so the peer counts that frame in the old interval and returns an R_RDY for a frame that was not lost. The same holds for BB_SCr after a further R_RDY. The framer then overruns the peer.
     - BB_SCs goes out after the EOF that completes 2^BB_SC_N frames and before any later SOF, and BB_SCr after the R_RDY that completes 2^BB_SC_N R_RDYs and before any later R_RDY.
     - model, port loopback bench (line order checked on the wire)
   * - M-11
     - high
     - A link reset while a frame of the port is on ``m_axis``. The flush leaves that frame's own slot taken while the peer gets full credit, and the third new frame finds no slot while the other ports hold the reserve.
     - ``flush_ack`` rises only after the port's frame on ``m_axis`` has ended.
     - model, no testbench case yet
   * - M-12
     - high
     - ``rdy_count`` takes its last step in the core cycle in which ``flush_ack`` rises. The port sees ``flush_ack`` first, copies the old ``rdy_count`` and sends one R_RDY after the link reset that is not owed.
     - The port copies ``rdy_count`` one lclk cycle after it first sees ``flush_ack`` high. ``rdy_count`` does not change while ``flush_ack`` is high.
     - model, no testbench case yet
   * - M-13
     - high
     - The port is enabled right after ``link_rst_n`` while an older link reset is still on the line. It takes the peer's LRR or IDLE from that exchange as an answer, and the two exchanges cross until the peer sees LRR while active.
     - After ``link_rst_n`` the port sends OLS. Software sets CTRL bit 0 no earlier than the peer has answered OLS and the words sent before the reset have left the line, three round trips of the line.
     - model (as a rule on software), reset_link (no case yet)
   * - M-14
     - medium
     - LOGIN credit below 2^BB_SC_N. One lost frame leaves the port without credit before it has sent the frames that carry the next BB_SCs, so recovery never runs and the port sends nothing until a link reset.
     - No change in the logic. The specification states that credit recovery needs a LOGIN credit of at least 2^BB_SC_N.
     - model, credit (no case yet)
   * - P-1
     - medium
     - A frame starts at zero credit in the cycle that a stray R_RDY arrives. Adding the start and subtracting the R_RDY in one sum lets the R_RDY cancel the new frame, which gives the framer one credit too many.
     - The R_RDYs and the recovery adjustment come off the count at the start of the cycle, not below zero, and the frame start is added after them.
     - model, credit_engine unit bench (R_RDY at zero credit with a frame start)
   * - P-2
     - high
     - BB_SCr in the first word of a cycle and R_RDY in the second. Counting the R_RDY before the comparison, as the collision table says, drops it from the next interval, and at the next BB_SCr one credit is restored that was never lost.
     - The two words of a cycle are counted in line order. An R_RDY after BB_SCr counts in the new interval.
     - model, credit_engine unit bench (BB_SCr then R_RDY in one cycle)
   * - P-3
     - high
     - BB_SCs in the first word of a cycle and SOF in the second. Counting the SOF before the comparison puts it in the old interval, so the port sends one R_RDY too few now and one too many later.
     - As P-2, a SOF after BB_SCs counts in the new interval.
     - model, credit_engine unit bench (BB_SCs then SOF in one cycle)

The link model lets frames flow one way from each start state, loses at most one word in a run and allows two link resets or lclk resets, so that it finishes within five minutes. It leaves out the core reset, the loss of word lock, NOS, a peer that goes offline, frame contents and lengths, and the other three ports beyond one user of the reserve. The pipeline model leaves out the transmit framer and takes the two words of a cycle in any legal combination.

The models also fixed two choices that the specification leaves open. An R_RDY that arrives at zero credit does not lower the count but still counts toward BB_SCr, so the interval stays in step with the peer's count of R_RDYs sent. A primitive sequence counts only when it is recognized in the port's present state.

Found by the cycle models, the testbench and synthesis
------------------------------------------------------

These faults and weaknesses turned up after the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S-1
     - medium
     - Every frame starts in bank 0 of the pool, and the reader reaches bank 0 once every four cycles. A stream of 6-word frames on four ports leaves at about 48% of line rate, and lengths of 6 to 18, 33 to 42 and 65 to 66 words fall short too.
     - None yet. Credit holds the peers back, so nothing is lost. Letting a frame start at any bank pair would change the slot layout, and is left open.
     - pool cycle model (``model/pool_schedule.py``)
   * - S-2
     - medium
     - The top synthesizes to 61,431 cells and 16,936 flops, against the plan's 16,000 instances and the locked 32,000 cells. The staging of the four pool writers, the transmit readers' read-ahead and the registers beside each bank hold most of the flops.
     - None yet. The schedules need the staging, and a smaller reader queue underran in the transmit cycle model. The miss stands in the pending list.
     - synthesis of the top
   * - S-3
     - high
     - A software link reset with the host stalling ``m_axis``. The pool's reader had already taken the port's next frame out of the queue, so after the frame on ``m_axis`` left, that frame left too, and the flush waited for it.
     - A first-beat flag travels with each beat, and a frame whose first beat would leave during its port's flush is dropped and its slot freed without an R_RDY.
     - reset_link, rx_pool unit bench (flush while the host stalls)
   * - S-4
     - high
     - From a random power-up state both gate enables of a port's clock mux start low with the select on lclk32. The select was forced to lclk64 only through the lclk reset synchronizer, which needs an lclk edge, so lclk stayed stopped through the whole link reset and the lclk domain left reset with random state.
     - The raw ``link_rst_n`` forces the select to lclk64.
     - port loopback bench (sixteen random starts), all bench runs from random starts
   * - S-5
     - high
     - Four ports start their first frames together. A transmit reader passes a frame's first beat before its read-ahead has landed, and the bank arbiter serves readers that are just starting first, so ``txq_valid`` falls in mid-frame and the framer cuts the frame with EOFa.
     - A frame's first word waits until its first four words have landed, and readers that feed their port win a bank before readers that are starting.
     - credit, reset_min and errors from random starts, tx_buffer unit bench (four frames started together)

Review of the functional ECO of release 1.2
-------------------------------------------

The plan of the ECO that keeps the SOF code of cut frames was reviewed in the same way before its scripts were written. Four faults were found and the plan was fixed for each. The new case of the bench then found a fifth fault, in the pool writer.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E-1
     - high
     - The port's fix alone, released against release 1.1's top. A frame cut after one word reaches the pool as one beat with the frame error bit and its SOF code in ``rxq_code``, and the old pool writer takes that code as the EOF code, so ``m_axis`` shows bit 5 with EOF code EOFt (1) instead of EOFa.
     - One patch holds both levels' changes, both ECO configurations name the patched copy, and the port's ECO is never signed off or released without the top's. The top's configuration names the ECO'd port's views and its sign-off report.
     - errors (the new step), with both ECO netlists in sign-off's gate simulation; the ``levels`` check of ``zinnia_fcle-eco``
   * - E-2
     - medium
     - The top reads past the end of four arrays. Giving those reads a defined value in the ECO would change about 1,500 register cones at the top, far beyond the defect, and a bench assertion does not reach the equivalence proof.
     - Left out of the ECO and listed for the next full RTL revision. The top's proof keeps undefined values free.
     - the top's equivalence proof (undefined values free)
   * - E-3
     - high
     - The ECO inserts its cells into the final database, which is filled and whose start cells are placed. Placement then finds no free site near the cones, or moves start cells to make room, which breaks the frozen placement.
     - Fillers are removed first, every start cell is locked during detailed placement, and only new cells and buffers are placed. Fill, extraction and timing follow the reroute.
     - sign-off ``frozen`` (placement, no start cell moved) and the goal ``cells_moved`` of both ECO configurations
   * - E-4
     - medium
     - ECO configurations named apart from their levels fail the lock, which wants each configuration to include the locked limits of its own name, and the top's ``levels`` check, which looks for the port's report by the port's name.
     - The configurations are variants of their levels (``fcle_port-eco``, ``zinnia_fcle-eco``) that include the levels' locked limits unchanged, and the top's macro entry names the ECO'd port's report.
     - ``signoff run --only lock`` on both configurations; the ``levels`` check of ``zinnia_fcle-eco``
   * - E-5
     - high
     - A frame cut after two or three words is one beat on ``rxq``. The pool writer stored that beat's bank pair from the entry counter on the beat that also clears it, so the beat went to the previous frame's pair, and ``m_axis`` read older words from pair 0.
     - The first beat of a frame takes bank pair 0 (``pool_writer``, ``entry_pair``), in the same patch.
     - errors (the new step: frames cut after two words by loss of sync)

Review of the base-layer revision of release 2.0
------------------------------------------------

The plan of release 2.0 (release 1.2's ECO folded into the RTL, the top's
reads past an array's end defined, spare cells at both levels, the same
abstract as release 1.2) was reviewed before its scripts were written. Four
faults were found and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-1
     - high
     - Folding the ECO patch into ``rtl/`` and ``tb/`` alone breaks the receive pool's unit bench: it draws a frame's EOF code and its status apart and expects the EOF code back, while the folded pool writer gives EOFa on a last beat with the frame error bit (3 of 8 frames of a run would fail ``make units``). The function steps of CI and ``make signoff`` would also still apply the patch to sources that already hold it.
     - One commit folds the patch's hunks as they are, makes the unit bench expect EOFa on a last beat with the frame error bit, and returns the function steps to the levels' own configurations with no patch step.
     - ``make units`` (the receive pool's bench fails on the unfolded pool writer and passes on the folded one); sign-off ``bench`` of ``zinnia_fcle``
   * - RR-2
     - medium
     - Spare cells inserted at the end of placement, after the port buffers and repair, would be missed by scan, placed over the port buffers and left out of the place stage's input record, so a change of the spare script would not rerun placement.
     - The spare stage runs in the place stage after scan stitching and before the port buffers (``flow/spares.tcl``), and its script is in the stage's input record.
     - the place stage's input record; the floorplan check's count of spare flops left out of the chains (``make check-floorplan-LEVEL``)
   * - RR-3
     - high
     - The ECO kit is wired to release 1.2: it applies release 1.2's patch, which the folded RTL already holds, starts from this build's own level folders, links release 1.1's floorplan database into the ECO'd level, and its sign-off configurations carry that patch's ``[frozen]`` cells and counts. It cannot run on release 2.0's databases. Its sweep also treats a gate whose outputs drive nothing as dead, which is what a spare is, and the search for a nearer copy of a start signal takes a spare buffer's open output net for one, so a new cone can be hung on a spare.
     - The patch (``ECO_PATCH``, no default) and the start build (``ECO_START``) are make variables. Release 1.2's patch, configurations and 1.2-only targets leave main, and the specification (Functional ECO) says how an ECO's configuration is written from the level's. Spares (``spare_*``) are never swept, read or driven, and the layout step fails if one was removed or rewired.
     - ``make eco-cones-fault`` in ``make signoff``; the trial ECO of one status bit at each level on release 2.0's routed databases (run record RTL revision 2 and spare cells), which kept every spare and found a loop in the edge-buffer search, fixed in ``0ba3b5e``
   * - RR-4
     - medium
     - The top's four reads past an array's end (the pool's slot table, the three-entry queues of the pool writers and of the receive stream, the register bridge's discard counters) are left undefined. The top's proof has to let the netlist hold any value there, and sign-off's ``equiv`` and ``rtl`` of the top can't be judged with undefined values not free.
     - Each read returns a defined value in the RTL: slot 15 reads slot 14, index 3 of a queue reads entry 2, and the discard counter index is taken modulo 4. No such value is ever used, since the pointers and the step counter never reach these indexes after reset, and slot 15 can stand only in the reader's slot registers before its first frame (specification, Receive pool and Register ring). The top's proof runs with undefined values none.
     - the top's equivalence proof (undefined values none); sign-off ``equiv`` and ``rtl`` of ``zinnia_fcle``
   * - RR-5
     - high
     - Found while building, not in the plan's review. The floorplan's pin placer spaces each region's pins by the netlist, so RTL revision 2 moved 321 of the port's 356 pins and 1,171 of the top's 1,277 (build of c38c4ff against release 1.2's LEFs), and the abstract was no longer release 1.2's.
     - Every signal pin of both levels is put back on the layer and shape of release 1.2's LEF after the pin plan (``flow/pins/LEVEL.pins``, generated from that release's hand-off LEFs). Size, pins, shapes and order are compared with release 1.2's LEFs before and after the release run.
     - ``make abstract-compare ABSTRACT_REFERENCE=DIR`` on the working build and on the release run's views (release record); ``make abstract-compare-fault`` in ``make signoff``

Review of the link reset, release 2.1
-------------------------------------

Release 2.1 changes RTL revision 2 in metal only. The link reset of the port was worked through the RTL of revision 2 again, starting from one failing case, and three faults were kept. Each row's bench step fails on release 2.0's RTL. The fixes of D-1 and D-1b change the D inputs of existing registers with existing signals, add no flop and fit the spare cells near them. D-2 does not, and stays open.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D-1
     - high
     - Port 0 is active at LOGIN 3 and BB_SC_N 0, the host stalls ``m_axis`` in the middle of one of port 0's frames, and the peer sends LR. On the edge that leaves ACTIVE, ``flush_start`` sets ``flush_again``, but ``flushed`` still reads 1 from the last link reset, so ``send_code`` takes LRR for one cycle and ``lrr_sent`` is set while the port already sends LR again. The peer's LRR then takes the port to LRR_RX, which sends IDLE before the flush has ended. The peer goes active and sends three frames that the port drops, and then waits for three R_RDYs that never come, so it can't send until the next link reset.
     - LR_RX sends LRR only when flushed and not in the cycle of ``flush_start``. Only the D input of ``send_code`` changes: bit 0 is forced to 1 and bit 1 to 0 while ``flush_start`` (the D input of ``credit_clear``) is high. Changed in RTL revision 4 (change R4-8): LR_RX sends LRR from its entry, and only IDLE waits for the flush.
     - reset_link (the new step: LR from the peer while ``m_axis`` holds port 0's frame)
   * - D-1b
     - high
     - A core reset in LR_RX after the port's LRR voids the flush (``flush_again`` rises and ``flushed`` falls), but ``lrr_sent`` stays set. The peer's LRR takes the port to LRR_RX, which sends IDLE at once, so the peer goes active and sends frames that the port drops while it waits for the core side.
     - A core reset clears ``lrr_sent`` (its D input ANDed with the synchronized ``core_ok``), so LR_RX leaves only after it has sent LRR again, flushed. A core reset that arrives once the port is in LRR_RX still lets it send IDLE. Sending LR there while not flushed was tried too: the metal-only step found no function of ``send_code``'s old D net and at most two start nets without wires from V3 up that gives it, so that case waited for the next base-layer revision. Fixed in RTL revision 3 (change R-3): LRR_RX sends LR while not flushed. Changed in RTL revision 4 (change R4-8): LRR_RX sends LRR while not flushed, a core reset leaves ``lrr_sent`` as it is, and a core reset in LRR_RX while IDLE goes out takes the port to LR_TX.
     - reset_core (the new step: a core reset after port 0's LRR, with the peer's LRR sent during it); for R-3, reset_core's step with port 0 parked in LRR_RX, which fails on release 2.1's RTL and port netlists (``make revision-cases``)
   * - D-2
     - high
     - Port 1 starts a link reset and waits in LRR_RX, and the peer starts again with LR (its own lclk reset and enable). The port goes to LR_RX already flushed, sends LRR at once and goes active on the peer's IDLE with a frame at its transmit head, whose SOF follows LRR with no fill word. A peer that leaves LRR_RX on IDLE alone, as the specification's table says and as a port of this design does, drops the frame, and one credit is lost until the next link reset. The same happens whenever LR_RX ends with a frame waiting. The bench's peer also left LRR_RX on SOF or R_RDY, which hid the fault.
     - Open in release 2.1: holding off the first frame for two active cycles (``gap_done`` or the credit engine's ``ok`` ANDed with ``link_active`` and the inverse of ``link_reset_done``) changes D nets with wires on V3, M4, V4 and M5, and ``link_active``'s own D net has them too, so the metal-only step refuses every form tried. Fixed in RTL revision 3 (change R-2) with the hold-off of R3-1 below, not two cycles.
     - credit run, the responder step and the step with both ends finishing through LRR_RX; the port's loopback bench; each fails on release 2.1's RTL (see R3-1)

Review of the metal-only ECO, release 2.1
-----------------------------------------

The plan of release 2.1 (the fix of D-1 put onto release 2.0's spare cells with the base layers kept) was reviewed before its scripts were written. Five faults were found and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MR-1
     - high
     - The kit's cone copy on D-1 copies both ``send_code`` D cones, 40 cells in release 2.0's netlist, 38 of them the state register's next-state logic, of masters that no spare group holds (AND4, AND5, AO32, OR3, OA331, AO221 and more). The six groups within 25 um offer 6 NAND2, 6 NOR2 and 18 INV, so the kit's own capacity check fails on the fix.
     - A metal-only step that computes a delta: the new cone is cut at start nets that equal its signals, and only the rest is mapped onto spare kinds.
     - the proof of the ECO'd port against the patched RTL; sign-off ``equiv``, ``rtl`` and ``frozen`` of ``fcle_port-eco``
   * - MR-2
     - high
     - Gating ``flushed`` moves a pin off a net with an M4 segment and a V3-M4 via, and tying the dead AO221s' inputs takes pins off a net with M4 segments and an M5 trunk. Rerouting them on M1 to M3 changes M4, V4 and M5, as in release 1.2's ECO.
     - The delta touches only start nets with no shapes on V3 and above, dead gates keep their inputs connected, and the step fails before routing if a touched net has such a shape.
     - ``[frozen]`` layers V3, M4, V4 and M5 in ``fcle_port-eco``; the step's layer comparison and its fault check
   * - MR-3
     - medium
     - A back-to-back case in the port's loopback unit bench can't serve: the kit rejects a patch outside ``rtl/`` and ``tb/``, the unit bench's file list reads the checkout's RTL, sign-off's gate simulation runs only the design file's runs, and the bench sets a FIFO depth that the netlist does not have.
     - The cases go into the top-level bench inside the patch, as steps of existing runs, so they run on the RTL and in the gate simulation of both netlists.
     - sign-off ``bench`` and ``gatesim`` of both ECO configurations; the cases on release 2.0's RTL and netlists
   * - MR-4
     - medium
     - With D-1 fixed, an initiator by software request and a responder with a frame waiting both pass through LRR_RX and send IDLE before going active, so the planned test of a SOF right after LRR passes on release 2.0 and shows nothing.
     - The D-2 case is built on the path where the port, parked in LRR_RX after initiating, sees the peer restart LR, with a bench peer that leaves LRR_RX on IDLE alone.
     - ``make lrr-fill-case`` (D-2, open)
   * - MR-5
     - low
     - Spare gates, ties and tie nets are dont_touch, so wiring them stops the database. The functional kit refuses to read or drive a spare, and it removes and replaces fillers, runs detailed placement and adds edge buffers and hold cells, each of which breaks ``base_layers``.
     - The metal-only step is a script of its own. It clears dont_touch only on the spares and tie nets that it uses and sets it again, checks that exactly the listed pins changed, and leaves fill, placement, the clock tree and repair alone. The specification's Functional ECO section has the metal-only mode.
     - ``[frozen]`` base_layers with cells added, removed, resized and moved at 0; ``make eco-metal-edit-fault``

Review of the plan for release 3.0
----------------------------------

Release 3.0 is the second base-layer revision. The plan (RTL revision 3 with the link-reset faults that metal could not reach, both levels laid out anew on release 2.0's abstract, spare groups where the logic is) was reviewed before its changes were made. Five faults were found and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R3-1
     - high
     - Two ports of this design, A the responder with a frame queued. A goes active and, with a hold-off of two active cycles, sends four IDLEs and then its SOF. B, in LRR_RX, registers the IDLE one cycle later and raises ``link_active`` the cycle after, and its receive checker starts a frame only while ``link_active`` is high. If B's elastic store deletes one of those IDLEs, the SOF arrives one cycle early and the whole frame is dropped with its credit. With no deletion the SOF has no margin. The same happens with no hold-off when both ends finish through LRR_RX. The bench's peer went active at once, so it could not see this.
     - The first SOF after every entry to ACTIVE, from LR_RX and from LRR_RX, waits for eight fill words, derived from the receiver's delay from IDLE to active and one deleted fill word, with a cycle of margin (specification, First frame after a link reset). The strict peer checks that count and enters ACTIVE with the port's own delay. With fill recognized on two words in a row (change R4-7) the same eight words leave one word of margin against the two fill words that the receiver's elastic store can delete at a steady offset, and could fall short after a stretch of LR and LRR longer than about 1/ppm lclk cycles, so the hold-off is twelve words (change R4-11, specification, First frame after a link reset).
     - credit run steps on the D-2 path and with both ends finishing through LRR_RX; the port's loopback bench with each port as the responder at 64GFC and 32GFC; each fails on release 2.1's RTL, and the credit steps on release 2.1's synthesized and routed port netlists (``make revision-cases``)
   * - R3-2
     - medium
     - The planned rx-reset step for the made-up IDLE: the bench peer had no line delay and left LR_TX about two cycles after the port's LRR, so by the end of a 40 ns rx reset the peer was already in LRR_RX and the early step changed nothing. The rx reset marks both directions optional, the run had no count of link resets, and an SOF reaching a peer in LR_TX was not flagged, so the step passed on release 2.1.
     - A peer setting holds the peer in LR_TX for a set time after LRR, longer than the reset and relock; the reset starts right after the port's first LRR; the run ends with a count of link resets against the peer's activations, and the peer fails on an SOF received in LR_TX. The store run dry gets its own step at the bench's largest ppm offset, or the specification shows that it cannot happen.
     - reset_rx steps (change R-4), which fail on release 2.1's RTL and port netlists (``make revision-cases``) and pass on revision 3, in the bench and gate simulation
   * - R3-3
     - medium
     - Dropping ``[frozen]`` from an unchanged level's ECO configuration: its goals on cells added, removed, resized, moved and nets rerouted read figures that only the frozen check gives, so the goals check fails. Without the goals nothing shows that the level is unchanged, and an ECO configuration is asked to carry a ``[frozen]`` table.
     - ``[frozen]`` stays, with its start on the start build's final database, and the DEF is written without an added line. If sign-off still refuses to compare a layout with itself, the item is a 'tool:' pending row with the DEF's body compared as the stand-in check.
     - the unchanged level's sign-off at the kit's next use; ``make eco-unchanged-compare-LEVEL`` and ``make eco-unchanged-fault``
   * - R3-4
     - medium
     - The metal-only fault checks on a new layout: the capacity fault relied on the groups near ``rdy_target`` holding three XOR2, which depends on where the placer puts those registers, and on an interior grid point eight groups lie within reach and the patch is carried. The edit fault check needs a metal-only change that succeeded, and release 2.1's patch is folded into the RTL.
     - The capacity fault patch needs more of one kind than the whole port holds. The edit and layer fault checks wait for the next real metal-only change.
     - ``make eco-metal-fault`` in ``make signoff``
   * - R3-5
     - low
     - The abstract comparison and the spare grid check on a clean revision-3 checkout: both read release 2.0's LEFs and release 1.2's ECO box from builds of those releases, which a revision-3 checkout cannot make, so the steps could not run and would fail.
     - Release 2.0's hand-off LEFs are committed as generated files naming their commit and make target, and release 1.2's ECO box enters the spare check as figures.
     - ``make abstract-compare`` and ``make spare-grid-LEVEL`` in ``make signoff``

One case was checked and dropped: the top's registers in the port keep-out can be reached from the groups of the nearest SRAM channel (about 29 um), so the 40 um reach can be met without groups between the ports. Building the spare rule then found registers that the placer put into the west end of a gap between two ports, 46 um from the nearest legal point, and the rows there were taken out (floorplan note, Top and Spare cells).
