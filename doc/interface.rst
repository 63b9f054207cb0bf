Zinnia-FCLE interface
=====================

This note gives every port and register of the block, the word and frame formats on each bus, and the outcome wherever two requests can meet on one address or resource. Behaviour behind the ports is in the specification.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  =====================================================================
Port               Dir  Width  Description
=================  ===  =====  =====================================================================
core_clk           in   1      Core clock, 1.125 GHz (888 ps)
lclk64             in   1      Link word clock for 64GFC, 850 MHz (1176 ps)
lclk32             in   1      Link word clock for 32GFC, 425 MHz, lclk64 divided by 2 outside the block
ring_clk           in   1      Register ring clock, 100 MHz
scan_clk           in   1      Scan clock, 100 MHz
core_rst_n         in   1      Core domain reset, asynchronous assertion, active low
ring_rst_n         in   1      Ring domain reset, active low
link_rst_n[3:0]    in   4      Reset of port p's lclk domain, active low
test_mode          in   1      1 in scan: every clock is replaced by scan_clk and every reset synchronizer output is released
scan_en            in   1      Scan shift enable
scan_in[19:0]      in   20     Scan chain inputs: 4p to 4p+3 for port p, 16 to 19 for the top
scan_out[19:0]     out  20     Scan chain outputs, numbered as scan_in
=================  ===  =====  =====================================================================

All clocks are asynchronous to one another. The minimum length of each reset is given in the specification (Resets).

PCS, one set for each port N (0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ================================================================
Port                   Dir  Width  Description
=====================  ===  =====  ================================================================
pcsN_rx_clk            in   1      Recovered receive clock, 850 or 425 MHz
pcsN_rx_rst_n          in   1      Reset of the port's rx_clk domain, active low
pcsN_rx_data[63:0]     in   64     Receive bytes, byte k in bits 8k+7 to 8k, byte 0 first on the line
pcsN_rx_ctrl[7:0]      in   8      Control flag of each receive byte
pcsN_tx_clk            out  1      Forwarded transmit word clock (the port's lclk)
pcsN_tx_data[63:0]     out  64     Transmit bytes, ordered as pcsN_rx_data
pcsN_tx_ctrl[7:0]      out  8      Control flag of each transmit byte
=====================  ===  =====  ================================================================

Receive data is sampled on the rising edge of pcsN_rx_clk. Transmit data changes after the rising edge of pcsN_tx_clk and is sampled by the PCS on the next rising edge.

Host transmit (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

====================  ===  =====  =================================================================
Port                  Dir  Width  Description
====================  ===  =====  =================================================================
s_axis_tvalid         in   1      Beat valid
s_axis_tready         out  1      Beat accepted when tvalid and tready are both high
s_axis_tdata[255:0]   in   256    Eight transmission words, word i in bits 32i+31 to 32i
s_axis_tkeep[31:0]    in   32     Byte enables, whole words only
s_axis_tlast          in   1      Last beat of a frame
s_axis_tdest[1:0]     in   2      Port that sends the frame, held for the whole frame
s_axis_tuser[3:0]     in   4      SOF code in bits 1:0 on the first beat, EOF code in bits 3:2 on the last beat
s_axis_room[3:0]      out  4      Port p's region can take a full-size frame (see Host transmit rules)
====================  ===  =====  =================================================================

Host receive (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~

====================  ===  =====  =================================================================
Port                  Dir  Width  Description
====================  ===  =====  =================================================================
m_axis_tvalid         out  1      Beat valid
m_axis_tready         in   1      Beat taken when tvalid and tready are both high
m_axis_tdata[255:0]   out  256    Eight words, as s_axis_tdata
m_axis_tkeep[31:0]    out  32     Byte enables, whole words only
m_axis_tlast          out  1      Last beat of a frame
m_axis_tdest[1:0]     out  2      Port that received the frame
m_axis_tuser[5:0]     out  6      SOF code (1:0, first beat), EOF code (3:2, last beat), CRC error (4, last beat), frame error (5, last beat)
====================  ===  =====  =================================================================

Register ring (ring_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ==================================================================
Port                 Dir  Width  Description
===================  ===  =====  ==================================================================
ring_in_data[15:0]   in   16     Ring word from the previous node
ring_in_start        in   1      High with the first word (header) of a packet
ring_out_data[15:0]  out  16     Ring word to the next node
ring_out_start       out  1      High with the header of a packet
===================  ===  =====  ==================================================================

Words
-----

A transmission word is 32 bits, bytes 0 to 3 in bits 7:0 to 31:24, byte 0 first on the line. An ordered set has K28.5 (0xBC) with its control flag in byte 0 and data bytes with clear flags in bytes 1 to 3. A data word has all four flags clear. The block recognizes these ordered sets (values as 32-bit words, byte 0 in the low byte):

=========  ============  ==========================================
Name       Value         Use
=========  ============  ==========================================
IDLE       0xB5B595BC    Fill word
ARB(ff)    0xFFFF94BC    Fill word, chosen by configuration
R_RDY      0x4A4A95BC    Receiver ready, one credit returned
BB_SCs     0x969695BC    Credit recovery, frames sent
BB_SCr     0xD6D695BC    Credit recovery, R_RDYs sent
SOFi3      0x5656B5BC    Start of frame, code 0
SOFn3      0x3636B5BC    Start of frame, code 1
SOFi2      0x5555B5BC    Start of frame, code 2
SOFn2      0x3535B5BC    Start of frame, code 3
EOFn       0xD5D595BC    End of frame, code 0
EOFt       0x757595BC    End of frame, code 1
EOFni      0xD5D58ABC    End of frame, code 2
EOFa       0xF5F595BC    End of frame, code 3 (abort)
LR         0x49BF49BC    Link reset
LRR        0x49BF35BC    Link reset response
NOS        0x45BF55BC    Not operational
OLS        0x558A35BC    Offline
=========  ============  ==========================================

The receiver also accepts an EOF whose byte 1 carries the other running disparity (0xB5 for 0x95, 0xAA for 0x8A). The transmitter always sends the values in the table. On the 64-bit PCS buses the earlier word of a cycle is in bits 31:0.

Frames
------

A frame on the wire is SOF, the 24-byte header, the payload (0 to 2,112 bytes, whole words), the CRC and EOF. The host buses carry the header and payload only, from 6 to 534 words. The CRC is generated on transmit and checked and removed on receive. It is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, preset to all ones, bits taken least significant first in each byte, result inverted), computed over the header and payload bytes in line order, and sent least significant byte first in the word that precedes EOF.

On s_axis and m_axis, word i of a beat is the (8b + i)-th word of the frame for beat b. Every beat but the last is full. The last beat holds 1 to 8 words from word 0 upwards, and tkeep has a one for each byte of those words. tkeep must not have a gap and must cover whole words; the block does not check this on s_axis.

The first beat carries the SOF code and the last the EOF code in tuser. A frame of one beat carries both. On m_axis, tuser bit 4 is set on the last beat when the CRC did not match, and bit 5 when the frame ended without an EOF, ran over 534 words, was shorter than 7 words with its CRC, met a full receive FIFO, or was cut by a reset or link reset. A frame with bit 5 set has EOF code EOFa.

Host transmit rules
~~~~~~~~~~~~~~~~~~~

* s_axis_tdest and the SOF code are read on the first beat, and s_axis_tdest must not change within a frame.
* s_axis_room[p] is high while port p's region can take a full-size frame (134 words of 128 bits) and fewer than eight frames wait in it. A frame leaves the region only as port p takes it from txq, which the port does only under a grant given while its link is active and for credit that no other frame holds when the grant is given. No frame leaves the region ahead of credit unless LOGIN has been lowered since its grant (specification, Transmit path), and at most two frames that have not started on the line have beats outside the region (three after a core reset, see the specification, Resets), and at most 11 beats. For a port that cannot send, the bit falls once eight frames wait. The host starts a frame for port p only while the bit is high. A frame so started is always accepted in full, at one beat a cycle, whatever the credit of port p.
* The bit counts every beat accepted up to three cycles earlier. After the beat with tlast of a frame for port p, the host must wait three cycles before it starts another frame for port p. Frames for other ports may follow at once.
* s_axis_tready is low while core_rst_n is asserted and for 8 cycles after the core reset synchronizer releases (10 or 11 core_clk cycles after core_rst_n rises), and otherwise only while a beat is held for a port whose region is full, which the rules above exclude.
* Frames of one port leave on its link in the order the host sent them.

Host receive rules
~~~~~~~~~~~~~~~~~~

* Frames of one port leave in the order they were received. Frames of different ports are interleaved whole, in a round-robin over ports that have a complete frame.
* The round-robin turn is taken when the pool reader chooses a frame, ahead of m_axis. Between the reader and the pins stand the next frame, the frame being read, four pair registers, a three-beat output queue and the pin register. With m_axis stalled, one port can therefore have every frame with a beat in those registers, the frame being read and the next one chosen before a frame that another port completes later: up to seven frames of one beat, or three frames of more than eight beats.
* m_axis_tvalid, once high, stays high with the beat unchanged until it is taken.
* A frame that found no slot in the receive pool is discarded and counted in that port's discard register. It never appears on m_axis.

Partition ports (fcle_port)
---------------------------

The port partition sees the top's clocks and one PCS link. Signals on its core side are in the core_clk domain and registered in the partition, except cfg_ack, sts_rdata and flush_req, which come from lclk registers and are synchronized by the top.

==================  ======  =====  ==================================================================
Port                Dir     Width  Description
==================  ======  =====  ==================================================================
lclk64, lclk32      in      1      Link word clocks from the corner
core_clk            in      1      Core clock, already bypassed to scan_clk at the top
rx_clk              in      1      Recovered clock of this link
scan_clk            in      1      Scan clock
test_mode, scan_en  in      1      As at the top
scan_in, scan_out   in/out  4      This port's four chains
link_rst_n          in      1      Asynchronous reset of the port's lclk domain
rx_rst_n            in      1      Asynchronous reset of the port's rx_clk domain
core_srst_n         in      1      Core domain reset, synchronous to core_clk
rx_data, rx_ctrl    in      72     PCS receive bus
pcs_tx_clk          out     1      Forwarded transmit clock (the port's lclk)
tx_data, tx_ctrl    out     72     PCS transmit bus
rxq_valid           out     1      Receive beat valid
rxq_ready           in      1      Receive beat taken
rxq_data[63:0]      out     64     Two words, the earlier in bits 31:0
rxq_sof, rxq_eof    out     1      First and last beat of a frame
rxq_half            out     1      With rxq_eof: only bits 31:0 hold a word
rxq_code[1:0]       out     2      SOF code on the first beat, EOF code on any other last beat
rxq_status[1:0]     out     2      On the last beat: bit 0 CRC error, bit 1 frame error
txq_valid           in      1      Transmit beat valid
txq_ready           out     1      Transmit beat taken
txq_data[63:0]      in      64     As rxq_data
txq_sof, txq_eof    in      1      As rxq_sof, rxq_eof
txq_half            in      1      As rxq_half
txq_code[1:0]       in      2      As rxq_code
rdy_count[5:0]      in      6      Gray code of the count of R_RDYs owed to the peer, modulo 64
flush_req           out     1      The port asks the core side to flush its frames (link reset)
flush_ack           in      1      The core side has flushed the port
cfg_req             in      1      Register access request, four-phase
cfg_write           in      1      1 for a write, 0 for a read, held with cfg_req
cfg_addr[3:0]       in      4      Register offset, held with cfg_req
cfg_wdata[15:0]     in      16     Write data, held with cfg_req
cfg_ack             out     1      Access done; falls after cfg_req falls
sts_rdata[15:0]     out     16     Read data, stable while cfg_ack is high
==================  ======  =====  ==================================================================

A frame on txq is 3 to 267 beats of two words, so SOF and EOF never share a beat there. On rxq a frame closed early with a frame error can be as short as one beat, and SOF and EOF then share it. Its rxq_code then carries the SOF code, and the core side takes EOFa as the EOF code of every last beat that has rxq_status bit 1 set. A first beat that the port replaces by a closing beat because the receive FIFO is full keeps its SOF code in the same way. Every frame on m_axis therefore carries its own SOF code, and every frame with the frame error bit ends with EOFa, whatever its length. Beats of a frame need not be back to back.

The port takes the first beat of a txq frame only under a grant of its lclk side, which keeps at most two grants out whose frame has not started on the line, and only as many as the credit left when each grant was given. It takes the frame's other beats as its transmit FIFO has room. The beat after one with txq_eof, and the first beat after a core reset, count as first beats. txq_ready comes from registers alone and does not depend on txq_valid or txq_sof in the same cycle.

rxq_ready may stay low for any time. The rules for rxq are:

* Outside a reset, an rxq beat stays unchanged while rxq_valid is high and rxq_ready is low.
* When the receive FIFO is full, the port replaces the beat that meets it by a closing beat with rxq_eof, rxq_half and rxq_status bit 1, whose word is undefined. The rest of that frame is dropped.
* A frame that the port records while the FIFO is full (specification, Frame reception and CRC) reaches rxq as one beat with rxq_sof, rxq_eof, rxq_half, its SOF code in rxq_code and rxq_status bit 1, and its word is undefined. As long as the peer keeps to its credit, every frame that the port closes therefore appears on rxq, however long rxq_ready stays low.
* After core_srst_n the port can put out the rest of a frame whose first beat the core side lost, as beats without rxq_sof. The core side drops beats up to the next rxq_sof.
* link_rst_n in the middle of a received frame leaves that frame without a closing beat on rxq. The next frame starts with rxq_sof after the flush, which discards the open frame.

rdy_count changes by at most one step of its Gray sequence in any core_clk cycle. The partition samples it through a two-flop synchronizer.

flush_req and flush_ack form a four-phase handshake. flush_req rises when the port starts a link reset, once flush_ack is low and the receive FIFO is empty. The core side then discards every frame of this port in the receive pool that has not started on m_axis, cancels their owed R_RDYs, waits until this port's frame on m_axis has ended, and raises flush_ack. It does not wait for a frame that it has started on txq, because the port can hold txq_ready low in such a frame until the link is active again. It goes on moving that frame while the handshake runs. rdy_count does not change while flush_ack is high. The port lowers flush_req once it has seen flush_ack and set its count of R_RDYs sent equal to rdy_count, and the core side then lowers flush_ack.

Until the handshake has ended the port sends LR or LRR, never a fill word, so the peer stays in its link reset while the core side still discards this port's frames. A core reset during a link reset voids a finished handshake, and the port runs it again before it sends IDLE (specification, Link reset).

cfg_req, cfg_write, cfg_addr and cfg_wdata are held from the rise of cfg_req until cfg_ack rises. cfg_req then falls, and the next request may rise only after cfg_ack has fallen. While the port sees its core side in reset it ignores cfg_req and holds cfg_ack low.

Register ring
-------------

The ring carries packets of two 16-bit words, a header and a data word, one word a ring_clk cycle. ring_in_start is high with the header. The node copies every word to its output one cycle later, changed as below. Words between packets are passed on unchanged.

======  ======  ==================================================================
Word    Bits    Field
======  ======  ==================================================================
header  15:14   Operation: 0 none, 1 write, 2 read, 3 done
header  13:8    Hop count
header  7:0     Register address
data    15:0    Write data, or the read result
======  ======  ==================================================================

A node passes a write or read with a non-zero hop count on with the count decreased by one. A write or read that reaches this node with a hop count of zero is carried out, and the packet leaves with operation 3 and, for a read, the register's value in the data word. A write that the node can't take (see the collision table) leaves unchanged, with operation 1 and hop count 0, so the master sees that it was not done. A write to a read-only register or to an unused address is reported done (operation 3) and changes nothing. Operations 0 and 3 pass unchanged.

A read is answered from the ring domain's copy of the register, without waiting for the register's own domain. Writes are taken into the copy at once and reach the register's own domain later. The node queues up to four writes for each port, so writes to one port take effect in the order they were taken, and a port that does not answer holds up no other port's writes. Status registers are copied into the ring domain continuously, each at least once every 2 microseconds. A port's copies keep their last values while a write to that port waits in the node, and through a core reset or the port's link_rst_n. A 32-bit counter is read as two registers. A read of its low half takes a new sample of all 32 bits. A read of its high half returns the upper bits of that sample.

Register map
~~~~~~~~~~~~

Top registers, at ring addresses 0x00 to 0x0F:

=======  ==========  ====  ======================================================  ==========
Address  Name        Type  Fields                                                  Reset
=======  ==========  ====  ======================================================  ==========
0x00     ID          RO    Block identifier 0xFC1E                                 0xFC1E
0x01     POOL        RO    7:4 free reserve slots, 3:0 free slots                  0x3F
0x04+p   DISCARDS_p  RO    Frames of port p discarded for lack of a slot, wraps    0
=======  ==========  ====  ======================================================  ==========

Port p's registers, at ring address 0x10 x (p + 1) plus the offset below. Every field lives in the port's lclk domain. link_rst_n[p] resets CTRL, LOGIN and the counters (TX_FRAMES to LINK_RESETS), and no other reset clears them. Within 2 us of the end of link_rst_n[p] the ring copies follow the live registers again, so CTRL and LOGIN read their reset values unless a ring write to port p still waits. Such a write takes effect in the port, and the copy keeps the written value.

======  ===============  ====  ===========================================================  =======
Offset  Name             Type  Fields                                                       Reset
======  ===============  ====  ===========================================================  =======
0x0     CTRL             RW    0 port enable, 1 speed (0 64GFC, 1 32GFC), 2 fill word       0x0000
                               (0 IDLE, 1 ARB(ff)), 3 link reset request (write 1, reads
                               0), 7:4 BB_SC_N (0 turns credit recovery off)
0x1     LOGIN            RW    7:0 transmit login credit (BB_Credit), 1 to 255, written     0x0003
                               at any time. Grants given before a lower value is written
                               stay valid (specification, Transmit path)
0x2     LINK             RO    2:0 link state, 3 word lock, 4 speed in use, 15:8 credit     0x0300
                               available to transmit (LOGIN less BB_Credit_CNT, in every
                               link state; 0x0308 once the word lock is held)
0x3     CREDIT           RO    7:0 BB_Credit_CNT, 15:8 R_RDYs owed and not yet sent          0x0000
0x4     TX_FRAMES_L      RO    SOFs sent, cut frames included, bits 15:0                    0
0x5     TX_FRAMES_H      RO    SOFs sent, bits 31:16                                        0
0x6     RX_FRAMES_L      RO    Frames passed to the core, errored ones included, 15:0       0
0x7     RX_FRAMES_H      RO    Frames received, bits 31:16                                  0
0x8     CRC_ERRORS       RO    Frames received with a CRC error, wraps                      0
0x9     FRAME_ERRORS     RO    Frames closed with the frame error bit, wraps                0
0xA     CREDIT_RESTORED  RO    R_RDYs found lost by BB_SCr, wraps                           0
0xB     RRDY_RESENT      RO    R_RDYs sent for frames lost, found by BB_SCs, wraps          0
0xC     LINK_RESETS      RO    Link resets completed, wraps                                 0
======  ===============  ====  ===========================================================  =======

Link states: 0 offline, 1 sending LR, 2 LR received, 3 LRR received, 4 active, 5 waiting for the core to flush.

Where requests meet
-------------------

=========================================================  ===================================================================
Case                                                       Outcome
=========================================================  ===================================================================
Ring write and ring read of one register                   Packets are served in ring order. A read after the write returns the written value, even before it reaches the register's own domain.
Ring writes to one port faster than the port takes them    Up to four writes to that port wait in order. A fifth to that port leaves the node not done (operation 1, hop 0). Writes to the other ports are taken as usual.
Ring write while the target domain is in reset             The write stays queued until the domain leaves reset, then takes effect after any earlier write to the same port. The copy keeps the written value. A port's link_rst_n holds up no write to another port.
Ring read during a core reset                              The copy is returned. A core reset changes no copy and no port configuration.
Ring read of a status register while it counts             The read returns the last copy, at most 2 us old.
Software link reset request while a link reset runs        The request is taken as part of the running link reset.
Two slots freed in one core cycle                          Each owes its R_RDY, and rdy_count advances one step a cycle until both are counted.
Frame completes and its port's slot frees in one cycle     Both R_RDYs are owed and counted one a cycle.
Frame start (SOF) and credit return (R_RDY) in one cycle   The SOF needs credit as counted at the start of the cycle. The R_RDYs come off that count, never below zero, and the SOF is added after them.
Two R_RDYs in one lclk cycle                               Both are counted.
BB_SCr and R_RDY in one lclk cycle                         Line order: an R_RDY ahead of BB_SCr closes the interval, one after it opens the next.
BB_SCs and a received SOF in one lclk cycle                Line order, as for BB_SCr and R_RDY.
Speed change while frames flow                             The mux stops lclk for a few cycles and restarts it at the new rate. Logic on lclk pauses, so no word is lost or repeated at the port. The PCS follows the change on its own.
Speed change while a previous change runs                  The mux completes the first change and then follows the new value.
s_axis frame for a port whose region is short of room      Not possible under the host rules. If it happens, tready falls until room frees, which stalls every port.
m_axis stalled while a port's frames fill the pool         Frames that find no slot are discarded and counted. Each still owes its R_RDY.
Core reset while a frame is on m_axis                      m_axis_tvalid falls at once. The frame is lost, and the peer's credit is restored by the link reset that follows.
LR from the peer while the port's frame is held on m_axis  The port sends LRR and stays in LR_RX until the frame has left and the flush has ended. It sends fill only then, so the peer sends no frame before.
Core reset in LR_RX after the port sent LRR                The flush runs again, and the port stays in LR_RX, sending LRR, until it ends.
Frames waiting when the port enters ACTIVE                 The first of them leaves once the port is active. Its SOF follows at least twelve fill words after the entry, from LR_RX or LRR_RX (specification, First frame after a link reset).
link_rst_n while frames wait for a port that cannot send   The frames stay in the region and leave in order once the port is enabled and active again. Only the frame being sent and the frames that the port had taken from txq but not started are lost (at most two, three after a core reset; specification, Resets).
Core reset after the port has entered LRR_RX               Before its IDLE has gone out the port sends LRR until it has flushed again, then IDLE, and goes to ACTIVE on the peer's fill. Once IDLE has gone out it starts over from LR_TX, and the peer runs one more link reset. Frames from the peer before the port is active are dropped, and the flush restores their credit.
rx_clk reset or a store run dry during a link reset        The elastic store makes up error words, never IDLE, so the link reset goes on until the peer's own IDLE arrives.
=========================================================  ===================================================================
