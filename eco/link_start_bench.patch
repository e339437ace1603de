diff --git a/design.json b/design.json
index fddecbe..1bc0730 100644
--- a/design.json
+++ b/design.json
@@ -65,11 +65,11 @@
       "+test=errors",
       "+test=r1_hold",
       "+test=r2_regreset",
-      "+test=r11_pause",
+      "+test=r11_pause +then=reuse",
       "+test=resets",
       "+test=farreset",
       "+test=wrap",
-      "+test=restarts +then=bytes",
+      "+test=restarts +then=bytes +far=1.2",
       "+test=credits",
       "+test=slots",
       "+test=registers +then=sessions"
diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index 50cd997..8bf6424 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -75,6 +75,13 @@ package bench_pkg;
   function automatic bit [7:0] start_session(bit [319:0] f); return f[7:0]; endfunction
   function automatic bit [7:0] start_echo(bit [319:0] f); return f[15:8]; endfunction
   function automatic bit [7:0] start_stream(bit [319:0] f); return f[23:16]; endfunction
+  function automatic bit [7:0] start_far_stream(bit [319:0] f); return f[31:24]; endfunction
+
+  // the name of a link start without its far stream number, which a replay may change
+  function automatic bit [63:0] start_name(bit [63:0] w);
+    w[31:24] = 0;
+    return w;
+  endfunction
 
   function automatic bit [7:0] next_session(bit [7:0] s);
     return s == 8'hFF ? 8'h01 : s + 8'h01;
@@ -104,10 +111,12 @@ package bench_pkg;
     return w;
   endfunction
 
-  function automatic bit [63:0] link_start_word(bit [7:0] stream, bit [7:0] echo, bit [7:0] session);
+  function automatic bit [63:0] link_start_word(bit [7:0] stream, bit [7:0] echo, bit [7:0] session,
+                                               bit [7:0] far_stream = 8'h00);
     bit [63:0] w;
     w = 0;
     w[63:61] = TYPE_LINK_START;
+    w[31:24] = far_stream;
     w[23:16] = stream;
     w[15:8] = echo;
     w[7:0] = session;
diff --git a/tb/far_end.svh b/tb/far_end.svh
index a8e06fe..58f16ee 100644
--- a/tb/far_end.svh
+++ b/tb/far_end.svh
@@ -33,6 +33,9 @@ class far_end;
   int dut_credit_time = 16;
   bit check_credit_due;
 
+  // a far adapter of release 1.2 sends far stream number 0 and takes every link start
+  bit release_1_2;
+
   // transmitter
   bit [7:0] session = 8'h40;
   bit session_restart;
@@ -108,6 +111,7 @@ class far_end;
   int restarts_run;
   int restarts_tx;
   int link_starts_seen;
+  int starts_ignored;
   int starts_sent;
   int stale_acks;
   bit [7:0] last_echo_sent;
@@ -145,6 +149,7 @@ class far_end;
     board = board_in;
     source = source_in;
     hold_acks = 0;
+    release_1_2 = 0;
     scatter_credits = 1;
     wait_start_ack = 1;
     track_rows = 1;
@@ -191,6 +196,7 @@ class far_end;
     restarts_run = 0;
     restarts_tx = 0;
     link_starts_seen = 0;
+    starts_ignored = 0;
     starts_sent = 0;
     stale_acks = 0;
     last_echo_sent = 0;
@@ -325,6 +331,15 @@ class far_end;
     start_wait = 0;
   endfunction
 
+  // the dut stream that the receiver runs with, filled in at every send of the link start
+  function bit [7:0] far_stream();
+    return release_1_2 || !rx_running ? 8'h00 : dut_stream;
+  endfunction
+
+  function bit [63:0] start_word();
+    return link_start_word(stream, tx_echo, session, far_stream());
+  endfunction
+
   function void take_start(bit [319:0] f);
     dut_session = start_session(f);
     dut_echo = start_echo(f);
@@ -599,13 +614,20 @@ class far_end;
     e = start_echo(f);
     n = start_stream(f);
     link_starts_seen++;
+
+    // a link start sent while the dut ran with another stream of this end, or one sent before a pending
+    // restart of this end's transmitter could be known, is ignored
+    if (!release_1_2 && start_far_stream(f) != 0 && (start_pending || start_far_stream(f) != stream)) begin
+      starts_ignored++;
+      return;
+    end
     if (rx_running && s == dut_session && e == dut_echo && n == dut_stream) begin
       duplicates++;
       send_ack_now = 1;
       take_link_fields(f);
       return;
     end
-    transmit_restart = s != tx_echo || (e == 0 && start_acked);
+    transmit_restart = s != tx_echo || ((e == 0 || (!release_1_2 && start_far_stream(f) == 0)) && start_acked);
     restarts++;
     if (rx_running)
       restarts_run++;
@@ -832,6 +854,8 @@ class far_end;
       f[299:296] = store_valid[replay_ptr];
       f[303:300] = store_ctrl[replay_ptr];
       f[295:288] = replay_ptr;
+      if (is_link_start(f))
+        f[31:24] = far_stream();
       replay_ptr++;
       if (replay_ptr == next_seq)
         replaying = 0;
@@ -840,7 +864,7 @@ class far_end;
         start_wait--;
       else begin
         last_echo_sent = tx_echo;
-        f[63:0] = link_start_word(stream, tx_echo, session);
+        f[63:0] = start_word();
         starts_sent++;
         f[296] = 1;
         f[300] = 1;
diff --git a/tb/ref_model.svh b/tb/ref_model.svh
index 9ec0c2a..31aa613 100644
--- a/tb/ref_model.svh
+++ b/tb/ref_model.svh
@@ -6,6 +6,7 @@ class ref_model;
   int pushed [2];
   int matched [2];
   int lost [2];
+  int risk_marks [2];
   longint bytes_matched [2];
   longint worst_latency [2];
 
@@ -14,6 +15,7 @@ class ref_model;
       pushed[dir] = 0;
       matched[dir] = 0;
       lost[dir] = 0;
+      risk_marks[dir] = 0;
       bytes_matched[dir] = 0;
       worst_latency[dir] = 0;
       for (int c = 0; c < CHANNELS; c++)
@@ -52,6 +54,7 @@ class ref_model;
 
   // every segment queued so far may be lost by a reset or a restart
   function void mark_at_risk(int dir);
+    risk_marks[dir]++;
     for (int c = 0; c < CHANNELS; c++)
       at_risk[dir][c] = expected[dir][c].size();
   endfunction
diff --git a/tb/tb_runs.svh b/tb/tb_runs.svh
index 2b388a2..2ee190c 100644
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -6,6 +6,7 @@ function automatic int run_limit_ns(string name);
     "farreset": return 40000;
     "restarts": return 40000;
     "sessions": return 60000;
+    "reuse": return 60000;
     default: return 25000;
   endcase
 endfunction
@@ -21,6 +22,7 @@ task automatic run_test(string name);
     "farreset": run_farreset();
     "restarts": run_restarts();
     "sessions": run_sessions();
+    "reuse": run_reuse();
     "wrap": run_wrap();
     "bytes": run_bytes();
     "credits": run_credits();
@@ -475,7 +477,7 @@ task automatic run_farreset();
       fail($sformatf("dut link start after a far-end reset echoes %0d, the far session is %0d", far.dut_echo, far.session));
   end
   value = 0;
-  reg_read(ADDR_LINK_RESTARTS, value);
+  read_counter(ADDR_LINK_RESTARTS, value, "farreset");
   $display("farreset: LINK_RESTARTS reads %0d after three far-end resets, %0d restarts of a running receiver, %0d new far streams",
            value, m_restarts, m_restarts_all);
   if (value != 3)
@@ -591,6 +593,8 @@ task automatic run_farreset();
   expect_settled("two far-end resets within a round trip", 0, 2);
 
   wait_drained(10000);
+  $display("farreset: the far end ignored %0d dut link starts and the dut %0d far link starts by their far stream numbers",
+           far.starts_ignored, ignored_starts);
   check_counters("farreset", 1);
   check_idle_state("farreset");
 endtask
@@ -599,7 +603,7 @@ endtask
 // caused it. The bench's own count of such restarts must agree, or the case did not run as intended.
 task automatic expect_restarts(int count, string what);
   bit [31:0] value;
-  reg_read(ADDR_LINK_RESTARTS, value);
+  read_counter(ADDR_LINK_RESTARTS, value, what);
   $display("restarts: LINK_RESTARTS reads %0d %s (%0d new far streams since the last link reset)", value, what,
            m_restarts_all);
   if (value != count)
@@ -789,7 +793,7 @@ endtask
 // each dut link reset
 task automatic expect_link_losses(int far_losses, string what);
   bit [31:0] value;
-  reg_read(ADDR_LINK_RESTARTS, value);
+  read_counter(ADDR_LINK_RESTARTS, value, what);
   if (value != 0 || m_restarts != 0)
     fail($sformatf("LINK_RESTARTS reads %0d %s, and the dut receiver left RUN %0d times, expected 0", value, what,
                    m_restarts));
@@ -1259,3 +1263,385 @@ task automatic run_channels();
   check_counters("channels", 1);
   check_idle_state("channels");
 endtask
+
+// The far end's link start stays unacknowledged while the dut's new stream opens and carries traffic: the
+// dut's acknowledgments of it are lost on the wire, so the far end replays it by its timer. The dut leaves
+// the register-domain reset and the link reset in session 1 with its stream LS(1, S, 1), where S is the far
+// session, and its first link start after the link reset is lost.
+task automatic reuse_stage(string what, bit stale_fields);
+  int far_losses, duplicates_before, taken_before [CHANNELS], waited;
+  bit [31:0] value;
+  far_losses = far.restarts_run;
+  reg_read(ADDR_STATUS, value);
+  pulse_rrst(4);
+  reg_expect(ADDR_STATUS, value, $sformatf("%s, after the register-domain reset", what));
+  starts_to_lose = 1;
+  drop_zero_acks_to_far = 1;
+  inject_stale_ack = stale_fields;
+  start_gap_least = 1000;
+  pulse_lrst(16);
+  for (waited = 0; waited < 3000 && !(m_running && t_started && t_start_acked && far.rx_running); waited++)
+    @(posedge lclk);
+  if (waited >= 3000)
+    fail($sformatf("%s: the dut stream did not open", what));
+  if (starts_to_lose != 0)
+    fail($sformatf("%s: the dut's first link start after the link reset was not lost", what));
+  if (stale_fields && (stale_acks_injected == 0 || start_gap_least < 6))
+    fail($sformatf("%s: no acknowledgment arrived six or more cycles before the dut's new link start (%0d injected, least gap %0d)",
+                   what, stale_acks_injected, start_gap_least));
+  if (!(t_session == 1 && t_stream == 1 && m_tx_echo == far.session && far.rx_running && far.dut_stream == 1))
+    fail($sformatf("%s: the dut sends %0d/%0d/%0d and the far end is bound to stream %0d, LS(1, %0d, 1) expected", what,
+                   t_session, m_tx_echo, t_stream, far.dut_stream, far.session));
+
+  // the dut's traffic reaches the far end on every channel, and a replay of the far start is a duplicate
+  duplicates_before = duplicate_starts;
+  for (int c = 0; c < CHANNELS; c++)
+    taken_before[c] = core_taken_on[c];
+  add_round_robin(core_source, 1, 96);
+  for (waited = 0; waited < 3000 && (core_source.total() > 0 || offering || board.waiting(TO_FAR) > 0
+                                     || duplicate_starts == duplicates_before); waited++)
+    @(posedge lclk);
+  for (int c = 0; c < CHANNELS; c++)
+    if (core_taken_on[c] - taken_before[c] < 3)
+      fail($sformatf("%s: channel %0d took %0d segments at the core port, a packet of 3 expected", what, c,
+                     core_taken_on[c] - taken_before[c]));
+  if (board.waiting(TO_FAR) > 0)
+    fail($sformatf("%s: %0d segments did not reach the far end", what, board.waiting(TO_FAR)));
+  if (duplicate_starts == duplicates_before || far.start_acked || zero_acks_dropped == 0)
+    fail($sformatf("%s: the far link start was not replayed while unacknowledged (%0d duplicates, %0d acknowledgments dropped)",
+                   what, duplicate_starts - duplicates_before, zero_acks_dropped));
+  if (far.restarts_run != far_losses + 1)
+    fail($sformatf("%s: the far receiver left RUN %0d times, expected 1", what, far.restarts_run - far_losses));
+
+  // every replayed far start draws a zero acknowledgment that is dropped, so the far end keeps a NAK
+  // pending throughout, which check_counters holds
+  check_counters(what, 1);
+endtask
+
+// After the new streams open, every segment that either core port takes arrives once and in order, with
+// flits corrupted both ways. No restart may put them at risk, and the counters must be exact.
+task automatic reuse_checks(string what, int far_losses);
+  int marks_far, marks_core, starts_before, far_starts_before, restarts_before;
+  bit [31:0] value;
+  expect_session(1, what);
+  if (!(far.dut_session == t_session && far.dut_echo == far.session && far.dut_stream == t_stream
+        && m_bound_session == far.session && m_bound_echo == t_session && m_bound_stream == far.stream))
+    fail($sformatf("%s: the far end is bound to dut stream %0d/%0d/%0d and the dut to far stream %0d/%0d/%0d, the ends send %0d/%0d/%0d and %0d/%0d/%0d",
+                   what, far.dut_session, far.dut_echo, far.dut_stream, m_bound_session, m_bound_echo, m_bound_stream,
+                   t_session, far.session, t_stream, far.session, t_session, far.stream));
+  marks_far = board.risk_marks[TO_FAR];
+  marks_core = board.risk_marks[TO_CORE];
+  starts_before = t_starts;
+  far_starts_before = far.starts_sent;
+  restarts_before = m_restarts_all;
+  corrupt_to_dut_permille = 5;
+  corrupt_to_far_permille = 5;
+  expect_traffic(what);
+  stop_injection();
+  wait_drained(8000);
+  if (board.risk_marks[TO_FAR] != marks_far || board.risk_marks[TO_CORE] != marks_core || t_starts != starts_before
+      || far.starts_sent != far_starts_before || m_restarts_all != restarts_before)
+    fail($sformatf("%s: a restart after the new streams opened put segments at risk (%0d dut and %0d far link starts)", what,
+                   t_starts - starts_before, far.starts_sent - far_starts_before));
+  if (far.restarts_run != far_losses + 1)
+    fail($sformatf("%s: the far receiver left RUN %0d times, expected 1", what, far.restarts_run - far_losses));
+  check_counters(what, 1);
+  read_counter(ADDR_LINK_RESTARTS, value, what);
+  if (value != 0)
+    fail($sformatf("%s: LINK_RESTARTS reads %0d after a bring-up in START, expected 0", what, value));
+endtask
+
+// the link start that reuses session 1 is lost, and the far start replayed by its timer names the dut's
+// old stream; the dut must wait for the replay of its own start and bind to the far start that follows
+task automatic reuse_rebind(string what, int ignored_before);
+  bit up;
+  string state;
+  wait_link_up(what);
+  up = far.rx_running && m_running && t_started && t_start_acked && far.link_open && far.start_acked;
+  state = up ? "open" : "never opened";
+  $display("reuse: %s: %0d far link starts for session 1 ignored in START, dut link start replayed %0d times, dut stream %s",
+           what, ignored_for_session - ignored_before, t_start_replays, state);
+  if (!up)
+    fail($sformatf("%s: the dut stream never opened", what));
+  if (ignored_for_session == ignored_before)
+    fail($sformatf("%s: no replay of the far link start for session 1 reached the dut before it bound", what));
+endtask
+
+// core_tx_xon stays as the far calendar left it
+task automatic watch_xon(int cycles);
+  repeat (cycles) begin
+    @(posedge lclk);
+    if (core_tx_xon !== ALL_XON)
+      fail($sformatf("core_tx_xon fell to %h after a far link start whose far stream number names no dut stream", core_tx_xon));
+  end
+endtask
+
+// The far end restarts its transmitter on a running link and sends a new far start for the dut's session.
+// With its receiver back in START the start carries far stream number 0 and must restart the dut's open
+// transmitter as well as its receive side. Naming the dut's stream, it restarts the receive side only.
+task automatic far_new_stream(bit far_in_start);
+  string what;
+  int restarts_before, taken, delivered, marks_far, marks_core, starts_before, far_starts_before, waited;
+  bit [7:0] old_stream, far_number, far_stream_before;
+  bit [31:0] counted, value;
+  what = far_in_start ? "a new far start with far stream number 0" : "a new far start that names the dut's stream";
+  wait_link_up($sformatf("the link before %s", what));
+  old_stream = t_stream;
+  far_stream_before = far.stream;
+  restarts_before = m_restarts;
+  read_counter(ADDR_LINK_RESTARTS, counted, what);
+  if (counted != m_restarts)
+    fail($sformatf("%s: LINK_RESTARTS reads %0d before the far start, expected %0d", what, counted, m_restarts));
+
+  // Traffic flows both ways when the far receiver is in START. The far-end model can restart its transmitter
+  // alone only on an idle link with every credit returned, because returns of the old far stream still
+  // on the wire would be taken by its running receiver, which a far end restarting both sides discards.
+  taken = 0;
+  delivered = 0;
+  if (far_in_start) begin
+    add_traffic(core_source, 40, 64, 512, 16'hFFFF);
+    add_traffic(far_source, 40, 64, 512, 16'hFFFF);
+    for (int c = 0; c < CHANNELS; c++) begin
+      taken -= core_taken_on[c];
+      delivered -= rx_delivered[c];
+    end
+    wait_cycles(150);
+    for (int c = 0; c < CHANNELS; c++) begin
+      taken += core_taken_on[c];
+      delivered += rx_delivered[c];
+    end
+    if (taken == 0 || delivered == 0 || core_source.total() == 0 || far_source.total() == 0)
+      fail($sformatf("%s: no traffic flowing before the far start (%0d segments taken, %0d delivered)", what, taken, delivered));
+  end else begin
+    wait_drained(8000);
+    for (waited = 0; waited < 1000; waited++) begin
+      int short;
+      short = 0;
+      for (int c = 0; c < CHANNELS; c++)
+        short += far.credit[c] != ROWS;
+      if (short == 0)
+        break;
+      @(posedge lclk);
+    end
+    if (waited >= 1000)
+      fail($sformatf("%s: the far end did not get its credits back before the far start", what));
+  end
+  if (!(m_running && t_start_acked && !t_restart_pending && far.rx_running && far.link_open && far.start_acked))
+    fail($sformatf("%s: the dut stream was not open before the far start", what));
+
+  // the far start leaves with the far receiver's state at that moment
+  mark_starts();
+  if (far_in_start)
+    far.clear_rx();
+  far.restart_tx(far.dut_session);
+  far_number = far.far_stream();
+  if (far_number != (far_in_start ? 8'h00 : old_stream))
+    fail($sformatf("%s: the far end fills in far stream number %0d", what, far_number));
+  for (waited = 0; waited < 400 && far.starts_sent == far_starts_mark; waited++)
+    @(posedge lclk);
+  if (far.starts_sent == far_starts_mark)
+    fail($sformatf("%s: the far end sent no link start", what));
+  wait_link_up(what);
+  wait_cycles(100);
+
+  // the dut's new stream, if any, follows the far start, and each end runs with the other's stream
+  if (far_in_start && !(t_starts == dut_starts_mark + 1 && t_stream == old_stream + 8'd1 && m_tx_echo == far.session))
+    fail($sformatf("%s: the dut sent %0d link starts and runs stream %0d with echo %0d, one start of stream %0d with echo %0d expected",
+                   what, t_starts - dut_starts_mark, t_stream, m_tx_echo, old_stream + 8'd1, far.session));
+  if (!far_in_start && (t_starts != dut_starts_mark || t_stream != old_stream))
+    fail($sformatf("%s: the dut sent %0d link starts and runs stream %0d, its transmitter must not restart", what,
+                   t_starts - dut_starts_mark, t_stream));
+  if (far.starts_sent != far_starts_mark + 1 || far.stream != 8'(far_stream_before + 1))
+    fail($sformatf("%s: the far end sent %0d link starts and runs stream %0d, one start of stream %0d expected", what,
+                   far.starts_sent - far_starts_mark, far.stream, 8'(far_stream_before + 1)));
+  if (!(far.dut_session == t_session && far.dut_echo == far.session && far.dut_stream == t_stream
+        && m_bound_session == far.session && m_bound_echo == t_session && m_bound_stream == far.stream))
+    fail($sformatf("%s: the far end is bound to dut stream %0d/%0d/%0d and the dut to far stream %0d/%0d/%0d", what,
+                   far.dut_session, far.dut_echo, far.dut_stream, m_bound_session, m_bound_echo, m_bound_stream));
+  read_counter(ADDR_LINK_RESTARTS, value, what);
+  if (m_restarts != restarts_before + 1 || value != counted + 1)
+    fail($sformatf("%s: LINK_RESTARTS went from %0d to %0d and the dut receiver left RUN %0d times, once expected", what,
+                   counted, value, m_restarts - restarts_before));
+
+  // every segment taken after the new streams opened arrives once and in order
+  wait_drained(8000);
+  marks_far = board.risk_marks[TO_FAR];
+  marks_core = board.risk_marks[TO_CORE];
+  starts_before = t_starts;
+  far_starts_before = far.starts_sent;
+  restarts_before = m_restarts_all;
+  expect_traffic(what);
+  if (board.risk_marks[TO_FAR] != marks_far || board.risk_marks[TO_CORE] != marks_core || t_starts != starts_before
+      || far.starts_sent != far_starts_before || m_restarts_all != restarts_before)
+    fail($sformatf("%s: a restart after the new streams opened put segments at risk (%0d dut and %0d far link starts)", what,
+                   t_starts - starts_before, far.starts_sent - far_starts_before));
+  check_counters(what, 1);
+  $display("reuse: %s: far stream number %0d, the dut sent %0d link starts, %0d segments taken and %0d delivered before it",
+           what, far_number, t_starts - dut_starts_mark, taken, delivered);
+endtask
+
+// Session reuse: the dut leaves a link reset in session 1 again, first after a register-domain reset and
+// then after 255 link resets, with its LS(1, 0, 0) lost and the far link start that names its old stream
+// replayed to it. Then the far stream number on a running link: copies of the bound far start, a new far
+// session and starts that arrive while a transmitter restart is pending. Last, new far starts for the dut's
+// session with far stream number 0 and with the dut's stream number.
+task automatic run_reuse();
+  int far_losses, ignored_before, acks_before, duplicates_before, restarts_before, starts_before, injected_before;
+  int pending_before, refilled_before, far_seen, lost_before, far_ignored_before;
+  bit [7:0] session, old_stream;
+  bit [31:0] value;
+  min_segments = 800;
+  core_enable = 1;
+  far.replay_time = 100;
+  add_traffic(core_source, 60, 1, 512, 16'hFFFF);
+  add_traffic(far_source, 60, 1, 512, 16'hFFFF);
+  wait_cycles(300);
+  expect_traffic("traffic before the resets");
+
+  // a register-domain reset, then a link reset
+  reuse_stage("the first register-domain and link resets", 1);
+  far_losses = far.restarts_run;
+  ignored_before = ignored_for_session;
+  pulse_rrst(4);
+  reg_read(ADDR_STATUS, value);
+  if (value[15:8] != 1 || value[1:0] !== 2'b11)
+    fail($sformatf("STATUS reads %h after a register-domain reset alone, session 1 in RUN expected", value));
+  starts_to_lose = 1;
+  pulse_lrst(16);
+  drop_zero_acks_to_far = 0;
+  reuse_rebind("a register-domain reset and a link reset that reuse session 1", ignored_before);
+  reuse_checks("after a register-domain reset and a link reset that reuse session 1", far_losses);
+
+  // 255 link resets, every link start of the dut lost until the last exit returns to session 1
+  reuse_stage("the second register-domain and link resets", 0);
+  far_losses = far.restarts_run;
+  lose_every_start = 1;
+  session = 1;
+  far_seen = far.link_starts_seen;
+  lost_before = starts_lost;
+  for (int i = 0; i < 254; i++) begin
+    starts_before = t_starts;
+    pulse_lrst(16);
+    session = next_session(session);
+    for (int k = 0; k < 40 && t_starts == starts_before; k++)
+      @(posedge lclk);
+    if (t_starts == starts_before || t_session != session) begin
+      fail($sformatf("link reset %0d of the wrap sent no link start of session %0d", i + 1, session));
+      break;
+    end
+    wait_cycles($urandom_range(0, 7));
+  end
+  if (starts_lost - lost_before < 254 || far.link_starts_seen != far_seen)
+    fail($sformatf("the far end saw %0d link starts of the wrap, %0d were lost", far.link_starts_seen - far_seen,
+                   starts_lost - lost_before));
+  ignored_before = ignored_for_session;
+  fork
+    pulse_lrst(16);
+    begin
+      wait (lrst_n === 1'b0);
+      lose_every_start = 0;
+      starts_to_lose = 1;
+    end
+  join
+  drop_zero_acks_to_far = 0;
+  reuse_rebind("255 link resets that wrap to session 1", ignored_before);
+  reuse_checks("after 255 link resets that wrap to session 1", far_losses);
+
+  // Copies of the bound far start with a far stream number that names no dut stream are ignored and not
+  // acknowledged, and so is a new far session; with far stream number 0 a copy is a duplicate. The
+  // ignored ones carry an acknowledgment outside the window and XOFF for channels 0 to 3, neither of
+  // which may be taken.
+  hold_far_tx = 1;
+  wait_cycles(40);
+  if (core_tx_xon !== ALL_XON)
+    fail($sformatf("core_tx_xon is %h on the idle link before the far link starts with a foreign far stream number", core_tx_xon));
+  inject_fields = 1;
+  inject_fields_value = {4'b0000, 2'd0, 8'(t_next + 8'd20), 1'b0, 1'b1};
+  acks_before = t_acks_sent;
+  duplicates_before = duplicate_starts;
+  ignored_before = ignored_in_run;
+  restarts_before = m_restarts_all;
+  starts_before = t_starts;
+  injected_before = starts_injected;
+  inject_word = far.start_word();
+  inject_word[31:24] = t_stream + 8'd1;
+  inject_start = 1;
+  watch_xon(channel_latency + 30);
+  inject_word = link_start_word(far.stream + 8'd3, t_session, far.session + 8'd5, t_stream + 8'd2);
+  inject_start = 1;
+  watch_xon(channel_latency + 30);
+  inject_fields = 0;
+  reg_expect(ADDR_PROTOCOL_ERRORS, 0, "after far link starts with a foreign far stream number and an acknowledgment outside the window");
+  if (starts_injected != injected_before + 2 || ignored_in_run != ignored_before + 2)
+    fail($sformatf("%0d of 2 far link starts with a foreign far stream number reached the running dut", ignored_in_run - ignored_before));
+  if (t_acks_sent != acks_before || duplicate_starts != duplicates_before)
+    fail("the dut acknowledged a far link start whose far stream number names none of its streams");
+  if (t_starts != starts_before || m_restarts_all != restarts_before)
+    fail("a far link start whose far stream number names none of the dut's streams restarted it");
+  inject_word = far.start_word();
+  inject_word[31:24] = 0;
+  inject_start = 1;
+  wait_cycles(channel_latency + 30);
+  hold_far_tx = 0;
+  if (duplicate_starts != duplicates_before + 1 || t_acks_sent == acks_before)
+    fail("a copy of the bound far start with far stream number 0 was not taken as a duplicate");
+
+  // Far-end resets restart the dut's transmitter, and a far start right behind each LS(S, 0, 0) names the
+  // dut's stream before the restart and then the one of the restart. During the first reset the far end
+  // holds its acknowledgments, so the dut's start is replayed after the dut has bound, with the far stream
+  // number filled in again. The far end then resets once more while that replay is on the wire, and must
+  // ignore it, since it names the far stream from before that reset.
+  for (int i = 0; i < 2; i++) begin
+    old_stream = t_stream;
+    pending_before = ignored_pending;
+    refilled_before = t_refilled_replays;
+    start_gap_least = 1000;
+    mark_starts();
+    board.mark_at_risk(TO_FAR);
+    far.hold_acks = i == 0;
+    far.hard_reset(8);
+    for (int k = 0; k < 64 && far.starts_sent == far_starts_mark; k++)
+      @(posedge lclk);
+    injected_before = starts_injected;
+    inject_word = link_start_word(8'h5A, t_session, far.session, old_stream + i);
+    inject_start = 1;
+    for (int k = 0; k < 8 && starts_injected == injected_before; k++)
+      @(posedge lclk);
+    inject_start = 0;
+    wait_cycles(channel_latency + 40);
+    if (ignored_pending != pending_before + 1 || start_gap_least < 6)
+      fail($sformatf("far-end reset %0d: the far start that names dut stream %0d did not reach the dut six or more cycles before its restarted link start (least gap %0d)",
+                     i + 1, old_stream + i, start_gap_least));
+    if (i == 0) begin
+      for (int k = 0; k < 1000 && t_refilled_replays == refilled_before; k++)
+        @(posedge lclk);
+      if (t_refilled_replays == refilled_before)
+        fail("the dut did not replay its link start with the far stream number of a later binding");
+      far_ignored_before = far.starts_ignored;
+      board.mark_at_risk(TO_FAR);
+      far.hold_acks = 0;
+      far.hard_reset(1);
+      wait_cycles(channel_latency + 4);
+      if (far.starts_ignored != far_ignored_before + 1)
+        fail("the far end took the dut's replayed link start that names its stream from before its reset");
+    end
+    wait_link_up("a far-end reset with a far start for a pending restart");
+    wait_cycles(100);
+    if (t_starts != dut_starts_mark + 2 - i || far.starts_sent != far_starts_mark + 4 - 2 * i)
+      fail($sformatf("far-end reset %0d took %0d dut and %0d far link starts, expected %0d and %0d", i + 1,
+                     t_starts - dut_starts_mark, far.starts_sent - far_starts_mark, 2 - i, 4 - 2 * i));
+    read_counter(ADDR_LINK_RESTARTS, value, $sformatf("far-end reset %0d", i + 1));
+    if (value != i + 2 || m_restarts != i + 2)
+      fail($sformatf("LINK_RESTARTS reads %0d after the ignored far link starts and %0d far-end resets, expected %0d", value,
+                     i + 2, i + 2));
+  end
+  far_new_stream(1);
+  far_new_stream(0);
+  $display("reuse: %0d dut link starts with a far stream number, %0d replays refilled, far stream number %0d to %0d cycles behind the receiver, %0d far starts ignored (%0d in RUN, %0d during a restart), far end ignored %0d",
+           t_far_stream_starts, t_refilled_replays, far_stream_lag_least, far_stream_lag_most, ignored_starts, ignored_in_run,
+           ignored_pending, far.starts_ignored);
+  far.replay_time = 256;
+  wait_drained(8000);
+  check_counters("reuse", 1);
+  check_idle_state("reuse");
+endtask
diff --git a/tb/tb_top.sv b/tb/tb_top.sv
index cab4fb9..ce623c8 100644
--- a/tb/tb_top.sv
+++ b/tb/tb_top.sv
@@ -154,6 +154,8 @@ module tb_top;
   int acks_dropped;
   bit inject_start;
   bit [63:0] inject_word;
+  bit inject_fields;
+  bit [15:0] inject_fields_value;
   bit hold_far_tx;
   int starts_injected;
   bit drop_start_ack;
@@ -161,6 +163,14 @@ module tb_top;
   bit inject_nak;
   bit [7:0] inject_nak_seq;
   int naks_injected;
+  int starts_to_lose;
+  bit lose_every_start;
+  int starts_lost;
+  bit drop_zero_acks_to_far;
+  int zero_acks_dropped;
+  bit inject_stale_ack;
+  bit stale_ack_due;
+  int stale_acks_injected;
 
   // receiver and transmitter state of the dut as its pins show it
   bit m_running;
@@ -198,19 +208,47 @@ module tb_top;
       from_dut = corrupt(from_dut);
       injected_to_far++;
     end
+
+    // link starts of the dut lost on the wire, and the dut's acknowledgments of the far link start
+    if (lrst_high_cycles > 0 && flit_good(from_dut) && is_link_start(from_dut) && (lose_every_start || starts_to_lose > 0)) begin
+      from_dut = corrupt(from_dut);
+      starts_lost++;
+      if (starts_to_lose > 0)
+        starts_to_lose--;
+    end else if (lrst_high_cycles > 0 && drop_zero_acks_to_far && flit_good(from_dut) && f_ack(from_dut)
+                 && !f_nak(from_dut) && f_ack_seq(from_dut) == 0) begin
+      from_dut = corrupt(from_dut);
+      zero_acks_dropped++;
+    end
     to_far_pipe[0] = from_dut;
     far.pause_tx = inject_start || hold_far_tx;
     to_dut = far.step(arriving);
 
     // a link start, the far end's current one unless another word is given, takes the place of an idle flit
     if (inject_start && far.link_open && f_valid(to_dut) == 0) begin
-      to_dut[63:0] = inject_word != 0 ? inject_word : link_start_word(far.stream, far.tx_echo, far.session);
+      to_dut[63:0] = inject_word != 0 ? inject_word : far.start_word();
       to_dut[296] = 1;
       to_dut[300] = 1;
+      if (inject_fields)
+        to_dut[319:304] = inject_fields_value;
       to_dut = seal_flit(to_dut);
       inject_start = 0;
       starts_injected++;
     end
+
+    // an acknowledgment of an older stream right behind the far link start that the dut binds to, so
+    // that it arrives before the dut's own new link start has gone out
+    if (stale_ack_due && f_valid(to_dut) == 0 && !f_ack(to_dut)) begin
+      to_dut[304] = 1;
+      to_dut[313:306] = 8'h40;
+      to_dut = seal_flit(to_dut);
+      stale_ack_due = 0;
+      stale_acks_injected++;
+    end
+    if (inject_stale_ack && is_link_start(to_dut) && start_echo(to_dut) == m_own_session && start_far_stream(to_dut) == 0) begin
+      stale_ack_due = 1;
+      inject_stale_ack = 0;
+    end
     if (inject_nak && far.rx_running && f_valid(to_dut) == 0 && !f_ack(to_dut)) begin
       to_dut[304] = 1;
       to_dut[305] = 1;
@@ -272,6 +310,9 @@ module tb_top;
   int m_naks_received;
   int m_restarts;
   int m_restarts_all;
+
+  // last cycle in which the bench counted an event of each error counter, by register address
+  longint counted_at [bit [7:0]];
   longint m_running_since;
   longint m_stopped_at;
   bit [7:0] due_echo [$];
@@ -309,6 +350,13 @@ module tb_top;
   int replay_samples;
   longint ack_progress_at;
   longint first_replay_at;
+  int t_acks_sent;
+  int t_far_stream_starts;
+  int t_refilled_replays;
+  bit [7:0] t_first_far_stream;
+  int far_stream_lag_least;
+  int far_stream_lag_most;
+
   bit [7:0] last_nak_seq;
   longint last_nak_accepted;
   longint m_accepted;
@@ -317,6 +365,16 @@ module tb_top;
   longint nak_interval_min;
   longint nak_interval_max;
 
+  // far stream numbers that the receiver ran with, by cycle, and far link starts that it must ignore
+  bit [7:0] m_far_stream_history [16];
+  int ignored_starts;
+  int ignored_in_run;
+  int ignored_pending;
+  int ignored_for_session;
+  int fields_before_start;
+  longint before_start_at;
+  int start_gap_least;
+
   function automatic void dut_tx_window(bit nak, bit [7:0] n);
     bit [7:0] previous;
     if (!t_started || t_restart_pending)
@@ -335,8 +393,13 @@ module tb_top;
   function automatic void mirror_link_fields(bit [319:0] f);
     if (!f_ack(f))
       return;
+    if (!t_started || t_restart_pending) begin
+      fields_before_start++;
+      before_start_at = cycle;
+    end
     if (f_nak(f)) begin
       m_naks_received++;
+      counted_at[ADDR_NAKS_RECEIVED] = cycle;
       if (t_started && !measuring_replay && f_ack_seq(f) != t_next
           && 8'(f_ack_seq(f) - t_oldest) <= 8'(t_next - t_oldest)) begin
         measuring_replay = 1;
@@ -348,13 +411,28 @@ module tb_top;
   endfunction
 
   // the receiver binds only a stream made for its own session, and the transmitter restarts when the
-  // far session moved or when the far receiver waits in START while the own stream is open
+  // far session moved or when the far receiver waits in START while the own stream is open. A far
+  // stream number other than 0 must name the own stream, and only 0 is taken while a transmitter restart
+  // is pending, so a link start sent while the far receiver ran with an older stream is ignored.
   function automatic void mirror_link_start(bit [319:0] f);
-    bit [7:0] s, e, n;
+    bit [7:0] s, e, n, r;
     bit transmit_restart;
     s = start_session(f);
     e = start_echo(f);
     n = start_stream(f);
+    r = start_far_stream(f);
+    if (r != 0 && (!t_started || t_restart_pending || r != t_stream)) begin
+      ignored_starts++;
+      if (t_started && t_restart_pending) begin
+        ignored_pending++;
+        before_start_at = cycle;
+      end
+      if (m_running)
+        ignored_in_run++;
+      else if (e == m_own_session)
+        ignored_for_session++;
+      return;
+    end
     if (m_running && s == m_bound_session && e == m_bound_echo && n == m_bound_stream) begin
       duplicate_starts++;
       duplicate_start_at = cycle;
@@ -362,12 +440,13 @@ module tb_top;
       mirror_link_fields(f);
       return;
     end
-    transmit_restart = s != m_tx_echo || (e == 0 && t_start_acked && !t_restart_pending);
+    transmit_restart = s != m_tx_echo || ((e == 0 || r == 0) && t_start_acked && !t_restart_pending);
     m_restarts_all++;
     for (int c = 0; c < CHANNELS; c++)
       far.freed_at[c].delete();
     if (m_running) begin
       m_restarts++;
+      counted_at[ADDR_LINK_RESTARTS] = cycle;
       m_stopped_at = cycle;
     end
     m_running = e == m_own_session;
@@ -424,8 +503,10 @@ module tb_top;
       end
 
       if (!flit_good(f)) begin
-        if (m_running)
+        if (m_running) begin
           m_crc_errors++;
+          counted_at[ADDR_CRC_ERRORS] = cycle;
+        end
       end else if (is_link_start(f))
         mirror_link_start(f);
       else if (m_running) begin
@@ -435,14 +516,16 @@ module tb_top;
             accept_at[m_expected] = cycle;
             m_expected++;
             m_accepted++;
-          end else if (8'(f_seq(f) - m_expected) < 128)
+          end else if (8'(f_seq(f) - m_expected) < 128) begin
             m_seq_errors++;
-          else
+            counted_at[ADDR_SEQ_ERRORS] = cycle;
+          end else
             duplicate_at = cycle;
         end
       end
     end
     rrst_low_before = rrst_n !== 1'b1;
+    m_far_stream_history[cycle % 16] = m_running ? m_bound_stream : 8'h00;
   end
 
   // the first start after a link reset opens stream 0 with echo 0, each later one follows a due
@@ -454,7 +537,7 @@ module tb_top;
     s = start_session(f);
     e = start_echo(f);
     n = start_stream(f);
-    if (f[60:24] != 0)
+    if (f[60:32] != 0)
       fail($sformatf("dut link start word %h has reserved bits set", f[63:0]));
     if (start_after_reset_due) begin
       // after a wrong session the mirror takes the dut's, so that the bring-up is still judged
@@ -492,6 +575,37 @@ module tb_top;
       fail($sformatf("dut link start stream %0d echoes %0d, expected %0d", n, e, echo_due));
   endfunction
 
+  // The far stream number is filled in at flit select from the receiver's state, which follows a flit at
+  // the receive pins three edges later, and a flit leaves flit select two edges before it is at the
+  // transmit pins. The number must therefore be one that the receiver ran with 1 to 10 cycles before,
+  // 10 being the interface's limit from a flit at the receive pins to the link fields it causes.
+  localparam int FAR_STREAM_LAG = 10;
+
+  function automatic void check_far_stream(bit [319:0] f);
+    bit [7:0] r;
+    int lag, age;
+    r = start_far_stream(f);
+    lag = 0;
+    for (int k = 1; k <= FAR_STREAM_LAG && lag == 0; k++)
+      if (m_far_stream_history[(cycle - k) % 16] == r)
+        lag = k;
+    if (lag == 0) begin
+      fail($sformatf("dut link start %h carries far stream number %0d, but its receiver ran with %0d to %0d in the last %0d cycles",
+                     f[63:0], r, m_far_stream_history[(cycle - 1) % 16], m_far_stream_history[(cycle - FAR_STREAM_LAG) % 16],
+                     FAR_STREAM_LAG));
+      return;
+    end
+
+    // bounds of the delay seen: an older number gives a lower bound, a number taken recently an upper one
+    age = lag;
+    while (age < FAR_STREAM_LAG && m_far_stream_history[(cycle - age - 1) % 16] == r)
+      age++;
+    if (lag > far_stream_lag_least)
+      far_stream_lag_least = lag;
+    if (lag == 1 && age < FAR_STREAM_LAG && age < far_stream_lag_most)
+      far_stream_lag_most = age;
+  endfunction
+
   // an acknowledgment that covers new flits is due after ACK_BATCH of them or ACK_TIME cycles after the
   // first; a duplicate or a new binding asks for one at once
   localparam int ACK_PIPELINE = 4;
@@ -539,6 +653,7 @@ module tb_top;
       else begin
         if (f_nak(f)) begin
           t_naks_sent++;
+          counted_at[ADDR_NAKS_SENT] = cycle;
           if (f_ack_seq(f) == last_nak_seq && m_accepted == last_nak_accepted && last_nak_at > 0) begin
             nak_repeats++;
             if (cycle - last_nak_at < nak_interval_min)
@@ -550,6 +665,8 @@ module tb_top;
           last_nak_accepted = m_accepted;
           last_nak_at = cycle;
         end
+        if (f_ack(f))
+          t_acks_sent++;
         if ((f_ack(f) || f_nak(f)) && !m_running && cycle - m_stopped_at > 12)
           fail("dut sent acknowledgment fields while its receiver is bound to no far stream made for its session");
         if (f_nak(f) && !f_ack(f))
@@ -563,7 +680,10 @@ module tb_top;
         if (f_valid(f) != 0)
           t_sequenced++;
         if (is_link_start(f)) begin
-          if (!t_started || f[63:0] != t_store[0][63:0]) begin
+          check_far_stream(f);
+          if (start_far_stream(f) != 0)
+            t_far_stream_starts++;
+          if (!t_started || start_name(f[63:0]) != t_store[0][63:0]) begin
             check_new_start(f);
             t_session = start_session(f);
             t_stream = start_stream(f);
@@ -575,12 +695,19 @@ module tb_top;
             t_oldest = 0;
             measuring_replay = 0;
             board.mark_at_risk(TO_FAR);
-            t_store[0] = {f[303:296], f[255:0]};
-          end else if ({f[303:296], f[255:0]} != t_store[0])
+            t_store[0] = {f[303:296], f[255:64], start_name(f[63:0])};
+            t_first_far_stream = start_far_stream(f);
+            if (before_start_at > 0 && cycle - before_start_at < start_gap_least)
+              start_gap_least = cycle - before_start_at;
+            before_start_at = 0;
+          end else if ({f[303:296], f[255:64], start_name(f[63:0])} != t_store[0])
             fail($sformatf("dut repeated its link start with other contents (%h, first sent %h)", f[63:0],
                            t_store[0][63:0]));
-          else
+          else begin
             t_start_replays++;
+            if (start_far_stream(f) != t_first_far_stream)
+              t_refilled_replays++;
+          end
         end else if (f_valid(f) != 0) begin
           if (!t_started)
             fail("dut sent a sequenced flit before its link start");
@@ -1005,28 +1132,52 @@ module tb_top;
         source.add_packet(c, bytes);
   endfunction
 
+  // The dut counts an event a few cycles after it passes the pins, and the read takes its value some
+  // cycles after the request, so a counter read stands only if nothing that it counts passed the pins
+  // from COUNT_SETTLE cycles before the request until the bench compares. Each read fails otherwise.
+  localparam int COUNT_SETTLE = 32;
+
+  task automatic read_counter(input bit [7:0] addr, output bit [31:0] value, input string what);
+    longint begun;
+    begun = cycle;
+    reg_read(addr, value);
+    if (counted_at.exists(addr) && counted_at[addr] + COUNT_SETTLE >= begun)
+      fail($sformatf("%s: the bench counted an event of register %h in cycle %0d, within the read that began in cycle %0d",
+                     what, addr, counted_at[addr], begun));
+  endtask
+
+  // A far end with a NAK pending repeats it until an in-sequence flit arrives, and one that finds a bad
+  // flit sends a NAK at once, which can happen on an idle link while acknowledgments to it are dropped.
+  // Its acknowledgments and NAKs are therefore held while the counters are read.
   task automatic check_counters(string what, bit exact);
     bit [31:0] value;
+    bit held;
+    held = far.hold_acks;
+`ifndef BENCH_BAD_UNHELD
+    far.hold_acks = 1;
+`endif
+    wait_cycles(channel_latency + COUNT_SETTLE + 8);
     reg_expect(ADDR_PROTOCOL_ERRORS, 0, what);
-    reg_read(ADDR_CRC_ERRORS, value);
+    read_counter(ADDR_CRC_ERRORS, value, what);
     if (exact && value != (m_crc_errors > 16'hFFFF ? 16'hFFFF : m_crc_errors))
       fail($sformatf("%s: CRC_ERRORS %0d, %0d bad flits reached the running receiver", what, value, m_crc_errors));
-    reg_read(ADDR_SEQ_ERRORS, value);
+    read_counter(ADDR_SEQ_ERRORS, value, what);
     if (exact && value != m_seq_errors)
       fail($sformatf("%s: SEQ_ERRORS %0d, expected %0d", what, value, m_seq_errors));
-    reg_read(ADDR_NAKS_SENT, value);
+    read_counter(ADDR_NAKS_SENT, value, what);
     if (exact && value != t_naks_sent)
       fail($sformatf("%s: NAKS_SENT %0d, %0d NAKs seen at the transmit pins", what, value, t_naks_sent));
-    reg_read(ADDR_NAKS_RECEIVED, value);
+    read_counter(ADDR_NAKS_RECEIVED, value, what);
     if (exact && value != m_naks_received)
       fail($sformatf("%s: NAKS_RECEIVED %0d, %0d NAKs reached the receiver", what, value, m_naks_received));
     reg_read(ADDR_REPLAYS, value);
     if (exact && m_naks_received > 0 && value == 0)
       fail($sformatf("%s: REPLAYS is 0 after %0d NAKs", what, m_naks_received));
-    reg_read(ADDR_LINK_RESTARTS, value);
+    read_counter(ADDR_LINK_RESTARTS, value, what);
     if (exact && value != m_restarts)
       fail($sformatf("%s: LINK_RESTARTS %0d, expected %0d restarts of a running receiver (%0d new far streams in all)",
                      what, value, m_restarts, m_restarts_all));
+    far.hold_acks = held;
   endtask
 
   task automatic check_idle_state(string what);
@@ -1067,6 +1218,9 @@ module tb_top;
       return;
     finished = 1;
     close_part();
+    if (far.release_1_2)
+      $display("%s: the far end of release 1.2 sent %0d link starts and the dut %0d with a far stream number",
+               test_name, far.starts_sent, t_far_stream_starts);
     if (reason != "")
       fail(reason);
     if (error_count == 0)
@@ -1102,6 +1256,8 @@ module tb_top;
     acks_dropped = 0;
     inject_start = 0;
     inject_word = 0;
+    inject_fields = 0;
+    inject_fields_value = 0;
     hold_far_tx = 0;
     starts_injected = 0;
     drop_start_ack = 0;
@@ -1109,6 +1265,29 @@ module tb_top;
     inject_nak = 0;
     inject_nak_seq = 0;
     naks_injected = 0;
+    starts_to_lose = 0;
+    lose_every_start = 0;
+    starts_lost = 0;
+    drop_zero_acks_to_far = 0;
+    zero_acks_dropped = 0;
+    inject_stale_ack = 0;
+    stale_ack_due = 0;
+    stale_acks_injected = 0;
+    t_acks_sent = 0;
+    t_far_stream_starts = 0;
+    t_refilled_replays = 0;
+    t_first_far_stream = 0;
+    far_stream_lag_least = 0;
+    far_stream_lag_most = FAR_STREAM_LAG;
+    for (int i = 0; i < 16; i++)
+      m_far_stream_history[i] = 0;
+    ignored_starts = 0;
+    ignored_in_run = 0;
+    ignored_pending = 0;
+    ignored_for_session = 0;
+    fields_before_start = 0;
+    before_start_at = 0;
+    start_gap_least = 1000;
     for (int i = 0; i < 256; i++)
       accept_at[i] = 0;
     duplicate_at = 0;
@@ -1151,6 +1330,7 @@ module tb_top;
     m_seq_errors = 0;
     m_naks_received = 0;
     m_restarts = 0;
+    counted_at.delete();
     t_started = 0;
     t_next = 0;
     t_oldest = 0;
@@ -1205,6 +1385,7 @@ module tb_top;
   initial begin
     int seed;
     int limit_ns;
+    string far_release;
     clear_bench_state();
     for (int i = 0; i < 8; i++) begin
       bit [319:0] sample;
@@ -1224,6 +1405,12 @@ module tb_top;
     core_source = new;
     far_source = new;
     far = new(board, far_source);
+    if (!$value$plusargs("far=%s", far_release))
+      far_release = "1.3";
+    if (far_release == "1.2")
+      far.release_1_2 = 1;
+    else if (far_release != "1.3")
+      fail($sformatf("unknown far-end release %s", far_release));
     limit_ns = run_limit_ns(test_name) + (next_test != "" ? run_limit_ns(next_test) : 0);
     fork
       begin
