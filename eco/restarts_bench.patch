diff --git a/design.json b/design.json
index 6d6c44d..0a6c357 100644
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=resets",
       "+test=farreset",
       "+test=wrap",
-      "+test=bytes",
+      "+test=restarts +then=bytes",
       "+test=credits",
       "+test=slots",
       "+test=registers"
diff --git a/tb/tb_runs.svh b/tb/tb_runs.svh
index b4c4959..7f42ce2 100644
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -4,6 +4,7 @@ function automatic int run_limit_ns(string name);
     "r2_regreset": return 40000;
     "resets": return 40000;
     "farreset": return 40000;
+    "restarts": return 40000;
     default: return 25000;
   endcase
 endfunction
@@ -17,6 +18,7 @@ task automatic run_test(string name);
     "r11_pause": run_r11_pause();
     "resets": run_resets();
     "farreset": run_farreset();
+    "restarts": run_restarts();
     "wrap": run_wrap();
     "bytes": run_bytes();
     "credits": run_credits();
@@ -474,9 +476,8 @@ task automatic run_farreset();
   reg_read(ADDR_LINK_RESTARTS, value);
   $display("farreset: LINK_RESTARTS reads %0d after three far-end resets, %0d restarts of a running receiver, %0d new far streams",
            value, m_restarts, m_restarts_all);
-  if (value != m_restarts && value != m_restarts_all)
-    fail($sformatf("LINK_RESTARTS reads %0d after three far-end resets, expected %0d or %0d", value, m_restarts,
-                   m_restarts_all));
+  if (value != 3)
+    fail($sformatf("LINK_RESTARTS reads %0d after three far-end resets of the running link, expected 3", value));
   reg_read(ADDR_STATUS, value);
   if (value[0] !== 1'b1 || value[1] !== 1'b1 || value[15:8] != t_session || value[23:16] != far.session)
     fail($sformatf("STATUS reads %h, local session %0d and far session %0d expected", value, t_session, far.session));
@@ -592,6 +593,138 @@ task automatic run_farreset();
   check_idle_state("farreset");
 endtask
 
+// LINK_RESTARTS counts a receive restart only when the receiver was in RUN before the LINK START that
+// caused it. The bench's own count of such restarts must agree, or the case did not run as intended.
+task automatic expect_restarts(int count, string what);
+  bit [31:0] value;
+  reg_read(ADDR_LINK_RESTARTS, value);
+  $display("restarts: LINK_RESTARTS reads %0d %s (%0d new far streams since the last link reset)", value, what,
+           m_restarts_all);
+  if (value != count)
+    fail($sformatf("LINK_RESTARTS reads %0d %s, expected %0d", value, what, count));
+  if (m_restarts != count)
+    fail($sformatf("the receiver left RUN %0d times %s, the case needs %0d", m_restarts, what, count));
+endtask
+
+// a bring-up binds new far streams only while the receiver waits in START, so none of them counts
+task automatic expect_clean_bring_up(string what);
+  wait_link_up(what);
+  wait_cycles(100);
+  if (m_restarts_all < 1)
+    fail($sformatf("%s bound no new far stream since the link reset", what));
+  expect_restarts(0, $sformatf("after %s", what));
+endtask
+
+task automatic reset_far_end(int cycles);
+  board.mark_at_risk(TO_FAR);
+  far.hard_reset(cycles);
+  wait_link_up("a far-end reset");
+  wait_cycles(100);
+endtask
+
+// clean bring-ups from every mix of resets, far-end resets of the running link, duplicate link starts,
+// clearing by a write and by a link-domain reset
+task automatic run_restarts();
+  int injected_before, far_before;
+  min_segments = 800;
+  expect_clean_bring_up("power-on with both resets");
+  add_traffic(core_source, 400, 1, 1024, 16'hFFFF);
+  add_traffic(far_source, 400, 1, 1024, 16'hFFFF);
+  core_enable = 1;
+
+  // far end alone, the second time with a copy of its start arriving while the dut waits in START
+  for (int i = 0; i < 2; i++) begin
+    wait_cycles($urandom_range(200, 500));
+    board.mark_at_risk(TO_FAR);
+    far_before = far.starts_sent;
+    far.hard_reset($urandom_range(4, 30));
+    if (i == 1) begin
+      injected_before = starts_injected;
+      for (int k = 0; k < 64 && far.starts_sent == far_before; k++)
+        @(posedge lclk);
+      inject_word = 0;
+      inject_start = 1;
+      wait_cycles(2);
+      inject_start = 0;
+      if (starts_injected != injected_before + 1)
+        fail("the copy of the far start after a far-end reset was not sent");
+    end
+    wait_link_up("a far-end reset");
+    wait_cycles(100);
+    expect_restarts(i + 1, $sformatf("after %0d far-end resets of the running link", i + 1));
+  end
+
+  // duplicates of the bound far start, each sent while the far end pauses so that it finds an idle flit
+  for (int i = 0; i < 2; i++) begin
+    injected_before = starts_injected;
+    duplicate_starts = 0;
+    hold_far_tx = 1;
+    wait_cycles(40);
+    inject_word = 0;
+    inject_start = 1;
+    wait_cycles(30);
+    hold_far_tx = 0;
+    wait_cycles(170);
+    if (starts_injected != injected_before + 1 || duplicate_starts != 1)
+      fail("the duplicate link start was not delivered to the dut");
+  end
+  expect_restarts(2, "after two duplicate link starts");
+
+  pulse_rrst(4);
+  wait_cycles(100);
+  expect_restarts(2, "after a register-domain reset alone");
+
+  // a link-domain reset of the dut clears the count while the far end stays up
+  wait_cycles($urandom_range(100, 300));
+  pulse_lrst(16);
+  expect_clean_bring_up("a dut link reset");
+
+  // any write clears the count, and counting goes on after it
+  reset_far_end($urandom_range(4, 30));
+  expect_restarts(1, "after a far-end reset");
+  reg_write_word(ADDR_LINK_RESTARTS, 32'h0000_0005);
+  m_restarts = 0;
+  expect_restarts(0, "after a write");
+  reset_far_end($urandom_range(4, 30));
+  expect_restarts(1, "after a far-end reset following the write");
+
+  // both ends together
+  fork
+    pulse_lrst(16);
+    far.hard_reset(16);
+  join
+  expect_clean_bring_up("resets of both ends together");
+
+  // the dut leaves reset first and waits in START until the far end leaves it 400 cycles later
+  reset_far_end($urandom_range(4, 30));
+  expect_restarts(1, "before the staggered resets");
+  fork
+    pulse_lrst(16);
+    far.hard_reset(400);
+  join
+  expect_clean_bring_up("a far end that leaves reset after the dut");
+
+  // the far end leaves reset first and its start reaches the dut in reset
+  reset_far_end($urandom_range(4, 30));
+  fork
+    pulse_lrst(300);
+    far.hard_reset(4);
+  join
+  expect_clean_bring_up("a dut that leaves reset after the far end");
+
+  // both dut resets together restart the session at 1
+  reset_far_end($urandom_range(4, 30));
+  expect_restarts(1, "before both dut resets");
+  pulse_both(16);
+  expect_clean_bring_up("both dut resets together");
+  if (t_session != 1)
+    fail($sformatf("both dut resets together gave session %0d, expected 1", t_session));
+
+  wait_drained(10000);
+  check_counters("restarts", 1);
+  check_idle_state("restarts");
+endtask
+
 task automatic send_nak(bit [7:0] n);
   inject_nak_seq = n;
   inject_nak = 1;
@@ -840,11 +973,8 @@ task automatic run_registers();
   min_segments = 100;
   for (int i = 0; i < 10; i++)
     reg_expect(addresses[i], resets[i], "reset value");
-  for (int i = 0; i < 6; i++)
+  for (int i = 0; i < 7; i++)
     reg_expect(counters[i], 0, "counter after reset");
-  reg_read(ADDR_LINK_RESTARTS, value);
-  if (value != m_restarts && value != m_restarts_all)
-    fail($sformatf("LINK_RESTARTS reads %0d after reset, expected %0d or %0d", value, m_restarts, m_restarts_all));
   for (int i = 0; i < 10; i++) begin
     reg_write_word(addresses[i], 32'hFFFFFFFF);
     reg_expect(addresses[i], i == 9 ? resets[i] : masks[i], "all ones written");
diff --git a/tb/tb_top.sv b/tb/tb_top.sv
index b0a6d4d..e947bf8 100644
--- a/tb/tb_top.sv
+++ b/tb/tb_top.sv
@@ -1000,8 +1000,8 @@ module tb_top;
     if (exact && m_naks_received > 0 && value == 0)
       fail($sformatf("%s: REPLAYS is 0 after %0d NAKs", what, m_naks_received));
     reg_read(ADDR_LINK_RESTARTS, value);
-    if (exact && value != m_restarts && value != m_restarts_all)
-      fail($sformatf("%s: LINK_RESTARTS %0d, expected %0d (restarts of a running receiver) or %0d (every new far stream)",
+    if (exact && value != m_restarts)
+      fail($sformatf("%s: LINK_RESTARTS %0d, expected %0d restarts of a running receiver (%0d new far streams in all)",
                      what, value, m_restarts, m_restarts_all));
   endtask
 
@@ -1018,21 +1018,31 @@ module tb_top;
 
   // runs
   int min_segments;
+  int part_far;
+  int part_core;
+  string next_test;
 
   `include "tb_runs.svh"
 
-  task automatic finish(string reason);
-    if (finished)
-      return;
-    finished = 1;
+  // a run of two tests judges each against its own segment count
+  function automatic void close_part();
+    int checked;
     board.final_check();
-    if (board.matched[TO_FAR] + board.matched[TO_CORE] < min_segments)
-      fail($sformatf("only %0d segments were checked, fewer than %0d", board.matched[TO_FAR] + board.matched[TO_CORE], min_segments));
+    checked = board.matched[TO_FAR] - part_far + board.matched[TO_CORE] - part_core;
+    if (checked < min_segments)
+      fail($sformatf("%s: only %0d segments were checked, fewer than %0d", test_name, checked, min_segments));
     $display("%s: %0d segments checked at the far end, %0d at the core receive port, %0d lost to resets, %0d register accesses, %0d cycles",
-             test_name, board.matched[TO_FAR], board.matched[TO_CORE], board.lost[TO_FAR] + board.lost[TO_CORE],
+             test_name, board.matched[TO_FAR] - part_far, board.matched[TO_CORE] - part_core, board.lost[TO_FAR] + board.lost[TO_CORE],
              reg_accesses, cycle);
     $display("%s: %0d acknowledgments checked against the batching rule (least wait %0d cycles), %0d credit words against the return rule (least age %0d cycles)",
              test_name, acks_checked, ack_least_wait, far.credit_words_checked, far.credit_word_least_age);
+  endfunction
+
+  task automatic finish(string reason);
+    if (finished)
+      return;
+    finished = 1;
+    close_part();
     if (reason != "")
       fail(reason);
     if (error_count == 0)
@@ -1161,6 +1171,8 @@ module tb_top;
     ack_seen_at = 0;
     lrst_fall_at = 0;
     min_segments = 100;
+    part_far = 0;
+    part_core = 0;
   endfunction
 
   initial begin
@@ -1175,6 +1187,8 @@ module tb_top;
     end
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", next_test))
+      next_test = "";
     if (!$value$plusargs("trace=%d", trace_from))
       trace_from = 0;
     if ($value$plusargs("seed=%d", seed))
@@ -1183,7 +1197,7 @@ module tb_top;
     core_source = new;
     far_source = new;
     far = new(board, far_source);
-    limit_ns = run_limit_ns(test_name);
+    limit_ns = run_limit_ns(test_name) + (next_test != "" ? run_limit_ns(next_test) : 0);
     fork
       begin
         #(limit_ns * 1.0);
@@ -1192,6 +1206,15 @@ module tb_top;
     join_none
     power_on();
     run_test(test_name);
+
+    // a second test goes on from the drained link of the first
+    if (next_test != "") begin
+      close_part();
+      test_name = next_test;
+      part_far = board.matched[TO_FAR];
+      part_core = board.matched[TO_CORE];
+      run_test(test_name);
+    end
     finish("");
   end
 
