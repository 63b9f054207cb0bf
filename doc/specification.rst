Zinnia-FCLE specification
=========================

Zinnia-FCLE is the link layer of a four-port Fibre Channel host adapter. Each port runs at 64GFC (850 MHz word clock) or 32GFC (425 MHz) and moves 64 bits a word-clock cycle in each direction. The host side is a pair of 256-bit AXI4-Stream buses at 1.125 GHz, shared by the four ports. Frames received from the links are held in a shared receive pool of eight SRAMs until the host takes them. Frames from the host wait in a transmit buffer of four SRAMs until their port has credit. Configuration and status use a 16-bit daisy-chained register ring.

The block has two levels. The port partition ``fcle_port`` is hardened once and placed four times (``u_port0`` to ``u_port3``). The top ``zinnia_fcle`` holds the receive pool, the transmit buffer, the host streams, the register ring and the clock and reset roots. Ports and registers are listed in the interface note.

Clocks and modes
----------------

=============  ===========================  ===========  ===================================
Clock          Source                       Period (ps)  Domain
=============  ===========================  ===========  ===================================
core_clk       core_clk port                888          host streams, pool, buffer, port core side
lclk64         lclk64 port                  1176         mux input only
lclk32         lclk32 port                  2352         mux input only
lclk           port's glitch-free mux       1176 / 2352  port link logic, forwarded as pcsN_tx_clk
rx_clk         pcsN_rx_clk                  1176 / 2352  word aligner and elastic store input
ring_clk       ring_clk port                10000        register ring node
scan_clk       scan_clk port                10000        every register in scan shift
=============  ===========================  ===========  ===================================

The modes are ``gfc64`` and ``gfc32``, in which every port runs at that speed, and ``shift``, in which test_mode and scan_en are high and scan_clk clocks every register. Ports share no timed path, so a mix of speeds is covered by the two functional modes.

Rate switch
~~~~~~~~~~~

Each port chooses its lclk with its CTRL speed bit. The mux is break-before-make: the gate of the old clock closes, the port waits until that close is seen in the new clock's domain, and only then opens the new gate. Each gate enable is synchronized by two flops of its own clock. lclk therefore stops low for a few cycles and never shows a high or low phase shorter than half a period of the faster clock (588 ps). The port's lclk logic pauses during the switch and keeps its state, and traffic passes again within 16 lclk32 cycles of the CTRL write reaching the lclk domain.

link_rst_n moves the mux to lclk64 by itself, not through the lclk reset synchronizer, which needs a running lclk. lclk therefore starts and runs through every link reset, whatever state the mux powers up in.

Resets
------

Every domain has its own reset. Each is asserted asynchronously and released through a two-flop reset synchronizer in its own clock. Functional registers use the synchronized reset as a synchronous reset. In scan (test_mode high) every synchronizer output is held released.

=====================  =========  ==============================================================
Reset                  Minimum    Clears
=====================  =========  ==============================================================
core_rst_n             40 ns      The pool, free list, transmit buffer, host streams, the core side of each port's FIFOs and the top registers
link_rst_n[p]          40 ns      Port p's lclk domain: framer, credit engine, link state, counters, CTRL and LOGIN
pcsN_rx_rst_n          40 ns      Port N's word aligner and the write side of its elastic store
ring_rst_n             100 ns     The ring node and its register copies, which refill from the live registers
=====================  =========  ==============================================================

Every clock must run while a reset is asserted. The minimum lengths cover three cycles of the slowest clock that the reset must reach through a synchronizer (lclk32 for the first three, ring_clk for the ring) plus one exchange of the restart handshake of a CDC FIFO, which a reset must outlast when it comes while the FIFO waits to run.

A reset of one domain alone has these effects:

* core_rst_n: every frame in the pool and buffer is lost, and rdy_count returns to zero. Each port sees the core reset through a synchronizer, clears the core side of its FIFOs, and starts a link reset once the core side is out of reset. Configuration in the ports is kept, so no speed changes. The ring copies keep their values, and ring writes wait in the node until the reset has ended.
* link_rst_n[p]: port p's configuration returns to its reset values (port disabled, 64GFC) and its counters to 0. When the port is enabled again it starts a link reset. The frame being sent is lost, and so are the frames that the port had taken from txq but not yet started, of which there are at most two. The core side sees link_rst_n[p] only through a synchronizer, so the port can still take a first beat until the third core_clk edge after the lclk edge that first samples link_rst_n[p] low, or the fourth if a synchronizer resolves late: within 12 ns of its fall at either rate. Such a frame counts among them, since it spends a grant given before the reset, and it is always lost, since the transmit FIFO can't restart while link_rst_n[p] is low. After a core reset a first beat left at the framer's head can start a frame without a grant, and until the port next has no frame taken and not started, there can be three. The core side finishes moving these frames, and the framer drops their tails. Every other frame for port p waits in its transmit region and leaves in order once the link is active again. Port p's frames in the pool are discarded through the flush handshake. Ring writes to port p wait in the node until the reset has ended and then take effect in order, and writes to the other ports do not wait.
* pcsN_rx_rst_n: word lock is lost and the frame being received is closed with a frame error. R_RDYs in flight may be lost, so the port starts a link reset once rx_clk is out of reset.
* ring_rst_n: a write that the node has reported done but still holds in its queue is lost with the node, and a write that the core domain has already taken takes effect. The ring copies then refill from the live registers. The reset itself changes no configuration.

No interface accepts a transfer while the logic behind it is in reset. After the core reset synchronizer releases, s_axis_tready stays low for 8 core_clk cycles and m_axis_tvalid for at least 8, so neither moves in the first 10 cycles after core_rst_n rises. After ring_rst_n is released, words arriving in the first 4 ring_clk cycles are passed on as operation 0 and not acted on.

Each CDC FIFO and the elastic store restart through a handshake between their two sides. A side stops on its own reset, or when it sees the other side stop, and then holds its pointer. It clears its pointer only once it sees the other side stopped, and it runs again only after it has seen the other side's cleared pointer. After a reset of either side, the other side therefore takes no word that was not written and committed since its last read. Words that the FIFO held when the handshake started are lost, and a write side takes no word while its reset is asserted.

The transmit admission's grant count (Transmit path) is an lclk register that link_rst_n does not clear. It is cleared by the core reset, which the lclk side sees through a synchronizer of its own, because the grants that it counts are held by the core side. During link_rst_n every grant that the core side has spent counts as started, since the restart of the transmit FIFO loses its frame, and the grants not yet spent stay valid.

Receive path
------------

Word alignment
~~~~~~~~~~~~~~

The aligner looks for K28.5 with its control flag in any of the eight byte lanes. It counts K28.5 characters at one byte offset (the lane modulo four) and takes word lock at that offset on the third. Words without a K28.5 between them neither count nor restart the count, so the three need not be in consecutive words. A K28.5 at another offset restarts the count at that offset, and K28.5 characters at two offsets in one cycle restart it at one. The aligner loses lock after three words in a row that are neither a data word nor an ordered set at the locked offset. While locked it shifts the 128-bit window of the last two cycles so that each transmission word sits on a 32-bit lane, and classifies each word as data, one of the ordered sets of the interface note, another ordered set, or an error. Without lock every word is an error.

Elastic store
~~~~~~~~~~~~~

The elastic store carries the classified words from rx_clk to lclk in 16 entries. It absorbs up to 200 ppm between the two clocks by deleting or inserting one fill word (IDLE or ARB(ff)) at a time, and only between frames, where two fill words stand in a row. The two may share a cycle or straddle two cycles, so the sender's word pairing does not matter. The write side deletes the second of the two, and the read side repeats one of them. Frames and every other ordered set pass unchanged.

The store holds about 4 entries while rx_clk is the slower clock and about 12 while it is the faster, 4 entries (8 words) from either end. At 200 ppm that margin lasts about 40,000 words in which the store finds no pair to act on. A peer must therefore leave two fill words in a row in some gap at least once in every 20,000 words, which keeps a factor of two. A peer that leaves the six primitive signals of FC-FS between frames meets this, and a port of this design meets it in every gap (Transmit path).

Frame reception and CRC
~~~~~~~~~~~~~~~~~~~~~~~

A frame starts at an SOF and ends at an EOF. The CRC is checked over the header, payload and CRC words and the CRC word is removed. A frame is closed early, with the frame error bit and EOF code EOFa, when any word other than data arrives before its EOF (another ordered set or an error word, see Word alignment), when it reaches 535 words without an EOF, or when the link leaves the active state. A frame with fewer than 7 words (header and CRC) is closed with a frame error too. A frame keeps its SOF code however early it is closed, even after no word at all. Every closed frame, good or not, reaches the pool and owes its R_RDY. An EOF outside a frame is dropped, because its SOF was lost on the line, and the next BB_SCs returns that frame's credit.

The words that reach the pool depend on how the frame was closed:

* A frame closed by its EOF loses its last word, the CRC.
* A frame closed in any other way keeps every word if it received an even number of them. With an odd number, the last word is taken for the CRC and dropped.
* A frame left with no word (closed after at most one word) reaches the pool as one beat with a single word of no defined value, in practice a word of an earlier frame.

When the receive FIFO is full, the beat that meets it is replaced by a closing beat with the frame error bit and a single word of no defined value, and the rest of that frame is dropped. A frame whose first beat comes while that closing beat waits for room, or while earlier frames still wait in the same way, is recorded by its SOF code, and the rest of it is dropped. Once there is room, the recorded frames reach the pool in order, each as one beat with its SOF code, the frame error bit and a single word of no defined value. The port records up to four frames, which serves a peer with up to five credits. A peer that sends beyond its credit while the FIFO stays full can lose a frame here, and with it the frame's R_RDY.

Receive primitives
~~~~~~~~~~~~~~~~~~

In the active state R_RDY, BB_SCs and BB_SCr are passed to the credit engine, up to two a cycle. Frames received in any other state are dropped in the port and owe no R_RDY, because the link reset restores credit on both sides.

Transmit path
-------------

The framer sends fill words (IDLE or ARB(ff) by CTRL bit 2) and, between frames, R_RDY, BB_SCs and BB_SCr in the place of fill words. A frame is SOF, the words from txq, the CRC and the EOF given by txq_code. SOF always takes word 0 of a cycle. The last three words before every SOF are fill words. R_RDY, BB_SCs and BB_SCr go out ahead of them and lengthen the gap, because a frame starts only when no primitive waits. Three fill words in a row leave two in one cycle of any receiver's word pairing, so an elastic store that acts only within one of its cycles still finds a pair. Without a primitive the gap is three words after an EOF in word 0 and four after an EOF in word 1, and each primitive adds at most two words. A full-size frame therefore takes 540 words on the line, or 542 with an R_RDY in its gap.

The framer starts a frame only when the credit engine allows it and the frame's first beat is at the head of the transmit FIFO. The port takes the first beat of a frame from txq only under a grant of its lclk side. The lclk side gives grants only while the link is active, at most one a cycle, and keeps at most two out whose frame has not started. It gives a grant only while the grants out number less than LOGIN less BB_Credit_CNT, and BB_Credit_CNT rises only at an SOF, so a granted frame finds credit at its SOF unless LOGIN has been lowered since its grant. Grants stay valid when LOGIN is lowered, by a write while the link is up or after link_rst_n, so up to two frames can then wait in the transmit FIFO for credit. They leave as R_RDYs come back, and a link_rst_n while they wait loses them (Resets). The core side spends a grant only while it sees the link active with credit. Every other frame that waits for the link or for credit stays in the transmit buffer's region, which link_rst_n does not touch. The transmit buffer moves a frame to the port only when it is complete in its region and keeps a read-ahead, so a started frame never waits for data. If the FIFO runs dry in a frame all the same (a core reset), the frame ends at once with EOFa. Between frames the framer drops every txq beat up to the next first beat of a frame, which removes the tail of a frame cut by a reset or a link reset. A due BB_SCs goes out after the EOF that completes 2^BB_SC_N frames and before any later SOF, and a due BB_SCr after the R_RDY that completes 2^BB_SC_N R_RDYs and before any later R_RDY.

A grant crosses to core_clk and the first beat of its frame crosses back through the transmit FIFO, which takes up to ten lclk cycles at 64GFC and eight at 32GFC from the start that freed the grant. Two grants cover that round trip, so back-to-back frames of every length leave at line rate when the peer grants enough credit (budget notes, Transmit grants). With a login credit of three and the line latency of the budget notes, credit binds streams of short frames (see the table in Receive pool).

Credit
------

Transmit credit
~~~~~~~~~~~~~~~

The credit engine keeps BB_Credit_CNT, the number of frames sent whose R_RDY has not come back. A frame may start while BB_Credit_CNT is below the LOGIN credit. In one lclk cycle it takes up to two received R_RDYs, one frame start and one recovery adjustment, and the result gates the next SOF in the same cycle: a SOF in cycle n needs credit as counted at the start of cycle n, and the R_RDYs of cycle n count from cycle n + 1. The new count is max(0, count - R_RDYs - restored) + SOF, so an R_RDY that would take the count below zero is ignored. Credit restored by a BB_SCr received in cycle n counts from cycle n + 3, and recovery R_RDYs for a BB_SCs received in cycle n are owed from cycle n + 2.

Credit recovery
~~~~~~~~~~~~~~~

With BB_SC_N from 1 to 15, the port counts modulo 2^BB_SC_N:

* frames sent, and sends BB_SCs each time the count returns to zero;
* R_RDYs sent, and sends BB_SCr each time the count returns to zero;
* frames received (every SOF in the active state), and on BB_SCs sends (2^BB_SC_N - count) mod 2^BB_SC_N extra R_RDYs for frames that were lost on the way, then clears the count;
* R_RDYs received, and on BB_SCr lowers BB_Credit_CNT by (2^BB_SC_N - count) mod 2^BB_SC_N for R_RDYs that were lost, then clears the count.

The two words of a cycle count in line order: an R_RDY or SOF ahead of a BB_SCr or BB_SCs in the same cycle belongs to the interval that closes, and one after it starts the next. Recovery needs LOGIN of at least 2^BB_SC_N. With less, one lost frame or R_RDY can stop the port until a link reset.

BB_SC_N of 0 turns recovery off: no BB_SCs or BB_SCr is sent, and received ones are ignored. Extra R_RDYs count toward BB_SCr like any other R_RDY. A link reset clears all four counts.

R_RDY return
~~~~~~~~~~~~

The pool keeps, for each port, rdy_count, the Gray-coded count of R_RDYs owed to the peer. The port synchronizes it and sends R_RDYs until its own count of R_RDYs sent equals it. rdy_count changes by at most one step a core cycle, so the port never samples it between two codes. When several R_RDYs fall due in one cycle, the pool keeps them in a pending count and steps rdy_count once a cycle.

Link reset
----------

A port starts a link reset, as the initiator, when it is enabled, after its lclk reset once enabled, when it sees an rx_clk reset or a core reset, when software writes CTRL bit 3, and when it receives NOS or OLS while active. A single NOS or OLS word is enough: the port does not wait for three in a row. A reset seen in another domain starts the link reset at once, and the flush completes only after that domain is out of reset. The port takes part as the responder when it receives LR, or LRR while active. The transition from LR_RX to LRR_RX lets two ports that start a link reset together finish it.

==========  ==================  ===============================================================
State       Sends               Leaves
==========  ==================  ===============================================================
OFFLINE     OLS                 to LR_TX when CTRL bit 0 is set
LR_TX       LR                  to LR_RX on a new LR; to LRR_RX on a new LRR once flushed
LR_RX       LRR                 to LR_TX on a new LR; once LRR has gone out, to LRR_RX on LRR,
                                or to ACTIVE on fill once flushed
LRR_RX      IDLE once flushed,  to LR_TX on a new LR, and on a core reset while it sends IDLE;
            else LRR            to ACTIVE on fill once flushed
ACTIVE      frames and fills    to LR_RX on LR or LRR; to LR_TX on any initiator trigger
==========  ==================  ===============================================================

Flushed means that the flush of this link reset has ended and the core side is out of reset. The port sends IDLE only once flushed, in LRR_RX or ACTIVE, and a peer leaves its link reset only on fill, so the peer sends no frame before the port's flush has ended. LRR therefore carries no promise about buffer space, and the port sends it from the entry to LR_RX and in LRR_RX until flushed. LR comes only from LR_TX, so a peer that is already back in ACTIVE never takes a word of a finished exchange for a new link reset.

The port recognizes LR and LRR on three words in a row, as FC-FS asks, and fill on two words in a row. Fill is IDLE or ARB(ff) alike, whatever CTRL bit 2 says. A single word changed on the line into LR, LRR or a fill word is therefore never recognized. NOS and OLS count on a single word, as above. The port sends IDLE in LRR_RX and, from the first cycle of ACTIVE, the fill word that CTRL bit 2 selects. With bit 2 set, a peer that waits in LRR_RX after the port's LRR therefore sees ARB(ff), never IDLE, and must take it as the end of the link reset.

A run of LR or LRR that was already arriving when the port entered its state may belong to an older exchange. LR_TX therefore moves on only on a new run, and LR_RX and LRR_RX start over only on a new LR. An LR run is new once a run of LRR or fill has been recognized since the port entered its present state, and an LRR run is new once a run of LR or fill has. On an entry from ACTIVE or OFFLINE every run is new except one that is already recognized as the port leaves that state. A single false word is recognized as nothing, so it makes no run new. In LR_TX every run is new once the state has lasted 4,096 lclk cycles.

The old run that LR_TX must not take is the peer's LRR of an exchange that the peer has already left, for example after a core reset in LRR_RX (below). The peer sent it before the port's new LR reached it, so it ends within one round trip of the line after the port's entry to LR_TX, plus the peer's recognition and its flush-free move to ACTIVE or LR_TX. A run that is still arriving 4,096 cycles after the entry (4.8 us at 64GFC, 9.6 us at 32GFC) is therefore the peer's present answer. That is over 15 times the round trip at the budget's line latency of 139 ns. Without the wait, two ends that each hold the other's run for old would wait for good, because neither changes what it sends. Two cases are known:

* The port is taken offline in LR_TX (CTRL bit 0 or link_rst_n) after the peer has answered from LR_RX. OLS does not move the peer in LR_RX, so the port's next LR is the peer's old run, and the port leaves OFFLINE with the peer's LRR already recognized.
* A core reset in the first cycle in which the port sends IDLE in LRR_RX, with the peer's elastic store keeping one of the two IDLE words (below).

In both the port takes the peer's LRR once LR_TX has lasted 4,096 cycles, goes to LRR_RX once flushed, and both ports go to ACTIVE on each other's fill.

* LR_TX takes a new LRR as the answer. After a core reset in LRR_RX the peer's LRR of the old exchange can still be arriving, and that run is not new.
* LR_RX and LRR_RX take a new LR as the peer starting over, and start over as the initiator. LR_TX then waits for the peer's answer as after any other start.
* LR_RX takes any LRR, new or not, once its own LRR has gone out.
* ACTIVE takes LRR as it takes LR, so a peer that is in a link reset alone draws the port into it and both sides flush. The link reset model finds no single fault that needs this.

The link reset model (``model/link_reset.m``, run with the credit models by ``make -f model/model.mk model``) runs this table, with OFFLINE and OLS, at both ends of two lines that hold up to four runs of words each way. From both ports active, one software link reset, one false word, one core reset and one spell with CTRL bit 0 clear come at any time, each at either port, and at most three of them in one run. The spell also stands for link_rst_n, and software sets the bit again only once the peer's answer to OLS has arrived. A receiver must recognize a run of LR, LRR or fill that lasted two cycles or more. It may miss a shorter one, because LR and LRR need three words and the elastic store can delete one of two fill words. Every run of OLS is recognized. The wait in LR_TX is one event that sets both gap flags. The model lets it come at any time once the run arriving at the port was sent after the peer had recognized the port's LR of this stay in LR_TX and acted on it, because 4,096 cycles are far longer than a round trip of the line. A wait that could end before the round trip breaks the bound of one exit from ACTIVE, because the port can then take the peer's LRR of the old exchange after a core reset in LRR_RX.

The model checks that after the last fault each port leaves ACTIVE at most once and enters LR_TX at most three times, that both ports can always come back to ACTIVE with quiet lines, and that each ACTIVE period then has taken frames and R_RDYs only from the peer's present period and has had none of its own dropped. Without the wait the liveness check fails, and ``make -f model/model.mk model-fault`` (part of the model target) requires that failure in two runs. With the spell, a port leaves OFFLINE for LR_TX while the peer, in LR_RX on the port's earlier LR, sends LRR. Without the spell, a core reset comes in the first cycle in which the port sends IDLE from LRR_RX, and the peer misses that single cycle of fill. In both runs each end then takes the other's run for its old one and waits for good. The model leaves out NOS, a false OLS word, the rest of the lclk reset, the rx_clk reset, the flush handshake's phases, frame contents and the credit counts, made-up words beyond one false word, and the timing of the first frame after a link reset. It checks that a wait longer than a round trip works, not the value 4,096 itself, and its liveness check shows a path back to ACTIVE from every state, not that both ports reach it under a fair schedule.

==============================  ==========  ===========  ========  ===========================
Run (four threads)              States      Rules fired  Time (s)  Result
==============================  ==========  ===========  ========  ===========================
With the wait, three faults     631,324     3,049,998    136       pass
No wait, three faults           627,296     3,018,416    146       liveness fails, as required
No wait, no spell               189,833     844,276      37        liveness fails, as required
==============================  ==========  ===========  ========  ===========================

With all four faults in one run the model with the wait also passes (3,591,038 states, 612 s), which is beyond the time-out of 300 s that ``make model`` allows.

Entering LR_TX or LR_RX from ACTIVE or OFFLINE clears BB_Credit_CNT and the recovery counts, cuts any frame being sent with EOFa, closes any frame being received with a frame error, and raises flush_req. While flush_req or flush_ack is high the LINK state reads 5. The flush handshake is in the interface note. It ends with the port's count of R_RDYs sent set equal to rdy_count, so no R_RDY owed before the link reset is sent after it. A primitive sequence counts only when it is recognized in the present state. Clearing CTRL bit 0 takes the port to OFFLINE from any state. After link_rst_n the port is disabled and sends OLS. Software sets CTRL bit 0 again no earlier than three round trips of the line after the reset ends, so that no LRR of the old exchange is taken for the new one. A port whose peer never answers stays in LR_TX, which software sees in the LINK register.

On flush_req for port p the core side:

* keeps the frames that wait in port p's region, and goes on moving a frame that it has started on txq without waiting for that frame to end. The framer drops the tail of a frame that the link reset cut. A frame that the port had taken but not started stays in the port until the link is active again, and can hold txq_ready low until then;
* discards every frame of port p in the pool that has not started on m_axis, including one still being written, and frees their slots without owing R_RDYs;
* cancels the owed R_RDYs of port p's frame that is on m_axis, if any, which finishes normally;
* raises flush_ack once the pool's part is done, port p's frame on m_axis has left and its pending R_RDY count is zero.

A host that stalls m_axis in the middle of one of port p's frames therefore delays the end of port p's link reset.

flush_req rises only while flush_ack is low, no beat of a closed frame is still on its way through the CRC checker, and the receive FIFO is empty as its write side sees it, so no beat of a closed frame reaches the pool after the flush. rdy_count of port p does not change while flush_ack is high, and the port copies it one lclk cycle or more after it first sees flush_ack. The core side takes link_rst_n[p] through a synchronizer. While port p is in reset it holds flush_ack low and forgets any request.

The link reset therefore leaves the peer with full credit and port p with all three of its slots free, so credit always stands for a free slot.

First frame after a link reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A peer of this design in LRR_RX, or in LR_RX once its LRR has gone out, acts on the second fill word in a row that its elastic store delivers. Counted in the peer's lclk cycles from the cycle n of that word:

=====  ==========================================================================
Cycle  Peer
=====  ==========================================================================
n      second fill word in a row, in word 0 or word 1, at the output of the store
n + 1  rx_idle registered, the state machine moves to ACTIVE
n + 2  link_active high, the CRC checker opens a frame on an SOF from word 0 on
=====  ==========================================================================

An SOF in cycle n or n + 1 is dropped, and its frame with it. A run of fill words that starts in word 0 of a cycle is recognized in that cycle, and the SOF needs four fill words ahead of it at the peer's checker. A run that starts in word 1 is recognized in the next cycle, and the SOF needs five. The run can start in either word, because the aligner and the elastic store can shift the stream by one word against the sender's cycles.

The peer's elastic store can delete some of those words first. While rx_clk is the faster clock, its write side deletes one fill word in every cycle in which it counts 12 entries or more and finds two fill words in a row. A deletion that empties the write side's one-word hold register leaves that count unchanged, so deletions come in pairs and the run can lose two words even at a steady offset. LR and LRR give the store nothing to delete, and its count rises by one entry in every 1/ppm lclk cycles (5,000 at 200 ppm). Once the LR and LRR ahead of the run have lasted about that long, the run can lose one word in every cycle, about half of its words. The SOF therefore needs seven fill words ahead of it on the line after a stretch of LR and LRR shorter than about 1/ppm lclk cycles, and ten after any stretch.

The framer counts lclk cycles with link_active high in a three-bit counter, cleared while link_active is low, and starts no frame before the count reaches six. The first SOF after every entry to ACTIVE therefore follows at least twelve fill words, whether the port comes from LR_RX or LRR_RX. Frames queued meanwhile wait in the transmit buffer's region, and the port takes the first of them once it is active, so that frame's SOF can come a few cycles after the hold-off has ended. The flush leaves no R_RDY or BB_SCs due, so these twelve words are fill. The hold-off follows only a link reset and does not change the line rate of a running link.

Twelve fill words reach a peer of this design as at least six after any stretch of LR and LRR, for example one that a host held up with the flush at either end, which leaves one word of margin over the five that the peer needs.

A peer must send at least ten fill words between its entry to ACTIVE and its first SOF, or seven when its LR and LRR ahead of them lasted less than about 1/ppm lclk cycles. An SOF that comes sooner can be dropped with its frame. The port owes no R_RDY for it, and the peer's credit for it comes back only with the next BB_SCs (BB_SC_N above 0) or the next link reset.

Core reset in LRR_RX and made-up words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset that arrives after the port has entered LRR_RX voids the flush like any other, and the port must not send IDLE until it has flushed again. Before IDLE has gone out, the port stays in LRR_RX and sends LRR until it has flushed again. Once IDLE has gone out, the peer may have gone to ACTIVE on it, so the port starts the exchange over from LR_TX. The peer's LRR of the old exchange may still be arriving then, and the port waits for a new run:

=======================================  =====================================  ==========================================
Peer when the port's LR arrives          Peer                                   Port
=======================================  =====================================  ==========================================
ACTIVE, entered on the port's IDLE       goes to LR_RX, clears its credit       goes to LRR_RX on the peer's new LRR once
                                         count, flushes and sends LRR           flushed, and to ACTIVE on the peer's fill
LR_RX or LRR_RX, the port's IDLE or      takes the new LR as a start over and   goes to LR_RX on the peer's LR, and the
LRR recognized                           goes to LR_TX                          exchange ends as between two initiators
LR_RX, the port's IDLE not recognized    takes the LR as its old run, stays in  stays in LR_TX until it has lasted 4,096
                                         LR_RX and sends LRR, and goes to       cycles, then takes the peer's LRR as new,
                                         ACTIVE on the port's IDLE              goes to LRR_RX once flushed, and to ACTIVE
                                                                                on the peer's fill
=======================================  =====================================  ==========================================

In the first two cases the peer leaves ACTIVE at most once more, and each side goes to ACTIVE only on fill that the other sent in this exchange. Frames that the peer sent before are dropped, and its link reset restores their credit.

With a peer of this design the third case needs a core reset in the first cycle in which the port sends IDLE, and those two IDLE words must reach the peer as one, because its elastic store deleted the other or a line error changed it. The link then comes back 4,096 lclk cycles after the port's entry to LR_TX, later than in the other two cases, and without software at either end.

The elastic store makes up a word whenever its read side finds nothing to read: after an rx_clk reset, until the first entry of the write side arrives, and when it has run dry. The made-up word is an error word, never a fill word, so it can't end a link reset. In LR_RX and LRR_RX the port waits for the peer's own fill words.

The store can run dry. While fill words arrive, its read side repeats one whenever it sees fewer than 4 entries, so it holds about 4 entries. A stream without fill words (LR, LRR, NOS or OLS) gives it nothing to repeat, and with rx_clk slower than lclk the store loses one entry every 1/ppm cycles of lclk. A peer whose host stalls its flush sends LR from LR_TX, or LRR from LR_RX or LRR_RX, for as long as the stall lasts, with no timeout, so a port that waits in LR_RX or LRR_RX can see its store run dry. The margin from a full 4 entries is:

======  ===========  ===========
Offset  64GFC        32GFC
======  ===========  ===========
100     47.0 us      94.1 us
150     31.4 us      62.7 us
200     23.5 us      47.0 us
======  ===========  ===========

The offset is rx_clk slower than lclk, in ppm. The bench's step runs at 200 ppm and 64GFC with LR held for 36 us after the port's answer.

Receive pool
------------

The pool holds 15 frame slots of 17 rows in each of eight 256x128 banks (136 words of 128 bits, 2,176 bytes). Each port owns three slots, and three form a reserve shared by all ports.

Slot use
~~~~~~~~

* A frame takes a free slot of its own port, else a free reserve slot if the claims below allow it, else it is discarded and counted in DISCARDS_p. A discarded frame owes its R_RDY at once.
* A frame is complete when its last beat is written. Its R_RDY is owed at once if a free reserve slot can back it, and the backing holds that reserve slot until the frame's slot is freed. Otherwise its R_RDY is owed when its slot is freed.
* A slot is freed when the last beat of its frame has left on m_axis.

Each port claims the larger of the number of reserve slots it occupies and the number of its frames whose early R_RDY a reserve slot backs. A backing ends only when the slot of its own frame is freed. It does not end when another frame of the port takes a reserve slot, because the peer still holds the credit that the early R_RDY gave. A frame may take a reserve slot while the sum of the claims is below three, or while its port occupies fewer reserve slots than it has backed frames. An early R_RDY is backed while the sum is below three, or while its port has backed fewer frames than it occupies reserve slots. The claims of all ports together therefore never exceed three. With three credits granted to each peer, a port can have at most three frames in flight beyond those whose R_RDY is held back, so a frame finds a slot whenever the peer keeps to its credit.

Every frame starts in bank 0, and the reader reaches bank 0 once every four cycles, so each frame takes a whole number of four-cycle rounds on m_axis. The cycle model of the schedule finds that streams of frames of 6 to 18, 33 to 42 or 65 to 66 words therefore can't leave at full line rate on all four ports at once (6-word frames reach about 48%). Credit then holds the peers back and no frame is lost. Mixed and full-size traffic is not limited by this.

Three credits bound the same streams far harder. The peer can start a fourth frame only when the R_RDY of its first is back, so a port receives at most three frames in one credit round trip. At 64GFC a word takes 0.588 ns on the line. A frame of n words (header and payload) takes n + 3 words with SOF, CRC and EOF, and n + 5 with the minimum gap of two fill words. The round trip is the frame's own n + 3 words, the 363.6 ns of fixed parts in the budget notes (Receive credit loop), which include the wait behind one of our own full frames in flight, and twice the line latency L. At the budget's L of 139 ns the credit bound is

   3 x (n + 5) x 0.588 ns / ((n + 3) x 0.588 ns + 363.6 ns + 278 ns)

of line rate. The pool's bound, from the schedule, is the frame's line time over the 16 core cycles (14.2 ns) in which the reader serves one frame of up to 32 words from each of the four ports.

=============  ====================  ===================  ============  ==========
Frame (words)  Line time, with gap   Credit round trip    Credit bound  Pool bound
=============  ====================  ===================  ============  ==========
6              6.5 ns                646.9 ns             3.0%          45.5%
9              8.2 ns                648.7 ns             3.8%          57.9%
12             10.0 ns               650.4 ns             4.6%          70.4%
18             13.5 ns               653.9 ns             6.2%          95.2%
534 (full)     316.9 ns              957.4 ns             99.3%         100%
=============  ====================  ===================  ============  ==========

Credit binds at every length in the table. For frames of up to 32 words it binds at any latency, because the pool passes three frames of a port every 42.6 ns and the loop's fixed parts alone come to 47.7 ns with our transmitter idle and no line. With the six fill words that the budget expects from a peer, the credit bound of 6-word frames is 4.1% and a full frame keeps line rate. The pool's cycle model, whose peers send two or three fill words, finds about 48% for 6-word frames where the bound above gives 45.5% for two.

Bank schedule
~~~~~~~~~~~~~

A frame's 128-bit word k goes to bank k mod 8, row 17 x slot + k div 8. A fixed schedule gives each bank to exactly one agent each cycle, so there is no arbitration. The host reader owns banks 2j and 2j+1 in cycles where the cycle count modulo 4 is j, so it reads one 256-bit beat a cycle in order once aligned. The four port writers share the other six banks, each through a staging buffer.

Reads past an array's end
~~~~~~~~~~~~~~~~~~~~~~~~~

Three of the pool's arrays are indexed by registers that can hold one more value than the array has entries. The RTL gives each such read a defined value, chosen for the least logic, and none of these values can change what the pool does.

* Slot table (``pool_slots``). The table holds 15 slots, numbered by 4 bits. Every slot number comes from the free list and lies between 0 and 14, so no frame is ever in slot 15. The reader's slot registers have no reset and can hold 15 after reset until the first frame passes through them, but the pool takes a frame's length and codes only for a slot that the reader has picked from a frame queue, and a freed slot's details only with the free strobe. A read of slot 15 returns slot 14's entry.
* Staging queue of each pool writer (``pool_writer``). The queue has three entries, with 2-bit head and tail pointers. Both pointers reset to 0 at core reset and at a flush, and step from 2 back to 0, so they never reach 3. A read at 3 returns entry 2.
* Output queue of the host receive stream (``axis_rx_out``). The queue has three entries, with a 2-bit read pointer that resets to 0 and steps from 2 back to 0, so it never reaches 3 either. A read at 3 returns entry 2.

Transmit buffer
---------------

The four transmit SRAMs form one group of four banks. Port p owns rows 64p to 64p+63 of every bank, 256 words of 128 bits. A frame starts on an even word, and its word k of the region goes to bank k mod 4. The host writer owns banks 0 and 1 in even cycles and banks 2 and 3 in odd cycles. The port readers share the other pair, each with a read-ahead of four words.

s_axis_room[p] is high while port p's region has 134 free words, counting every beat accepted up to three cycles earlier, and its list of waiting frames (eight entries) has a free entry. The list binds only when many short frames wait behind a port without credit. A frame's words are freed as the port takes its beats from txq, and its list entry once the port has taken its last beat.

Register ring
-------------

The ring node, on ring_clk, keeps a copy of every register. Reads are answered from the copy, so the ring never stalls. Writes update the copy at once. CTRL and LOGIN are the only registers that take a write. For each port the node keeps a queue of four writes and a handshake of its own to the core domain, which carries that port's writes in order through the port's cfg interface into its lclk domain. A port that does not answer, such as one held in link_rst_n, delays only its own writes. Status registers are copied from their domains continuously. Formats and timing are in the interface note.

Every handshake of the ring (status records, writes to the core domain and accesses to a port's cfg interface) holds every field of its request through a reset of its sender. The reset withdraws the request at once, but the far side can still act on it until the withdrawal has passed its synchronizer, and it then finds that request's own fields.

The core side sends the top's status as a repeating sequence of five records: POOL, then DISCARDS_0 to DISCARDS_3. Its 3-bit step counter resets to 0 and returns to 0 after step 4, so steps 5 to 7 are never reached. Step s reads discard counter (s - 1) mod 4, so the read stays inside the four counters at every step, and steps 5 to 7 would read DISCARDS_0 to DISCARDS_2.

Planned size
------------

The statement of work estimated the block at 112,000 placed instances, about 24,000 for each port and 16,000 for the top's own logic. The port came in under its estimate. The top's estimate left no room for the staging and bank registers that the bank schedules need, so its plan was corrected to its first synthesis, about 61,000 cells. The measured figures are from the sign-off runs of commit ``4814811`` for the port and ``2956cbb`` for the top.

=======================  ================================  =====================  ================  =========
Level                    Planned                           Synthesized cells      Placed instances  Cell bar
=======================  ================================  =====================  ================  =========
fcle_port                24,000 placed instances           17,848                 20,307            48,000
zinnia_fcle, own logic   about 61,000 cells (16,000        60,926, of which       72,893            122,000
                         instances in the statement of     60,798 logic cells
                         work)
Top and four ports       112,000 placed instances                                 154,121
=======================  ================================  =====================  ================  =========

The whole block places 154,121 instances, 1.38 times the estimate of the statement of work. The four ports together place 81,228 of the 96,000 planned for them, so the excess is all in the top.

The cell bar of each level is locked at twice its planned size: 48,000 for the port and 122,000 for the top, twice its first synthesis of about 61,000 cells. Sign-off's size check compares the logic cells of a level (buffers and ties aside, and at the top without the cells inside the ports) with 1.5 times its bar, which is 72,000 for the port and 183,000 for the top. The top's sign-off run of ``2956cbb`` was judged against the earlier bar of 32,000 and failed its size check at 60,798 cells against 48,000. Against the new bar the same netlist passes, in the sign-off run of ``1b75f8b``.

The top's 16,936 flops lie almost all in the two SRAM groups, whose schedules need staging beside every writer and reader and a register on every bank pin. They were counted by ``scripts/count_flops.py`` from the top's synthesized netlist of ``2956cbb``, the one that its sign-off run read. Flops inside the ports are not included.

=================================  ======================================================  ======  ======
Unit                               Contents                                                Flops   Share
=================================  ======================================================  ======  ======
``u_rx_pool.gen_writer[*]``        staging of the four pool writers                        3,764   22.2%
``u_rx_pool``, own registers       write data, read data, addresses and enables at the     2,158   12.7%
                                   eight banks
``u_rx_pool.u_out``                host receive stream (``m_axis``)                        1,293   7.6%
``u_rx_pool.u_slots``              free list, frame queues and R_RDY return                699     4.1%
``u_tx_buffer.gen_reader[*]``      the four port readers with their read-ahead             4,208   24.8%
``u_tx_buffer``, own registers     registers at the four banks and the frame accounting    1,300   7.7%
``u_tx_buffer.u_write_buffer``     host beats waiting for their bank pair                  1,096   6.5%
``u_ring_node``                    the ring node and its register copies                   1,213   7.2%
``u_reg_bridge``                   core side of the ring, with a poller for each port      624     3.7%
``u_axis_tx_in``                   register slice of the host transmit stream              557     3.3%
other                              reset, link and flush synchronizers, ``flush_ack``      24      0.1%
Total                                                                                      16,936
=================================  ======================================================  ======  ======

The receive pool and the transmit buffer hold 14,518 flops, 86% of the top's.

RTL freeze
----------

The RTL was first frozen at commit ``f22b5f6``, the first that reached GDS and a full sign-off run at both levels. Release 2.0 is a base-layer revision, and its RTL (revision 2) holds every change of the change list below up to release 2.0. Revision 2 is frozen at commit ``4ce788f``. Release 2.1 kept revision 2 and changed it in metal only, by a patch put onto release 2.0's spare cells, which release 2.1's commit ``f9911d2`` holds with its ECO configurations. Release 3.0 is the second base-layer revision. Its RTL (revision 3) folds release 2.1's patch in and fixes the link-reset faults that the metal layers could not reach (R-1 to R-4 below). Revision 3 is frozen at commit ``62d42da``. Revision 4 fixes faults found in release 3.0 (R4-1 to R4-12 below), and both levels were laid out anew from it on outlines derived again from its netlists. Revision 4 is frozen at commit ``bad6408``. Revision 5 fixes two faults of revision 4 (R5-1 and R5-2 below), and both levels were laid out anew from it on revision 4's outlines. Revision 5 is frozen at commit ``3f2ab14``. From a freeze on, an RTL change needs a reason from a sign-off report, a review case or a failing test, and the commit that makes it names that reason. After a release, a change is made as a functional ECO (see Functional ECO below), so that the release's RTL, bench and flow scripts stay as they are and its databases still build. Line and branch coverage of the top-level bench (at least 90% each) is part of CI from the freeze on.

Change list
-----------

Changes to the RTL after the freeze, each with its reason.

=========  =================================================================  ======================================================
Release    Change                                                             Reason
=========  =================================================================  ======================================================
1.2        A frame cut by a full receive FIFO, or closed on its first beat,   The bench's errors run (loss of sync and a full
           keeps its SOF code (``rx_crc_check``); the pool writer takes EOFa  receive FIFO); design review E-1 and E-5. Made as a
           for any last beat with the frame error bit, and a frame's first    functional ECO in release 1.2.
           beat takes bank pair 0 (``pool_writer``).
2.0        Release 1.2's ECO folded into the RTL and the bench as it stood;   Design review RR-1; release 2.0 is a base-layer
           the receive pool's unit bench expects EOFa on a last beat with     revision, whose RTL holds every change since the
           the frame error bit.                                               freeze.
2.0        The top's four reads past an array's end return defined values:    Design review E-2 and RR-4. The top's equivalence
           slot 15 of the slot table reads slot 14 (``pool_slots``), index 3  proof runs with undefined values none. No reachable
           of the three-entry queues reads entry 2 (``pool_writer``,          behaviour changes (sections Receive pool and Register
           ``axis_rx_out``), and the discard counter index is taken modulo 4  ring).
           (``reg_bridge``).
2.1        LR_RX sends LRR only once flushed and not in the cycle that        Design review D-1 and D-1b; the bench's runs
           starts the flush (``send_code``), and a core reset clears          reset_link and reset_core, whose new steps fail
           ``lrr_sent`` (``link_ctrl``).                                      on release 2.0. Made in metal only in release 2.1.
3.0        R-1. Release 2.1's patch folded into the RTL and the bench:        Release 3.0 is a base-layer revision, whose RTL
           LR_RX sends LRR only once flushed and not in the cycle that        holds every change since release 2.0, D-1 and
           starts the flush, and a core reset clears ``lrr_sent``             D-1b included.
           (``link_ctrl``).
3.0        R-2. The first SOF after every entry to ACTIVE waits for four      Design review D-2 and R3-1; a peer of this design
           cycles of fill, eight words (``tx_framer``).                       in LRR_RX drops an SOF that comes sooner, and the
                                                                              credit with it (First frame after a link reset).
                                                                              The credit run's two link-reset steps and the
                                                                              port loopback's responder cases fail on release
                                                                              2.1.
3.0        R-3. LRR_RX sends LR while not flushed (``send_code``,             A core reset after the port has entered LRR_RX
           ``link_ctrl``).                                                    let it send IDLE unflushed, found in release 2.1,
                                                                              which the metal-only change could not fix. The
                                                                              bench's reset_core step fails on release 2.1.
3.0        R-4. The elastic store makes up an error word, never IDLE, for     Design review R3-2; a made-up IDLE could end a
           a word that is not there; the flop that chose between the two      link reset while the peer was still in LR_TX.
           goes (``rx_elastic``).                                             The bench's reset_rx steps fail on release 2.1.
4.0        R4-1. Every gap between frames ends in three fill words in a row,  At full load with an R_RDY owed for each frame, most
           after any R_RDY or BB_SC (``tx_framer``).                          gaps of release 3.0 held no two fill words in a row,
                                                                              so two ports 150 to 200 ppm apart cut frames when an
                                                                              elastic store ran dry or full. The port gap
                                                                              testbench's two-port cases fail on release 3.0.
4.0        R4-2. The elastic store deletes and inserts a fill word at two     A peer whose fill words straddle two cycles of the
           fill words in a row that straddle two cycles, as well as within    receiver left release 3.0's store nothing to act on.
           one cycle (``rx_elastic``).                                        The port gap testbench's peer cases fail on release
                                                                              3.0.
4.0        R4-3. A frame whose first beat comes while the port waits for      Such a frame was discarded whole and owed no R_RDY, so
           room in its receive FIFO is recorded by its SOF code and reaches   a peer that sent its three frames while rxq_ready was
           rxq as one closing beat with the frame error bit                   held low for 1 to 3 us lost one or two of them and
           (``rx_crc_check``).                                                their credit until the next link reset. The port
                                                                              receive-queue bench fails on release 3.0.
4.0        R4-4. Status records, the node's write requests and the port       The node could take a status record that a core reset
           accesses keep their address and data through a reset of their      had cleared, so CTRL of a port read 0x0000 until its
           sender (``ring_port_access``, ``reg_bridge``, ``ring_node``).      next poll, and software that changed one bit of it
                                                                              disabled the port. The core reset step of the bench's
                                                                              ring run fails on release 3.0.
4.0        R4-5. A write queue of four entries and a handshake to the core    A port held in link_rst_n stopped every later port
           domain for each port (``ring_node``, ``reg_bridge``).              write. The held port step of the bench's ring run
                                                                              fails on release 3.0.
4.0        R4-6. The port takes a txq frame's first beat only under a grant   Frames held for a port that was offline or out of
           that its lclk side gives while the link is active with credit and  credit were moved into its transmit FIFO and lost to
           once the previous grant's frame has started (``tx_admit``).        link_rst_n, and s_axis_room did not count them. The
                                                                              held-frame steps of the bench's reset_link run fail on
                                                                              release 3.0.
4.0        R4-7. LR and LRR are recognized on three words in a row, and fill  A single word changed on the line moved the link
           words (IDLE or ARB(ff)) on two (``rx_crc_check``).                 state: a false LR took an active port into a link
                                                                              reset, and a false IDLE ended a link reset before the
                                                                              peer had answered. The port loopback bench's false-LR
                                                                              and false-IDLE cases fail on release 3.0.
4.0        R4-8. LR_RX sends LRR from its entry, and LRR_RX sends LRR until   LR sent during a flush was taken as a new link reset
           flushed, so LR comes only from LR_TX. A core reset in LRR_RX       by a peer already back in ACTIVE, so two ports of this
           while the port sends IDLE takes it to LR_TX. ACTIVE goes to LR_RX  design exchanged LR, LRR and IDLE without end, and
           on LRR as on LR (``link_ctrl``).                                   R_RDYs of one exchange reached the peer after the
                                                                              next. ACTIVE's move on LRR draws a port into a link
                                                                              reset that its peer runs alone. The port loopback
                                                                              bench's three cases of a core reset in LRR_RX after
                                                                              IDLE fail on release 3.0.
4.0        R4-9. LR and LRR move the exchange on only as a new run, one       After a core reset in LRR_RX the peer's LRR of the old
           behind another recognized run since the state's entry. A new LR    exchange was taken as the answer to the port's new LR.
           takes LR_RX and LRR_RX to LR_TX (``link_ctrl``).                   The port loopback bench's case with a false LR in that
                                                                              LRR fails when any break makes a run new. The link
                                                                              reset model fails then too, and when LR_TX takes any
                                                                              LRR.
4.0        R4-10. Each CDC FIFO and the elastic store restart through a       A reset of one side jumped its pointer to zero while
           four-phase handshake: a side holds its pointer until it sees the   the other side still ran, which could then take a word
           other side stopped, and runs again only once it has seen the       that was never committed or one read a FIFO's depth
           other side's cleared pointer. Nothing is written in reset          earlier. The FIFO and elastic-store unit benches with
           (``cdc_fifo``, ``rx_elastic``).                                    skew between the synchronizers fail on release 3.0.
4.0        R4-11. The first SOF after every entry to ACTIVE waits for six     With fill words recognized only in pairs, a peer's
           cycles of fill, twelve words (``tx_framer``).                      elastic store that deletes every second fill word
                                                                              after a long LR or LRR run could leave four of eight,
                                                                              and the peer dropped the first frame. The port
                                                                              loopback bench's held-flush case fails with eight
                                                                              words and passes with ten and twelve.
4.0        R4-12. ``CDC_DEPTH`` is 8 (``fcle_port``).                         The depth that the crossing's round trip with a late
                                                                              synchronizer on each side needs (budget notes, CDC
                                                                              FIFO depth). Depth 12 had been set to bring the port
                                                                              nearer its planned size.
5.0        R5-1. In LR_TX every LR or LRR run counts as new once the state    A port taken offline in LR_TX after its peer had
           has lasted 4,096 lclk cycles (``link_ctrl``).                      answered, and a core reset in the first IDLE cycle
                                                                              of LRR_RX whose IDLE the peer's store cut to one
                                                                              word, left both ports waiting on each other's old
                                                                              run for good. The port loopback bench's offline and
                                                                              idle_cut cases and the reset_link run's offline
                                                                              step fail on revision 4.
5.0        R5-2. The lclk side keeps up to two transmit grants out, as a      One grant at a time, each waiting for the start of the
           Gray count that crosses to core_clk, with a Gray count of grants   last grant's frame, let a port start at most one frame
           spent crossing back, and no more than LOGIN less BB_Credit_CNT     in about eight lclk cycles, so back-to-back frames of
           when each is given (``tx_admit``).                                 6 words left at 74.6% of line rate at 64GFC and 85.7%
                                                                              at 32GFC, and frames of 10 words at 99.47% at 64GFC.
                                                                              The short-frame steps of the bench's minframes run
                                                                              fail on revision 4. The transmit admission's unit
                                                                              bench runs it through random link and core resets.
=========  =================================================================  ======================================================

Functional ECO
--------------

The ECO kit in ``eco/`` puts an RTL change into the routed databases of a built release. The change is a patch in the form of ``git diff`` on ``rtl/`` and ``tb/``, taken against the checkout that built the start databases. The kit applies it to a copy of ``rtl/`` and ``tb/``, synthesizes the patched RTL with the level's own script and settings, and compares the new netlist with the start build's netlist register by register on 4,096 random states. The fan-in cones of the registers whose next state differs are copied into the start build's final database of the level, and the gates that then drive nothing are swept. Only new cells and buffers are placed, around locked start cells, and the nets whose pins changed are routed again. The port goes first, because the top's ECO reads the ECO'd port's views. A run of both levels with the project's equivalence proofs is::

   make eco-fcle_port eco-abstract-fcle_port eco-zinnia_fcle \
        eco-equivalence-fcle_port eco-equivalence-zinnia_fcle ECO_PATCH=FILE

The kit takes its inputs from make variables.

===================  =====================  ==============================================================
Variable             Default                Meaning
===================  =====================  ==============================================================
``ECO_PATCH``        none                   The patch. A run without it stops before any step.
``ECO_START``        ``$(BUILD)``           The build folder of the routed release that the ECO starts
                                            from. It must hold each level's ``synth.v``, ``final.odb`` and
                                            ``final.spef`` and the port's views.
``ECO_BUILD``        ``$(BUILD)/eco``       Patched sources, each level's design file for them, the new
                                            synthesis and the ECO'd layouts.
``ECO_PREFIX``       ``eco``                Prefix of the new cells and nets. A second ECO on an ECO'd
                                            database needs another prefix.
``ECO_SPARE_CELLS``  ``spare_*``            Name pattern of the spare cells.
===================  =====================  ==============================================================

Spare cells are left as they are. The sweep never removes one, even where its outputs are open, the patch may neither read nor drive one, and the layout step fails if any spare cell was removed or rewired. Each level's record ``reports/eco_changes.txt`` lists the cells added and removed, the register inputs rewired and the start nets routed again, and ``reports/cones.txt`` lists the changed register inputs.

An ECO'd level is signed off with a configuration of its own, written for that ECO from the level's configuration and kept on the commit of the release that ships the ECO:

* ``name`` is the level's name with ``-eco`` appended, and the level's locked limits are included unchanged.
* ``design`` names the design file that the kit writes for the patched sources (``$(ECO_BUILD)/LEVEL.json``), and ``[files]`` names the ECO'd level's ``synth.v``, ``final.def`` and ``final.gds``.
* ``[frozen]`` compares the ECO'd layout with the start build's ``final.def`` of the level and keeps ports, pins, pin order, outline, clock tree and placement. Its ``except`` list holds the cells removed by the sweep, which the placement check counts. No routing layer can be kept, because the start nets routed again usually have wires on every layer.
* Goals hold ``cells_moved`` and ``cells_resized`` at 0, and ``cells_added`` and ``cells_removed`` at the counts of the ECO's record.
* At the top, the macro entry of ``fcle_port`` names the ECO'd port's LEF, GDS, Liberty views and sign-off report.

The port's ECO is released only with the top's.

A level that the ECO leaves as it is (``make eco-unchanged-LEVEL``) takes its final files from the start build, and the router writes its DEF from the start build's final database with nothing added. Its GDS is merged anew with the ECO'd port's. Its configuration keeps ``[frozen]``, which gives the goals their figures, with ``start`` on the start build's ``final.odb``. Sign-off can't judge that pair yet. Its frozen check stops on the database ("incompatible database schema revision 0.139 > 0.129"), and it refuses the start build's DEF as "frozen.start is the final layout itself", both seen on release 2.1's unchanged top and again, with sign-off 1.6d, on release 3.0's port. At the kit's next use the frozen check and each goal on one of its figures (``cells_added`` to ``nets_rerouted``) therefore stand in the pending list as ``tool:`` rows of the level's ECO configuration. In their place ``make eco-unchanged-compare-LEVEL`` compares the body of the level's DEF with the start build's ``final.def``, comment lines aside, and ``make eco-unchanged-fault`` sees that comparison fail on a copy of the port's DEF with one cell moved by a site.

Metal-only ECO
~~~~~~~~~~~~~~

The port can also take a small patch on its spare cells alone, so that every base layer and every layer from V3 up stays as release 2.0 built it. The patched RTL goes through the kit's own source and synthesis steps. The delta is then found at the changed registers' D nets of the start build's routed netlist, which holds the spares, hold cells and scan:

* The changed registers are found by the kit's comparison on random states, registers matched by name. Only D inputs may change, and no register may be added.
* For each changed register we look for the cheapest function of its old D net and at most two start nets that equal a signal of the new cone, or its complement, over every value of the register outputs and input ports that the register's new and old D depend on (scan_en held low, at most 22 of them). Random states are not enough here: on 4,096 of them a trial patch took a function that differed from the new synthesis in 24 of the 131,072 values of its support. Start nets with a wire on V3 or above, clock nets and the spares' own nets are never taken.
* The function is mapped onto the spare kinds (inverter, buffer, NAND2, NOR2, AOI22, OAI22, XOR2 and the ties). Each gate takes the nearest free spare of its kind to the cells that it joins, the register for the gate on D and the drivers of the start nets for the gates that read them.

A register that can't be changed is listed and the others go on, so that a failing run gives every reason at once. Each kind that runs short gets one capacity line with the count needed in all and the count that the whole port holds.

The edit rewires those spares and the registers' D pins in the start build's final database. No cell is added, removed, moved or resized, and a D net that nothing reads any more leaves its driver with an open output. The used spares and their tie nets lose dont_touch for the edit only. The edit fails unless exactly the pins of its plan changed, and unless no touched start net has a wire on V3 or above. The changed nets are then routed on M2 and M3 (M1 for pin access) in a scratch session from the patched DEF, in which every other net is held as special wires. Their wiring is spliced into the patched DEF and put into the database, whose DEF must equal the spliced one. The flow's final, GDS and view stages follow as for the functional ECO, and they change nothing in the layout.

=====================================  ==============================================================
Target                                 Does
=====================================  ==============================================================
``make eco-metal-fcle_port``           delta, edit, routing, final stage and GDS of ``ECO_PATCH``, and
                                       the comparison of the ECO'd DEF with the start DEF by layer
``make eco-metal-abstract-fcle_port``  the ECO'd port's LEF and timing views, and the LEF against the
                                       start build's, which must be equal
``make eco-equivalence-fcle_port``     the ECO'd netlist against the patched RTL
``make eco-metal-picture-fcle_port``   the ECO'd port with the used spares marked
``make eco-metal-fault``               the step on a patch that needs more XOR2 than the whole port
                                       holds, which must fail on capacity
``make eco-metal-layer-fault``         the layer comparison on a DEF with one M4 wire moved, which
                                       must fail
``make eco-metal-edit-fault``          the edit with one pin more than its plan, which must fail
=====================================  ==============================================================

The capacity fault XORs each bit of the receive word register (``word_data`` of ``rx_crc_check``) with two rotations of its input, two XOR2 a bit. On release 2.0's routed port 39 of its 64 bits could be changed, and their delta needed 78 XOR2 against the 16 of the whole port, so the step fails on capacity wherever the groups are placed. The check requires the step's capacity line to show more needed than the port holds. The layer and edit fault checks belong to a real metal-only change and run with the next one, so ``make signoff`` leaves them out.

``ECO_PATCH``, ``ECO_START`` and ``ECO_BUILD`` are the kit's. A spare may lie at most 25 um (``METAL_REACH``) from each cell that it joins, the reach for which the spare grid was sized (floorplan note, Spare cells). The step writes, in ``$(ECO_BUILD)/fcle_port``:

======================================  ===========================================================
File                                    Contents
======================================  ===========================================================
``metal.plan``                          the spare pins, register D pins and new nets of the delta
``reports/metal_delta.txt``             the changed registers with their functions, the spares used
                                        with their group and distance, and the spares left
``metal_patched.odb``, ``.def``         the start database after the edit, changed nets unrouted
``metal_nets.txt``                      the nets routed again
``metal_routed.def``                    the scratch session's routed design
``metal_spliced.def``                   the patched DEF with the new wiring
``metal_wires.txt``                     the new wiring as steps for the database
``6_eco.odb``, ``6_eco.def``            the ECO'd database
``final.*``, ``fcle_port*.lef/.lib``    the level's final outputs and views, from the flow's stages
``reports/metal_compare.txt``           shapes by layer in both DEFs, and the nets routed again
======================================  ===========================================================

The step has limits. It rewires D inputs only, so a change of an output port, a clock, an enable pin of a clock gate or a new register fails with its reason, and the spare flops stay unused. A delta is a function of the old D net and at most two start nets of at most six gates per register, and the new and old D of a changed register may depend on at most 22 register outputs and input ports. A register whose old D net, or every start net that would serve, has wires on V3 or above can't be changed. The top takes no metal-only ECO yet. The ECO'd port is signed off as the functional ECO is, but ``[frozen]`` keeps base layers in place of placement and holds layers V3, M4, V4 and M5 of the start build's ``final.def``.
