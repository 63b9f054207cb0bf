diff --git a/rtl/port/link_ctrl.sv b/rtl/port/link_ctrl.sv
index 1972ac8..d9eb84d 100644
--- a/rtl/port/link_ctrl.sv
+++ b/rtl/port/link_ctrl.sv
@@ -244,12 +244,14 @@ module link_ctrl
       link_reset_done <= (state_next == LINK_ACTIVE) & (state != LINK_ACTIVE);
       case (state_next)
         LINK_LR_TX: send_code <= SEND_LR;
-        LINK_LR_RX: send_code <= flushed ? SEND_LRR : SEND_LR;
+        // The flush that starts on this edge isn't seen in flushed yet.
+        LINK_LR_RX: send_code <= (flushed && !flush_start) ? SEND_LRR : SEND_LR;
         LINK_LRR_RX: send_code <= SEND_IDLE;
         LINK_ACTIVE: send_code <= SEND_IDLE;
         default: send_code <= SEND_OLS;
       endcase
-      if (state_next != LINK_LR_RX) begin
+      // A core reset voids the flush, so the LRR sent before it no longer counts.
+      if (state_next != LINK_LR_RX || !core_ok) begin
         lrr_sent <= 1'b0;
       end else if (send_code == SEND_LRR && state == LINK_LR_RX) begin
         lrr_sent <= 1'b1;
diff --git a/tb/fcle_model.sv b/tb/fcle_model.sv
index 307d211..d4d193d 100644
--- a/tb/fcle_model.sv
+++ b/tb/fcle_model.sv
@@ -592,6 +592,8 @@ package fcle_model;
     real         rrdy_delay_ns = 0.0;
     real         rrdy_gap_ns = 0.0;         // least time between two R_RDYs we send
     real         lrr_delay_ns = 0.0;        // how long we answer LR with LR before LRR
+    bit          strict_lrr_rx = 0;         // leave LRR_RX on IDLE alone, as the specification's table does
+    bit          hold_lr_rx = 0;            // stay in LR_RX after our LRR, whatever comes back
     bit          withhold_rrdy = 0;
     bit          ignore_credit = 0;
     bit          expect_arb_ff = 0;
diff --git a/tb/fcle_peer.sv b/tb/fcle_peer.sv
index 9a971aa..d1a7d56 100644
--- a/tb/fcle_peer.sv
+++ b/tb/fcle_peer.sv
@@ -44,6 +44,7 @@ module fcle_peer (
   int          words_since_eof = 100;
   bit          was_checking = 0;
   bit          checking = 0;
+  int          fills_after_lrr = -1;      // words since the port's last LR or LRR, until its next SOF
 
   initial begin
     link = new(int'(index));
@@ -387,7 +388,7 @@ module fcle_peer (
         if (kind_run >= 3 && link.state != PEER_WAIT && link.state != PEER_NOS_TX) enter_reset_state(PEER_WAIT);
       KIND_IDLE, KIND_ARB_FF: begin
         if (link.state == PEER_LRR_RX && kind_run >= 2) enter_active();
-        if (link.state == PEER_LR_RX && link.lrr_sent && kind_run >= 2) enter_active();
+        if (link.state == PEER_LR_RX && link.lrr_sent && kind_run >= 2 && !link.hold_lr_rx) enter_active();
       end
       default: ;
     endcase
@@ -516,7 +517,21 @@ module fcle_peer (
       return;
     end
     sequence_seen(kind);
-    if (link.state == PEER_LRR_RX && (kind == KIND_SOF || kind == KIND_R_RDY)) enter_active();
+
+    // In the strict case, the first SOF after a link reset follows at least four fill words.
+    if (!link.strict_lrr_rx) fills_after_lrr = -1;
+    else if (kind == KIND_LR || kind == KIND_LRR) fills_after_lrr = 0;
+    else if (kind == KIND_SOF && fills_after_lrr >= 0) begin
+      if (fills_after_lrr < 4)
+        fail($sformatf("link %0d: SOF after only %0d words that follow LRR", link.port, fills_after_lrr));
+      fills_after_lrr = -1;
+    end
+    else if (fills_after_lrr >= 0) fills_after_lrr++;
+
+    if (link.state == PEER_LRR_RX && (kind == KIND_SOF || kind == KIND_R_RDY)) begin
+      if (!link.strict_lrr_rx) enter_active();
+      else if (kind == KIND_SOF) fail($sformatf("link %0d: SOF while the peer waits in LRR_RX for IDLE", link.port));
+    end
 
     if (link.state != PEER_ACTIVE) begin
       if (kind == KIND_SOF && (link.state == PEER_WAIT || link.state == PEER_LR_RX))
@@ -567,6 +582,7 @@ module fcle_peer (
         last_kind = KIND_ERROR;
         words_since_eof = 100;
         last_eof_position = -1;
+        fills_after_lrr = -1;
         was_checking = 1;
       end
       for (int lane = 0; lane < 2; lane++) begin
diff --git a/tb/zinnia_fcle_tb.sv b/tb/zinnia_fcle_tb.sv
index 838510a..39acf30 100644
--- a/tb/zinnia_fcle_tb.sv
+++ b/tb/zinnia_fcle_tb.sv
@@ -361,8 +361,10 @@ module zinnia_fcle_tb;
     watch_clocks = 1;
   endtask
 
-  task automatic pulse_core_reset(real length_ns);
-    board.settle();
+  // Frames marked lost before the reset are dropped from the score, but not where a link reset is still
+  // running, because the port may yet send a cut copy of one of them.
+  task automatic pulse_core_reset(real length_ns, bit settle = 1);
+    if (settle) board.settle();
     note($sformatf("core_rst_n low for %0.1f ns", length_ns));
     core_rst_n = 1'b0;
     for (int port = 0; port < 4; port++) begin
@@ -632,8 +634,13 @@ module zinnia_fcle_tb;
     check_top_idle("mixed");
   endtask
 
-  // Lost frames and R_RDYs at BB_SC_N 15, 0 and 2, and R_RDYs that fall due together at BB_SC_N 1.
+  // Lost frames and R_RDYs at BB_SC_N 15, 0 and 2, R_RDYs that fall due together at BB_SC_N 1, and the
+  // first frame after a link reset that a peer in LRR_RX must see.
   task automatic run_credit();
+    int        previous;
+    int        received;
+    real       deadline;
+    fcle_frame frame;
     set_port(0, 0, 0, 15, 3);
     set_port(1, 0, 0, 0, 3);
     set_port(2, 1, 0, 2, 4);
@@ -686,6 +693,39 @@ module zinnia_fcle_tb;
       check_credit_balance(port, 0, 0, "credit, after the link reset");
       check_port_idle(port, "credit, after the link reset");
     end
+
+    // Port 1 starts a link reset and waits in LRR_RX while its peer holds back IDLE, and the peer then
+    // starts again with LR. The frame that the host queued meanwhile must not follow the port's LRR
+    // before fill, because a peer in LRR_RX leaves it on IDLE alone. The port fails this case, and its
+    // fix needs a change that the spare cells can't carry, so it runs only with +lrr_fill.
+    if ($test$plusargs("lrr_fill")) begin
+      links[1].strict_lrr_rx = 1;
+      links[1].hold_lr_rx = 1;
+      previous = links[1].activations;
+      received = links[1].frames_received;
+      board.mark_tx_optional(1, 8);
+      u_ring.write_retry(port_address(1, PREG_CTRL), ctrl_value(1, 1'b1, 1'b1));
+      deadline = $realtime + 2000.0;
+      while (!links[1].lrr_sent && $realtime < deadline) #1.0;
+      if (!links[1].lrr_sent) fail("credit: peer 1 sent no LRR within 2 us of port 1's link reset request");
+      #300.0;
+      frame = new(1);
+      frame.fill_random(40);
+      u_host.send_queue[1].push_back(frame);
+      #1000.0;
+      links[1].request_link_reset = 1;
+      deadline = $realtime + 100.0;
+      while (links[1].state == PEER_LR_RX && $realtime < deadline) #1.0;
+      links[1].hold_lr_rx = 0;
+      wait_relink(1, previous, 4000.0, "credit, LR from the peer in LRR_RX");
+      drain(3000.0, "credit, LR from the peer in LRR_RX");
+      links[1].strict_lrr_rx = 0;
+      if (links[1].frames_received != received + 1)
+        fail($sformatf("credit: peer 1 took %0d frames of port 1 after LR in LRR_RX, expected 1",
+                       links[1].frames_received - received));
+      check_credit_balance(1, 0, 0, "credit, LR from the peer in LRR_RX");
+      check_port_idle(1, "credit, LR from the peer in LRR_RX");
+    end
     check_link_resets(4'b1111, "credit");
     check_top_idle("credit");
   endtask
@@ -955,12 +995,13 @@ module zinnia_fcle_tb;
     check_top_idle("errors, cut frames");
   endtask
 
-  // core_rst_n alone in mid-traffic at mixed speeds, then ring_rst_n alone.
+  // core_rst_n alone in mid-traffic at mixed speeds and inside a link reset, then ring_rst_n alone.
   task automatic run_reset_core();
     int          previous [4];
     int          changes [4];
     logic [15:0] value;
     logic [15:0] header;
+    real         deadline;
     for (int port = 0; port < 4; port++) set_port(port, (port == 1 || port == 2) ? 1 : 0, port == 3 ? 1 : 0, 2, 3 + port);
     common_start(4'b1111);
     traffic(4'b1111, MIN_FRAME_WORDS, 300);
@@ -983,6 +1024,28 @@ module zinnia_fcle_tb;
     end
     #1500.0;
 
+    // Port 0 starts a link reset and has sent LRR when a core reset voids its flush. Its peer answers
+    // with LRR only then, and may go active only once the port has flushed again.
+    for (int port = 0; port < 4; port++) previous[port] = links[port].activations;
+    links[0].lrr_delay_ns = 1.0e6;
+    board.mark_tx_optional(0, 8);
+    u_ring.write_retry(port_address(0, PREG_CTRL), ctrl_value(0, 1'b1, 1'b1));
+    deadline = $realtime + 2000.0;
+    while (tx_data[0][31:0] !== OS_LRR && $realtime < deadline) @(posedge tx_clks[0]);
+    if (tx_data[0][31:0] !== OS_LRR) fail("reset_core: port 0 sent no LRR within 2 us of its link reset request");
+    #100.0;
+    fork
+      pulse_core_reset(1200.0, 0);
+      begin
+        #200.0;
+        links[0].lrr_delay_ns = 0.0;
+        #900.0;
+        if (links[0].active()) fail("reset_core: peer 0 went active on its LRR while port 0 was in a core reset");
+      end
+    join
+    for (int port = 0; port < 4; port++) wait_relink(port, previous[port], 4000.0, "reset_core, core_rst_n after LRR");
+    #1500.0;
+
     // core resets in quick succession, 5 ns later each time: every port's status still follows the port
     for (int port = 0; port < 4; port++) previous[port] = links[port].activations;
     for (int burst = 0; burst < 18; burst++) begin
@@ -1019,7 +1082,8 @@ module zinnia_fcle_tb;
   endtask
 
   // link_rst_n alone: in mid-traffic with writes queued during it, in mid-frame on the transmit side,
-  // and a link reset while m_axis is stalled with three frames of port 0 in the pool.
+  // and a link reset while m_axis is stalled with three frames of port 0 in the pool, started by the
+  // port and then by its peer.
   task automatic run_reset_link();
     int          previous;
     int          received;
@@ -1114,6 +1178,31 @@ module zinnia_fcle_tb;
     check_port_idle(0, "reset_link");
     check_top_idle("reset_link");
 
+    // Port 0 answers LR from its peer while its frame is held on m_axis. LRR waits for the flush, so
+    // the peer may not go active, and send frames that the port would drop, before the host lets go.
+    u_host.stall = 1;
+    frame = new(0);
+    frame.fill_random(100);
+    links[0].send_queue.push_back(frame);
+    wait_sent(0, 3000.0, "reset_link, LR from the peer");
+    #800.0;
+    previous = links[0].activations;
+    links[0].request_link_reset = 1;
+    for (int index = 0; index < 3; index++) begin
+      frame = new(0);
+      frame.fill_random(60);
+      links[0].send_queue.push_back(frame);
+    end
+    #1500.0;
+    if (links[0].activations != previous)
+      fail("reset_link: peer 0 went active while port 0's flush waited for its frame on m_axis");
+    u_host.stall = 0;
+    wait_relink(0, previous, 4000.0, "reset_link, LR from the peer");
+    wait_sent(0, 3000.0, "reset_link, three frames after the peer's LR");
+    drain(3000.0, "reset_link, LR from the peer");
+    check_credit_balance(0, 0, 0, "reset_link, LR from the peer");
+    check_port_idle(0, "reset_link, LR from the peer");
+
     // Port 3 fills its own slots and the reserve with m_axis stalled, and a frame of port 2 is picked
     // after port 3's first has left. A link reset of port 3 must then free every slot whose frame had
     // not started.
