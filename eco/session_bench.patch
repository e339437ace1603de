diff --git a/design.json b/design.json
index 0a6c357..fddecbe 100644
--- a/design.json
+++ b/design.json
@@ -72,7 +72,7 @@
       "+test=restarts +then=bytes",
       "+test=credits",
       "+test=slots",
-      "+test=registers"
+      "+test=registers +then=sessions"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/far_end.svh b/tb/far_end.svh
index 9da7ed2..a8e06fe 100644
--- a/tb/far_end.svh
+++ b/tb/far_end.svh
@@ -137,6 +137,7 @@ class far_end;
   // in which rows last began to wait when none was waiting
   longint freed_at [CHANNELS][$];
   longint waiting_since;
+  longint credit_timed_from;
   int credit_words_checked;
   longint credit_word_least_age;
 
@@ -209,6 +210,7 @@ class far_end;
     stray_segments = 0;
     check_credit_due = 1;
     waiting_since = 0;
+    credit_timed_from = 0;
     credit_words_checked = 0;
     credit_word_least_age = 1000000;
     for (int s = 0; s < 4; s++) begin
@@ -489,7 +491,7 @@ class far_end;
       fail("dut sent a credit word that returns no row");
       return;
     end
-    if (most >= (dut_credit_batch < 1 ? 1 : dut_credit_batch))
+    if (most >= (dut_credit_batch < 1 ? 1 : dut_credit_batch) || now < credit_timed_from)
       return;
     if (now - oldest < credit_word_least_age)
       credit_word_least_age = now - oldest;
diff --git a/tb/tb_runs.svh b/tb/tb_runs.svh
index 7f42ce2..2b388a2 100644
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -5,6 +5,7 @@ function automatic int run_limit_ns(string name);
     "resets": return 40000;
     "farreset": return 40000;
     "restarts": return 40000;
+    "sessions": return 60000;
     default: return 25000;
   endcase
 endfunction
@@ -19,6 +20,7 @@ task automatic run_test(string name);
     "resets": run_resets();
     "farreset": run_farreset();
     "restarts": run_restarts();
+    "sessions": run_sessions();
     "wrap": run_wrap();
     "bytes": run_bytes();
     "credits": run_credits();
@@ -725,6 +727,172 @@ task automatic run_restarts();
   check_idle_state("restarts");
 endtask
 
+// Both device resets fall together and rise each on an lclk edge of its own, at the same offset after
+// the edge, so that the order of the releases at the synchronizers is the one given.
+task automatic release_both(int link_cycles, int reg_cycles);
+  real skew;
+  int last;
+  @(posedge lclk);
+  skew = period_ns * 0.25;
+  #(skew);
+  lrst_n = 0;
+  rrst_n = 0;
+  lrst_fall_at = cycle;
+  link_reset_begins();
+  last = link_cycles > reg_cycles ? link_cycles : reg_cycles;
+  for (int k = 1; k <= last; k++) begin
+    @(posedge lclk);
+    #(skew);
+    if (k == link_cycles)
+      lrst_n = 1;
+    if (k == reg_cycles)
+      rrst_n = 1;
+  end
+endtask
+
+task automatic expect_session(bit [7:0] session, string what);
+  bit [31:0] value;
+  reg_read(ADDR_STATUS, value);
+  $display("sessions: STATUS %h %s", value, what);
+  if (value[15:8] != session || value[1:0] !== 2'b11 || value[23:16] != far.session)
+    fail($sformatf("STATUS reads %h %s, local session %0d in RUN with far session %0d expected", value, what,
+                   session, far.session));
+  if (t_session != session)
+    fail($sformatf("the dut link start carries session %0d %s, expected %0d", t_session, what, session));
+endtask
+
+// segments already queued when a reset falls may be lost, and every one queued after the bring-up
+// must be delivered once and in order on every channel in both directions
+task automatic traffic_before_reset();
+  add_traffic(core_source, 24, 1, 512, 16'hFFFF);
+  add_traffic(far_source, 24, 1, 512, 16'hFFFF);
+  wait_cycles($urandom_range(60, 200));
+endtask
+
+task automatic expect_traffic(string what);
+  int taken_before [CHANNELS];
+  int delivered_before [CHANNELS];
+  for (int c = 0; c < CHANNELS; c++) begin
+    taken_before[c] = core_taken_on[c];
+    delivered_before[c] = rx_delivered[c];
+  end
+  add_round_robin(core_source, 1, 96);
+  add_round_robin(far_source, 1, 96);
+  wait_drained(8000);
+  for (int c = 0; c < CHANNELS; c++)
+    if (core_taken_on[c] - taken_before[c] < 3 || rx_delivered[c] - delivered_before[c] < 3)
+      fail($sformatf("%s: channel %0d took %0d segments at the core port and delivered %0d, a packet of 3 each way expected",
+                     what, c, core_taken_on[c] - taken_before[c], rx_delivered[c] - delivered_before[c]));
+endtask
+
+// LINK_RESTARTS of the dut reads 0 after its own link reset, and the far end's receiver left RUN once for
+// each dut link reset
+task automatic expect_link_losses(int far_losses, string what);
+  bit [31:0] value;
+  reg_read(ADDR_LINK_RESTARTS, value);
+  if (value != 0 || m_restarts != 0)
+    fail($sformatf("LINK_RESTARTS reads %0d %s, and the dut receiver left RUN %0d times, expected 0", value, what,
+                   m_restarts));
+  if (far.restarts_run != far_losses)
+    fail($sformatf("the far receiver left RUN %0d times %s, expected %0d", far.restarts_run, what, far_losses));
+endtask
+
+// one release order of both device resets restarts the session at 1, and the next link-domain reset
+// alone gives the session that follows
+task automatic session_order(string what, int link_cycles, int reg_cycles, bit [7:0] after);
+  int far_losses;
+  far_losses = far.restarts_run;
+  traffic_before_reset();
+  release_both(link_cycles, reg_cycles);
+  wait_link_up(what);
+  expect_session(1, $sformatf("after %s", what));
+  expect_traffic(what);
+  expect_link_losses(far_losses + 1, $sformatf("after %s", what));
+
+  traffic_before_reset();
+  pulse_lrst(16);
+  wait_link_up($sformatf("a link reset alone after %s", what));
+  expect_session(after, $sformatf("after a link reset alone following %s", what));
+  expect_traffic($sformatf("a link reset alone after %s", what));
+  expect_link_losses(far_losses + 2, $sformatf("after a link reset alone following %s", what));
+endtask
+
+// The session rule at each release order of the device resets, and the session wrap. Each reset of a
+// combined release is held at least 20 lclk cycles (17.8 ns), above the minimum of either.
+task automatic run_sessions();
+  int far_losses, starts_before;
+  bit [7:0] session, previous;
+  bit wrapped;
+  min_segments = 1000;
+  core_enable = 1;
+  session_order("both resets released in one cycle", 20, 20, 2);
+  session_order("rrst_n released one cycle after lrst_n", 20, 21, 2);
+  session_order("lrst_n released one cycle after rrst_n", 21, 20, 2);
+
+  // pins two cycles apart stand for a release one cycle apart that leaves the synchronizers a cycle
+  // late, which the two cycles after the exit still take as part of it
+  session_order("rrst_n released two cycles after lrst_n", 20, 22, 2);
+
+  // register-domain reset alone on a running link
+  far_losses = far.restarts_run;
+  starts_before = t_starts;
+  traffic_before_reset();
+  session = t_session;
+  pulse_rrst(4);
+  expect_session(session, "after a register-domain reset alone");
+  expect_traffic("a register-domain reset alone");
+  if (t_starts != starts_before)
+    fail("a register-domain reset alone made the dut send a link start");
+  expect_link_losses(far_losses, "after a register-domain reset alone");
+  traffic_before_reset();
+  pulse_lrst(16);
+  wait_link_up("a link reset after a register-domain reset alone");
+  expect_session(1, "after a link reset following a register-domain reset alone");
+  expect_traffic("a link reset after a register-domain reset alone");
+  expect_link_losses(far_losses + 1, "after a link reset following a register-domain reset alone");
+
+  // a release of rrst_n long before that of lrst_n belongs to the exit too
+  session_order("rrst_n released 30 cycles before lrst_n", 50, 20, 2);
+
+  // rrst_n released three or more cycles after lrst_n counts as asserted after the exit, so the session
+  // is reused and the far end, bound to session 1, sees session 1 again
+  session_order("rrst_n released three cycles after lrst_n", 20, 23, 1);
+  session_order("rrst_n released four cycles after lrst_n", 20, 24, 1);
+  session_order("rrst_n held 48 cycles after lrst_n", 20, 68, 1);
+
+  // 255 link-domain resets without a register-domain reset, each read back while the link comes up
+  far_losses = far.restarts_run;
+  session = 8'h01;
+  previous = session;
+  wrapped = 0;
+  for (int i = 0; i < 255; i++) begin
+    bit [31:0] value;
+    pulse_lrst(16);
+    session = next_session(session);
+    fork
+      reg_read(ADDR_STATUS, value);
+      wait_link_up("a link reset of the session wrap");
+    join
+    if (value[15:8] != session || t_session != session)
+      fail($sformatf("link reset %0d of the wrap gave session %0d (STATUS) and %0d (link start), expected %0d", i + 1,
+                     value[15:8], t_session, session));
+    if (value[15:8] == 8'h01 && previous == 8'hFF)
+      wrapped = 1;
+    previous = value[15:8];
+    if (far.restarts_run != far_losses + i + 1)
+      fail($sformatf("the far receiver left RUN %0d times in %0d link resets of the wrap", far.restarts_run - far_losses,
+                     i + 1));
+  end
+  if (!wrapped)
+    fail("STATUS never showed session 255 followed by 1 in the wrap");
+  wait_cycles(100);
+  expect_session(1, "after the session wrap");
+  expect_traffic("the session wrap");
+  expect_link_losses(far_losses + 255, "after the session wrap");
+  check_counters("sessions", 1);
+  check_idle_state("sessions");
+endtask
+
 task automatic send_nak(bit [7:0] n);
   inject_nak_seq = n;
   inject_nak = 1;
diff --git a/tb/tb_top.sv b/tb/tb_top.sv
index e947bf8..cab4fb9 100644
--- a/tb/tb_top.sv
+++ b/tb/tb_top.sv
@@ -264,6 +264,9 @@ module tb_top;
   bit [7:0] m_tx_echo;
   bit m_leaving_reset;
   bit reg_reset_marked;
+  bit rrst_low_before;
+  bit rrst_spans_exit;
+  longint link_exit_at;
   int m_crc_errors;
   int m_seq_errors;
   int m_naks_received;
@@ -397,12 +400,29 @@ module tb_top;
       m_running = 0;
       m_tx_echo = 0;
       m_leaving_reset = 1;
+      if (rrst_n !== 1'b1)
+        reg_reset_marked = 1;
     end else begin
       if (m_leaving_reset) begin
         m_own_session = reg_reset_marked ? 8'h01 : next_session(m_own_session);
         reg_reset_marked = 0;
         m_leaving_reset = 0;
+        link_exit_at = cycle;
+        rrst_spans_exit = rrst_n !== 1'b1 && rrst_low_before;
       end
+
+      // Both reset synchronizers take exactly two cycles in simulation, so a pin released k cycles
+      // after lrst_n leaves its synchronizer k cycles after the link reset. A register-domain reset
+      // held over the exit therefore belongs to it up to two cycles after lrst_n, and counts for the
+      // next exit from three on.
+      if (rrst_n !== 1'b1 && !rrst_spans_exit)
+        reg_reset_marked = 1;
+      if (rrst_n === 1'b1 && rrst_spans_exit) begin
+        if (cycle - link_exit_at >= 3)
+          reg_reset_marked = 1;
+        rrst_spans_exit = 0;
+      end
+
       if (!flit_good(f)) begin
         if (m_running)
           m_crc_errors++;
@@ -422,6 +442,7 @@ module tb_top;
         end
       end
     end
+    rrst_low_before = rrst_n !== 1'b1;
   end
 
   // the first start after a link reset opens stream 0 with echo 0, each later one follows a due
@@ -436,8 +457,10 @@ module tb_top;
     if (f[60:24] != 0)
       fail($sformatf("dut link start word %h has reserved bits set", f[63:0]));
     if (start_after_reset_due) begin
+      // after a wrong session the mirror takes the dut's, so that the bring-up is still judged
       if (s != m_own_session)
         fail($sformatf("dut link start after a link reset carries session %0d, expected %0d", s, m_own_session));
+      m_own_session = s;
       base = 0;
       least = 0;
       start_after_reset_due = 0;
@@ -845,8 +868,11 @@ module tb_top;
   // resets
   longint lrst_fall_at;
 
+  // A credit word still in the channel when the link reset falls left before the rows freed since then,
+  // whose times the far end no longer holds, so such words are not timed.
   function automatic void link_reset_begins();
     far.quiet(400);
+    far.credit_timed_from = now + channel_latency + 8;
     dut_ack_batch = 16;
     dut_ack_time = 8;
     far.dut_credit_batch = 7;
@@ -883,7 +909,6 @@ module tb_top;
     skew = $urandom_range(5, 180) / 100.0;
     #(skew);
     rrst_n = 0;
-    reg_reset_marked = 1;
     repeat (cycles) @(posedge rclk);
     #(skew + 0.01);
     rrst_n = 1;
@@ -896,7 +921,6 @@ module tb_top;
     #(skew);
     lrst_n = 0;
     rrst_n = 0;
-    reg_reset_marked = 1;
     link_reset_begins();
     #(lcycles * period_ns > 16.0 ? lcycles * period_ns : 16.0);
     #0.01;
@@ -1107,6 +1131,9 @@ module tb_top;
     m_tx_echo = 0;
     m_leaving_reset = 0;
     reg_reset_marked = 1;
+    rrst_low_before = 1;
+    rrst_spans_exit = 0;
+    link_exit_at = 0;
     m_restarts_all = 0;
     t_restart_pending = 0;
     t_stream = 0;
