diff --git a/rtl/port/rx_crc_check.sv b/rtl/port/rx_crc_check.sv
index ebddebc..0d0f90f 100644
--- a/rtl/port/rx_crc_check.sv
+++ b/rtl/port/rx_crc_check.sv
@@ -363,9 +363,10 @@ module rx_crc_check
 
   // OUTPUT BEAT
   // A beat is written when out_valid is high and the FIFO is not full. A beat that
-  // meets a full FIFO is replaced in place by a closing beat (EOFa, frame error),
-  // which waits for room, and the rest of that frame is discarded. A frame whose
-  // first beat arrives while a closing beat still waits is discarded whole.
+  // meets a full FIFO is replaced in place by a closing beat (frame error, and EOFa
+  // unless it is the frame's first beat, which keeps its SOF code), which waits for
+  // room, and the rest of that frame is discarded. A frame whose first beat arrives
+  // while a closing beat still waits is discarded whole.
   logic        out_valid;
   logic [63:0] out_data;
   logic        out_sof;
@@ -381,7 +382,9 @@ module rx_crc_check
 
   assign dropped = out_valid & fifo_full;
   assign take = emit & !dropping & !dropped;
-  assign emit_code = !held_last ? held_sof_code : (held_error ? EOF_A : held_eof_code);
+  // A first beat carries the SOF code even when it also closes the frame. The
+  // top takes EOFa for any last beat with the frame error bit.
+  assign emit_code = (held_first | !held_last) ? held_sof_code : (held_error ? EOF_A : held_eof_code);
   assign emit_status = {held_last & held_error, held_last & held_check & (crc_q != RESIDUE)};
 
   always_ff @(posedge clk) begin
@@ -403,7 +406,9 @@ module rx_crc_check
       if (dropped) begin
         out_eof <= 1'b1;
         out_half <= 1'b1;
-        out_code <= EOF_A;
+        if (!out_sof) begin
+          out_code <= EOF_A;
+        end
         out_status <= 2'b10;
       end else if (take) begin
         out_valid <= 1'b1;
diff --git a/rtl/top/pool_writer.sv b/rtl/top/pool_writer.sv
index 1243a68..471fc26 100644
--- a/rtl/top/pool_writer.sv
+++ b/rtl/top/pool_writer.sv
@@ -249,11 +249,11 @@ module pool_writer (
   always_ff @(posedge core_clk) begin
     if (take_beat) begin
       entry_data[tail][tail_beats] <= rxq_data;
-      entry_pair[tail] <= entry_index[1:0];
+      entry_pair[tail] <= rxq_sof ? 2'd0 : entry_index[1:0];   // entry_index clears on this beat
       entry_odd[tail] <= tail_beats[1];
       entry_last[tail] <= rxq_eof;
       entry_length[tail] <= length_so_far;
-      entry_eof[tail] <= rxq_code;
+      entry_eof[tail] <= rxq_status[1] ? fcle_pkg::EOF_A : rxq_code;
       entry_status[tail] <= rxq_status;
     end
     if (close) begin
diff --git a/tb/fcle_model.sv b/tb/fcle_model.sv
index 2a9fc82..307d211 100644
--- a/tb/fcle_model.sv
+++ b/tb/fcle_model.sv
@@ -7,13 +7,15 @@ package fcle_model;
   int unsigned error_count = 0;
   int unsigned error_limit = 25;
   bit          finishing = 0;
+  string       first_error = "";
 
   function automatic void fail(string message);
     error_count++;
+    if (error_count == 1) first_error = message;
     $display("ERROR %0.3f ns: %s", $realtime, message);
     if (error_count >= error_limit && !finishing) begin
       finishing = 1;
-      $display("BENCH FAIL (%0d errors, stopped early)", error_count);
+      $display("BENCH FAIL (%0d errors, stopped early, first: %s)", error_count, first_error);
       $finish;
     end
   endfunction
@@ -111,7 +113,8 @@ package fcle_model;
     logic [1:0]  eof_code;
     bit          crc_error;
     bit          frame_error;
-    bit          optional;                  // may be lost to a reset or a link reset
+    bit          optional;                  // may be lost to a reset, a link reset or a full receive FIFO
+    int          delivered_words;           // words it had on m_axis, -1 before it arrived
     int          port;
     int          id;
     real         time_ns;
@@ -127,6 +130,7 @@ package fcle_model;
       crc_error = 0;
       frame_error = 0;
       optional = 0;
+      delivered_words = -1;
       time_ns = $realtime;
     endfunction
 
@@ -156,11 +160,13 @@ package fcle_model;
                        words.size(), sof_code, eof_code, frame_error, crc_error, optional ? ", optional" : "");
     endfunction
 
-    // A frame that was cut keeps a prefix of the words, perhaps with the CRC word.
-    function bit has_prefix(fcle_frame cut);
+    // A frame that was cut keeps a prefix of the words, perhaps with the CRC word, and perhaps a last word
+    // of no meaning.
+    function bit has_prefix(fcle_frame cut, bit last_free = 0);
       logic [31:0] crc_value = crc();
       if (cut.words.size() > words.size() + 1) return 0;
       foreach (cut.words[index]) begin
+        if (last_free && index == cut.words.size() - 1) break;
         if (index < words.size()) begin
           if (cut.words[index] !== words[index]) return 0;
         end
@@ -423,9 +429,11 @@ package fcle_model;
       return count;
     endfunction
 
-    // Received on m_axis.
+    // Received on m_axis. A frame that matches an expected one in all but its SOF code is reported as
+    // such, also when the expected frame was optional and is passed over as lost.
     function void check_rx(int port, fcle_frame got);
       fcle_frame expected;
+      fcle_frame other_sof;
       if (got.frame_error && got.eof_code == EOF_A && cut_tail(port, got)) return;
       if (got.crc_error) rx_crc_errors[port]++;
       if (got.frame_error) rx_frame_errors[port]++;
@@ -434,22 +442,30 @@ package fcle_model;
       while (rx_expected[port].size() > 0) begin
         expected = rx_expected[port].pop_front();
         if (rx_matches(expected, got)) begin
+          expected.delivered_words = got.length();
           rx_delivered[port]++;
           rx_words[port] += got.words.size();
           return;
         end
-        if (!expected.optional) begin
-          fail($sformatf("m_axis port %0d: got %s, expected %s (first difference at word %0d)", port,
-                         got.describe(), expected.describe(), expected.first_difference(got)));
-          return;
-        end
+        if (other_sof == null && rx_matches(expected, got, 1)) other_sof = expected;
+        if (!expected.optional) break;
         rx_lost[port]++;
       end
-      fail($sformatf("m_axis port %0d: unexpected %s", port, got.describe()));
-    endfunction
-
-    // A reset can close a frame after its head was lost and pass the tail on before the flush.
+      if (other_sof != null)
+        fail($sformatf("m_axis port %0d: SOF code %0d on %s, expected SOF code %0d of %s", port, got.sof_code,
+                       got.describe(), other_sof.sof_code, other_sof.describe()));
+      else if (expected != null && !expected.optional)
+        fail($sformatf("m_axis port %0d: got %s, expected %s (first difference at word %0d)", port,
+                       got.describe(), expected.describe(), expected.first_difference(got)));
+      else
+        fail($sformatf("m_axis port %0d: unexpected %s", port, got.describe()));
+    endfunction
+
+    // A reset can close a frame after its head was lost and pass the tail on before the flush. Such a
+    // fragment has no SOF code of its own. One word of no meaning tells nothing, so a frame without a
+    // whole beat is never taken for a fragment and must match a frame by its SOF code.
     function bit cut_tail(int port, fcle_frame got);
+      if (got.length() < 2) return 0;
       foreach (rx_expected[port][index]) begin
         if (!rx_expected[port][index].optional) break;
         if (rx_expected[port][index].has_prefix(got)) return 0;
@@ -461,13 +477,18 @@ package fcle_model;
       return 0;
     endfunction
 
-    function bit rx_matches(fcle_frame expected, fcle_frame got);
-      // A frame cut right after its SOF is one beat on rxq, whose single code field holds the EOF code, so
-      // its SOF code is not kept. m_axis can't carry an empty frame, and it comes with one word of no meaning.
-      if (expected.length() == 0) return got.frame_error && got.eof_code == EOF_A && got.length() <= 1;
-      if (got.sof_code != expected.sof_code) return 0;
-      if (expected.frame_error || (got.frame_error && expected.optional))
-        return got.frame_error && got.eof_code == EOF_A && expected.has_prefix(got);
+    // Every frame keeps its SOF code, however early it was cut. A frame cut before its second word has
+    // no whole beat and comes as one word of no meaning, since m_axis can't carry an empty frame. A beat
+    // that met a full receive FIFO is replaced by a closing beat, whose one word has no meaning either.
+    function bit rx_matches(fcle_frame expected, fcle_frame got, bit any_sof = 0);
+      bit could_cut = expected.frame_error || (got.frame_error && expected.optional);
+      if (!any_sof && got.sof_code != expected.sof_code) return 0;
+      if (could_cut) begin
+        if (!got.frame_error || got.eof_code != EOF_A) return 0;
+        if (got.length() == 1 && (expected.optional || expected.length() < 2)) return 1;
+        if (expected.has_prefix(got)) return 1;
+        return expected.optional && got.length() % 2 == 1 && expected.has_prefix(got, 1);
+      end
       if (got.frame_error) return 0;
       if (got.eof_code != expected.eof_code || got.crc_error != expected.crc_error) return 0;
       if (got.words.size() != expected.words.size()) return 0;
@@ -549,6 +570,7 @@ package fcle_model;
   // LINK PARTNER
   // Settings, state and counts of the peer of one port, shared by the peer module and the tests.
   typedef enum int {PEER_WAIT, PEER_LR_TX, PEER_LR_RX, PEER_LRR_RX, PEER_ACTIVE, PEER_NOS_TX} peer_state_t;
+  typedef enum int {CUT_SYNC, CUT_NOS, CUT_OLS, CUT_LR} cut_cause_t;
 
   class fcle_link;
     int          port;
@@ -590,6 +612,10 @@ package fcle_model;
     bit          error_words = 0;           // three error words in every four in place of fill
     int          error_lane = 0;            // word of the cycle that carries the first of them
     bit          rrdy_flood = 0;            // R_RDYs in place of fill while set, most of them not owed
+    int          cut_frames = 0;            // queued frames that end after cut_words words
+    int          cut_words = 0;
+    cut_cause_t  cut_cause = CUT_SYNC;      // what takes the place of the next word
+    bit          lossy = 0;                 // frames we send may be lost or cut on the way in
     fcle_frame   send_queue[$];
 
     // STATE
@@ -604,6 +630,7 @@ package fcle_model;
     bit          lrr_sent = 0;
     bit          sending_frame = 0;
     bit          receiving_frame = 0;
+    real         sof_ns = 0.0;              // the latest SOF we sent
 
     // COUNTS
     int          frames_sent = 0;
diff --git a/tb/fcle_peer.sv b/tb/fcle_peer.sv
index 20d81c0..9a971aa 100644
--- a/tb/fcle_peer.sv
+++ b/tb/fcle_peer.sv
@@ -21,6 +21,7 @@ module fcle_peer (
   bit          sending_bad_crc = 0;
   bit          sending_no_eof = 0;
   bit          sending_cut = 0;
+  int          sending_cut_words = -1;
   bit          nos_sent = 0;              // no frame until the link reset that a lone NOS asked for
   int          lane_now = 0;
   int          fills_in_row = 0;
@@ -117,7 +118,7 @@ module fcle_peer (
     end
     sending.port = link.port;
     sending.time_ns = $realtime;
-    sending.optional = 0;
+    sending.optional = link.lossy;
     send_position = 1;
     sending_dropped = link.drop_frames > 0;
     sending_bad_crc = !sending_dropped && link.corrupt_crcs > 0;
@@ -125,8 +126,16 @@ module fcle_peer (
     if (sending_dropped) link.drop_frames--;
     if (sending_bad_crc) link.corrupt_crcs--;
     if (sending_no_eof) link.lose_eofs--;
+    sending_cut_words = -1;
+    if (queued && link.cut_frames > 0 && !sending_dropped && !sending_bad_crc && !sending_no_eof) begin
+      link.cut_frames--;
+      sending_cut_words = link.cut_words;
+      while (sending.length() > link.cut_words) void'(sending.words.pop_back());
+    end
     sending.crc_error = sending_bad_crc;
-    sending.frame_error = sending_no_eof || sending.length() > MAX_FRAME_WORDS || sending.length() < MIN_FRAME_WORDS;
+    sending.frame_error = sending_no_eof || sending_cut_words >= 0 || sending.length() > MAX_FRAME_WORDS
+                          || sending.length() < MIN_FRAME_WORDS;
+    link.sof_ns = $realtime;
     if (link.own.frame_sent()) begin
       link.pending_bbscs++;
       // SOF in word 0 and BB_SCs in word 1 of one cycle
@@ -168,7 +177,38 @@ module fcle_peer (
     return OS_R_RDY;
   endfunction
 
+  // The word after the last one kept, in place of the CRC. Three error words in a row lose word lock,
+  // which the fill after them brings back without a link reset.
+  function automatic void cut_frame(output logic [31:0] word, output bit ordered_set);
+    sending = null;
+    sending_cut_words = -1;
+    link.sending_frame = 0;
+    fills_in_row = 0;
+    ordered_set = 1;
+    case (link.cut_cause)
+      CUT_SYNC: begin
+        word = 32'hFEBCFEBC;
+        error_word = 1;
+        error_position = 1;
+      end
+      CUT_NOS, CUT_OLS: begin
+        word = link.cut_cause == CUT_NOS ? OS_NOS : OS_OLS;
+        nos_sent = 1;
+        board.mark_rx_optional(link.port);
+        board.mark_tx_optional(link.port, 8);
+      end
+      default: begin
+        word = OS_LR;
+        enter_reset_state(PEER_LR_TX);
+      end
+    endcase
+  endfunction
+
   function automatic void frame_word(output logic [31:0] word, output bit ordered_set);
+    if (sending_cut_words >= 0 && send_position > sending_cut_words) begin
+      cut_frame(word, ordered_set);
+      return;
+    end
     if (sending_cut) begin
       word = OS_BB_SCS;
       ordered_set = 1;
diff --git a/tb/zinnia_fcle_tb.sv b/tb/zinnia_fcle_tb.sv
index 46b6dd0..838510a 100644
--- a/tb/zinnia_fcle_tb.sv
+++ b/tb/zinnia_fcle_tb.sv
@@ -843,6 +843,116 @@ module zinnia_fcle_tb;
     u_host.stall = 0;
     drain(3000.0, "errors, overrun");
     check_top_idle("errors, overrun");
+    run_cut_frames();
+  endtask
+
+  // FRAMES CUT SHORT
+  // Each frame sent here is cut after zero, one or two words, or meets a full receive FIFO, and must keep
+  // its SOF code on m_axis. SOF codes 0 to 2 only, since a lost one shows as 3.
+  fcle_frame cut_sent[$];
+  string     cut_labels[$];
+
+  function automatic fcle_frame cut_frame(int port, int words, int length, string label);
+    fcle_frame frame = new(port);
+    frame.fill_random(length);
+    frame.sof_code = 2'((port + words + cut_sent.size()) % 3);
+    links[port].send_queue.push_back(frame);
+    cut_sent.push_back(frame);
+    cut_labels.push_back(label);
+    return frame;
+  endfunction
+
+  // A cut by the peer after the given words, then a whole frame to show the link carries on.
+  task automatic peer_cut(int port, cut_cause_t cause, int words);
+    string     label = $sformatf("errors, %s cut after %0d words on port %0d", cause.name(), words, port);
+    int        previous = links[port].activations;
+    fcle_frame frame;
+    links[port].cut_cause = cause;
+    links[port].cut_words = words;
+    links[port].cut_frames = 1;
+    void'(cut_frame(port, words, 40, label));
+    frame = new(port);
+    frame.fill_random(MIN_FRAME_WORDS + words);
+    links[port].send_queue.push_back(frame);
+    if (cause != CUT_SYNC) wait_relink(port, previous, 4000.0, label);
+    wait_sent(port, 2000.0, label);
+    #200.0;
+  endtask
+
+  // A long frame, and a reset of one domain some words after its SOF went on the line.
+  task automatic reset_cut(string kind, int port, int words);
+    string label = $sformatf("errors, %s reset %0d words into a frame on port %0d", kind, words, port);
+    int    previous [4];
+    real   deadline = $realtime + 2000.0;
+    for (int index = 0; index < 4; index++) previous[index] = links[index].activations;
+    void'(cut_frame(port, words, 60, label));
+    while (!links[port].sending_frame && $realtime < deadline) #0.1;
+    deadline = links[port].sof_ns + PERIOD_64 / 2.0 * real'(words) + 0.05;
+    if (deadline > $realtime) #(deadline - $realtime);
+    case (kind)
+      "core": begin
+        pulse_core_reset(40.0);
+        pool.reset();
+        for (int index = 0; index < 4; index++) wait_relink(index, previous[index], 4000.0, label);
+      end
+      "link": begin
+        pulse_link_reset(port, 40.0);
+        reconfigure_port(port);
+        wait_relink(port, previous[port], 4000.0, label);
+      end
+      default: begin
+        pulse_rx_reset(port, 40.0);
+        wait_relink(port, previous[port], 4000.0, label);
+      end
+    endcase
+    #200.0;
+  endtask
+
+  // core_clk slowed down so that the receive FIFO fills: a long frame overruns it, and the frames
+  // behind it meet it full, each one cut after a beat or none, or lost whole. The peer may send beyond
+  // its credit, which the link reset afterwards restores.
+  task automatic full_fifo_cut(int port);
+    string label = $sformatf("errors, full receive FIFO on port %0d", port);
+    int    previous = links[port].activations;
+    real   period = core_period_ns;
+    links[port].lossy = 1;
+    links[port].ignore_credit = 1;
+    core_period_ns = 25.0;
+    void'(cut_frame(port, 4, 80, label));
+    for (int words = 0; words < 3; words++) begin
+      wait_sent(port, 2000.0, label);
+      links[port].cut_cause = CUT_SYNC;
+      links[port].cut_words = words;
+      links[port].cut_frames = 1;
+      void'(cut_frame(port, words, 40, label));
+      void'(cut_frame(port, 0, 30, label));
+    end
+    wait_sent(port, 2000.0, label);
+    #150.0;
+    core_period_ns = period;
+    links[port].ignore_credit = 0;
+    links[port].lossy = 0;
+    #1000.0;
+    software_link_reset(port, label);
+    #300.0;
+  endtask
+
+  task automatic run_cut_frames();
+    int cause_counts [string];
+    for (int cause = 0; cause < 4; cause++)
+      for (int words = 0; words < 3; words++)
+        peer_cut((cause + words) % 4, cut_cause_t'(cause), words);
+    for (int words = 0; words < 8; words++) reset_cut("pcs rx", 1 + 2 * (words % 2), words);
+    for (int words = 0; words < 4; words++) reset_cut("core", words % 4, words);
+    for (int words = 0; words < 2; words++) reset_cut("link", 2 * words, words);
+    full_fifo_cut(1);
+    full_fifo_cut(2);
+    drain(4000.0, "errors, cut frames");
+    foreach (cut_sent[index])
+      $display("NOTE %s: %s reached m_axis with %0d words", cut_labels[index], cut_sent[index].describe(),
+               cut_sent[index].delivered_words);
+    for (int port = 0; port < 4; port++) check_credit_balance(port, 0, 0, "errors, cut frames");
+    check_top_idle("errors, cut frames");
   endtask
 
   // core_rst_n alone in mid-traffic at mixed speeds, then ring_rst_n alone.
@@ -1431,7 +1541,7 @@ module zinnia_fcle_tb;
                port, links[port].frames_on_line_total, links[port].frames_received, board.rx_delivered[port],
                board.rx_lost[port] + board.tx_lost[port]);
     if (error_count == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL (%0d errors)", error_count);
+    else $display("BENCH FAIL (%0d errors, first: %s)", error_count, first_error);
     finishing = 1;
     $finish;
   endtask
