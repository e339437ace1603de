function automatic int run_limit_ns(string name);
  case (name)
    "workload": return 20000;
    "r2_regreset": return 40000;
    "resets": return 40000;
    "farreset": return 40000;
    "restarts": return 40000;
    "sessions": return 60000;
    "reuse": return 60000;
    "e5_reuse": return 80000;
    default: return 25000;
  endcase
endfunction

task automatic run_test(string name);
  case (name)
    "workload": run_workload();
    "errors": run_errors();
    "r1_hold": run_r1_hold();
    "r2_regreset": run_r2_regreset();
    "r11_pause": run_r11_pause();
    "resets": run_resets();
    "farreset": run_farreset();
    "restarts": run_restarts();
    "sessions": run_sessions();
    "reuse": run_reuse();
    "e5_reuse": run_e5_reuse();
    "wrap": run_wrap();
    "bytes": run_bytes();
    "credits": run_credits();
    "slots": run_slots();
    "registers": run_registers();
    "channels": run_channels();
    "replay_ack": run_replay_ack();
    "timer_zero": run_timer_zero();
    "restart_xon": run_restart_xon();
    "overlap_xon": run_overlap_xon();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask

// a receiver that saw a bad idle flit stays NAK-pending until the next sequenced flit, so a
// little traffic follows every injection window to settle the counters
task automatic stop_injection();
  corrupt_to_dut_permille = 0;
  corrupt_to_far_permille = 0;
  drop_ack_permille = 0;
  drop_nak_permille = 0;
  wait_cycles(10);
  add_round_robin(core_source, 1, 40);
  add_round_robin(far_source, 1, 40);
endtask

// full rate on every channel in both directions
task automatic run_workload();
  longint words_start, bytes_start;
  realtime time_start;
  real window_ns, link_gbps, payload_gbps;
  min_segments = 12000;
  far.scatter_credits = 0;
  add_round_robin(core_source, 20, 1024);
  add_round_robin(far_source, 20, 1024);
  core_enable = 1;
  wait_cycles(1500);
  @(negedge lclk);
  words_start = far.words_accepted;
  bytes_start = rx_bytes;
  time_start = $realtime;
  wait_cycles(7000);
  @(negedge lclk);
  window_ns = $realtime - time_start;
  link_gbps = (far.words_accepted - words_start) * 64.0 / window_ns;
  payload_gbps = (rx_bytes - bytes_start) * 8.0 / window_ns;
  if (core_source.total() == 0 || far_source.total() == 0)
    fail("workload traffic ran out before the end of the measuring window");
  $display("FIGURE link_gbps %0.2f", link_gbps);
  $display("FIGURE payload_gbps %0.2f", payload_gbps);
  $display("workload: %0d partial flits from the dut, far-end worst latency %0d, core worst latency %0d",
           far.dut_partial_flits, board.worst_latency[TO_FAR], board.worst_latency[TO_CORE]);
  $display("workload: dut returned %0d rows in boundary words and %0d in %0d credit words, the far end %0d and %0d",
           far.rows_by_boundary, far.rows_by_credit, far.dut_credit_slot[0] + far.dut_credit_slot[1]
           + far.dut_credit_slot[2] + far.dut_credit_slot[3], far.own_rows_by_boundary, far.own_rows_by_credit);
  if (link_gbps < 285.0)
    fail($sformatf("link rate %0.2f Gb/s is below 285", link_gbps));
  if (payload_gbps < 270.0)
    fail($sformatf("payload rate %0.2f Gb/s is below 270", payload_gbps));
  check_ack_latency("workload");
  wait_drained(6000);
  check_counters("workload", 1);
  check_idle_state("workload");
endtask

// the batch timeout bounds how long an accepted flit waits for its acknowledgment
task automatic check_ack_latency(string what);
  int bound;
  bound = 2 * channel_latency + 8 + 20;
  if (far.worst_ack_latency > bound)
    fail($sformatf("%s: a flit waited %0d cycles for its acknowledgment, more than %0d", what,
                   far.worst_ack_latency, bound));
endtask

// CRC errors both ways and lost acknowledgments
task automatic run_errors();
  min_segments = 3000;
  reg_write_word(ADDR_NAK_TIME, 48);
  reg_write_word(ADDR_REPLAY_TIME, 160);
  far.nak_time = 48;
  far.replay_time = 160;
  add_traffic(core_source, 400, 1, 700, 16'hFFFF);
  add_traffic(far_source, 400, 1, 700, 16'hFFFF);
  core_enable = 1;
  corrupt_to_dut_permille = 6;
  corrupt_to_far_permille = 6;
  drop_ack_permille = 40;
  drop_nak_permille = 300;
  wait_cycles(3500);
  stop_injection();
  wait_drained(8000);
  $display("FIGURE replay_cycles %0d", worst_replay);
  $display("errors: %0d flits corrupted toward the dut, %0d toward the far end, %0d acknowledgments dropped, %0d replays timed",
           injected_to_dut, injected_to_far, acks_dropped, replay_samples);
  if (worst_replay > REPLAY_LIMIT)
    fail($sformatf("replay loop took %0d cycles, limit %0d", worst_replay, REPLAY_LIMIT));
  if (replay_samples < 5)
    fail($sformatf("only %0d replays were timed", replay_samples));
  if (far.naks_sent < 5 || far.replays < 5)
    fail("too few NAKs or replays toward the dut");
  $display("errors: %0d repeated NAKs, %0d to %0d cycles apart", nak_repeats, nak_interval_min, nak_interval_max);
  if (nak_repeats == 0)
    fail("no NAK was repeated");
  else if (nak_interval_min < 48 - 1 || nak_interval_max > 48 + 4)
    fail($sformatf("NAKs repeated %0d to %0d cycles apart, NAK_TIME is 48", nak_interval_min, nak_interval_max));
  check_counters("errors", 1);
  check_idle_state("errors");
endtask

// one queue held full while the others keep delivering
task automatic run_r1_hold();
  int delivered_before [CHANNELS];
  bit xoff_seen;
  bit credit_empty_seen;
  min_segments = 3000;
  for (int i = 0; i < 40; i++) begin
    far_source.add_packet(3, 1024);
    far_source.add_packet(5, 1024);
  end
  add_traffic(far_source, 40, 64, 512, 16'hF0F0);
  add_traffic(core_source, 120, 1, 1024, 16'hFFFF);
  core_enable = 1;
  wait_cycles(300);
  rx_hold[3] = 1;
  corrupt_to_dut_permille = 3;
  corrupt_to_far_permille = 3;
  for (int c = 0; c < CHANNELS; c++)
    delivered_before[c] = rx_delivered[c];
  for (int i = 0; i < 3000; i++) begin
    @(posedge lclk);
    if (far.dut_xon[3] == 0 && i > 100)
      xoff_seen = 1;
    if (far.credit[3] == 0)
      credit_empty_seen = 1;
  end
  if (rx_delivered[5] - delivered_before[5] < 200)
    fail($sformatf("channel 5 delivered %0d segments while channel 3 was held", rx_delivered[5] - delivered_before[5]));
  if (rx_delivered[3] - delivered_before[3] > ROWS + 4)
    fail($sformatf("channel 3 delivered %0d segments with its ready bit low", rx_delivered[3] - delivered_before[3]));
  if (!xoff_seen)
    fail("the dut calendar never showed XOFF for the held channel");
  if (!credit_empty_seen)
    fail("the far end never ran out of credit on the held channel");
  stop_injection();
  rx_hold[3] = 0;
  wait_drained(8000);
  for (int round = 0; round < 2; round++) begin
    fill_queue_rows(0, round);
    fill_queue_rows(5, round);
  end
  check_counters("r1_hold", 1);
  check_idle_state("r1_hold");
endtask

// every row of one receive queue is written and read with a descriptor that differs from the one it held
// in the other round. Each round fills the empty queue with exactly ROWS segments, so a position should land
// in the same row both times, and every position changes its start or end flag between the rounds.
task automatic fill_queue_rows(int c, int round);
  int delivered_before, waited;
  wait_drained(4000);
  rx_hold[c] = 1;
  wait_cycles(4);
  delivered_before = rx_delivered[c];
  for (int i = 0; i < ROWS; i++) begin
    segment_t s;
    int place;
    place = round == 0 ? i % 4 : (i + 1) % 4;
    s.data = random_data();
    s.channel = c;
    s.start = place == 0 || place == 1;
    s.last = place == 0 || place == 3;
    s.bytes = !s.last ? 5'd0 : round == 0 ? 5'((7 * i + 3) % 32) : 5'((11 * i + 20) % 32);
    far_source.pending[c].push_back(s);
  end
  for (waited = 0; waited < 2000 && (far.credit[c] > 0 || far_source.pending[c].size() > 0); waited++)
    @(posedge lclk);
  wait_cycles(40);
  if (far.credit[c] != 0 || rx_delivered[c] != delivered_before)
    fail($sformatf("round %0d: channel %0d queued %0d of %0d segments and delivered %0d with its ready bit low",
                   round, c, ROWS - far.credit[c], ROWS, rx_delivered[c] - delivered_before));
  rx_hold[c] = 0;
  wait_drained(4000);
  if (rx_delivered[c] - delivered_before != ROWS)
    fail($sformatf("round %0d: channel %0d delivered %0d of %0d queued segments", round, c,
                   rx_delivered[c] - delivered_before, ROWS));
endtask

// link reset alone in each phase of a register write
task automatic run_r2_regreset();
  bit [31:0] value;
  bit ok;
  int phases;
  min_segments = 300;
  add_traffic(core_source, 400, 1, 256, 16'hFFFF);
  add_traffic(far_source, 400, 1, 256, 16'hFFFF);
  core_enable = 1;
  core_gap_permille = 600;
  phases = 48;
  for (int k = 0; k < phases; k++) begin
    bit [31:0] first_value, second_value;
    first_value = 10'h155 + k;
    second_value = 10'h2AA - k;
    fork
      reg_access(1, ADDR_NAK_TIME, first_value, value, ok);
      begin
        @(posedge rclk);
        repeat (k) @(posedge lclk);
        pulse_lrst(16);
      end
    join
    if (!ok)
      fail($sformatf("phase %0d: the write got no acknowledge", k));
    reg_read(ADDR_NAK_TIME, value);
    if (ack_seen_at < lrst_fall_at && value != 96)
      fail($sformatf("phase %0d: write acknowledged before the reset was repeated after it (NAK_TIME %0d)", k, value));
    if (value != 96 && value != first_value)
      fail($sformatf("phase %0d: NAK_TIME reads %0d after the reset", k, value));
    reg_write_word(ADDR_NAK_TIME, second_value);
    reg_expect(ADDR_NAK_TIME, second_value, $sformatf("phase %0d", k));
    reg_expect(ADDR_ID, dut_id(), $sformatf("phase %0d", k));
    wait_link_up($sformatf("link reset in phase %0d", k));
  end
  core_gap_permille = 0;
  wait_drained(8000);
  check_idle_state("r2_regreset");
endtask

// pause mid-packet in both directions
task automatic run_r11_pause();
  packet_source stash;
  min_segments = 150;
  stash = new;
  core_enable = 1;
  for (int round = 0; round < 8; round++) begin
    int c, sent;
    c = $urandom_range(0, CHANNELS - 1);
    sent = $urandom_range(1, 6);
    stash.add_packet(c, 256);
    for (int i = 0; i < sent; i++) begin
      segment_t s;
      s = stash.pending[c].pop_front();
      core_source.pending[c].push_back(s);
      s.data = random_data();
      far_source.pending[c].push_back(s);
    end
    wait_cycles(100);
    if (board.expected[TO_FAR][c].size() != 0 || core_source.pending[c].size() != 0)
      fail($sformatf("round %0d: the far end holds a finished segment during the pause", round));
    if (board.expected[TO_CORE][c].size() != 0 || far_source.pending[c].size() != 0)
      fail($sformatf("round %0d: the dut holds a finished segment during the pause", round));
    while (stash.pending[c].size() > 0) begin
      segment_t s;
      s = stash.pending[c].pop_front();
      core_source.pending[c].push_back(s);
      s.data = random_data();
      far_source.pending[c].push_back(s);
    end
    wait_cycles(150);
  end
  add_traffic(core_source, 40, 1, 300, 16'hFFFF);
  add_traffic(far_source, 40, 1, 300, 16'hFFFF);
  wait_drained(4000);
  $display("r11_pause: worst latency %0d cycles to the far end, %0d to the core", board.worst_latency[TO_FAR],
           board.worst_latency[TO_CORE]);
  if (board.worst_latency[TO_FAR] > channel_latency + 32 || board.worst_latency[TO_CORE] > channel_latency + 32)
    fail($sformatf("a segment took more than %0d cycles to be delivered", channel_latency + 32));
  check_counters("r11_pause", 1);
endtask

task automatic check_register_after(string what);
  reg_write_word(ADDR_CREDIT_TIME, 8'h5A);
  reg_expect(ADDR_CREDIT_TIME, 8'h5A, what);
  reg_expect(ADDR_ID, dut_id(), what);
  reg_write_word(ADDR_CREDIT_TIME, 16);
endtask

// each reset alone and together, at minimum length, in mid-traffic and mid-access
task automatic run_resets();
  bit [31:0] value;
  bit ok;
  int far_saw_one;
  min_segments = 800;
  add_traffic(core_source, 600, 1, 512, 16'hFFFF);
  add_traffic(far_source, 600, 1, 512, 16'hFFFF);
  core_enable = 1;
  core_ignore_xon = 1;
  core_gap_permille = 300;
  wait_cycles(400);

  // link reset alone, transfer offered in the first cycle after
  for (int i = 0; i < 3; i++) begin
    wait_cycles($urandom_range(50, 300));
    pulse_lrst(16);
    if (core_tx_valid !== 1'b1 && core_source.total() > 0)
      fail("no core transfer was offered in the first cycle after the link reset");
    reg_expect(ADDR_ID, dut_id(), "first access after a link reset");
    wait_link_up("a link reset alone");
    check_register_after("after a link reset alone");
  end

  // register reset alone, access in the first cycle after; the session and the link carry on
  for (int i = 0; i < 3; i++) begin
    int starts_before, delivered_before;
    wait_cycles($urandom_range(50, 300));
    starts_before = t_starts;
    delivered_before = board.matched[TO_FAR] + board.matched[TO_CORE];
    pulse_rrst(4);
    reg_expect(ADDR_ID, dut_id(), "first access after a register reset");
    check_register_after("after a register reset alone");
    reg_read(ADDR_STATUS, value);
    if (value[1:0] !== 2'b11 || value[15:8] != t_session || value[23:16] != far.session)
      fail($sformatf("STATUS reads %h after a register reset alone, running with local session %0d and far session %0d expected",
                     value, t_session, far.session));
    if (t_starts != starts_before)
      fail("a register reset alone made the dut send a link start");
    if (board.matched[TO_FAR] + board.matched[TO_CORE] == delivered_before)
      fail("no segment was delivered across a register reset alone");
  end

  // register reset in each register-clock cycle of a write
  for (int k = 0; k < 12; k++) begin
    fork
      reg_access(1, ADDR_CREDIT_TIME, 8'h20 + k, value, ok);
      begin
        repeat (k + 1) @(posedge rclk);
        pulse_rrst(4);
      end
    join
    reg_read(ADDR_CREDIT_TIME, value);
    if (value != 16 && value != 8'h20 + k)
      fail($sformatf("register reset in cycle %0d of a write left CREDIT_TIME at %0d", k, value));
    check_register_after($sformatf("register reset in cycle %0d of a write", k));
  end

  // link reset in each register-clock cycle of a read
  for (int k = 0; k < 10; k++) begin
    fork
      reg_access(0, ADDR_ID, 0, value, ok);
      begin
        repeat (k + 1) @(posedge rclk);
        pulse_lrst(16);
      end
    join
    if (!ok || value != dut_id())
      fail($sformatf("link reset in cycle %0d of a read returned %h", k, value));
    wait_link_up("a link reset during a read");
    if (k == 0 && t_session != 1)
      fail($sformatf("the first link reset after register resets gave session %0d, expected 1", t_session));
  end

  // both resets together, from random states and in each cycle of a write; from the second on the
  // far end last saw session 1, which the new start carries again
  far_saw_one = 0;
  for (int k = 0; k < 10; k++) begin
    if (far.dut_session == 1)
      far_saw_one++;
    fork
      reg_access(1, ADDR_CREDIT_TIME, 8'h40 + k, value, ok);
      begin
        repeat (k + 1) @(posedge rclk);
        pulse_both(16);
      end
    join
    wait_link_up("both resets together");
    if (t_session != 1)
      fail($sformatf("both resets together gave session %0d, expected 1", t_session));
    reg_read(ADDR_CREDIT_TIME, value);
    if (value != 16 && value != 8'h40 + k)
      fail($sformatf("both resets in cycle %0d of a write left CREDIT_TIME at %0d", k, value));
    check_register_after($sformatf("both resets in cycle %0d of a write", k));
  end

  $display("resets: the far end had last seen session 1 before %0d of 10 resets together", far_saw_one);
  if (far_saw_one < 5)
    fail($sformatf("the far end saw session 1 before only %0d of the resets together", far_saw_one));
  core_ignore_xon = 0;
  core_gap_permille = 0;
  wait_drained(10000);
  check_idle_state("resets");
endtask

// link start counts of both ends since a mark, and that the ends then stay quiet and bound to each other
int dut_starts_mark;
int far_starts_mark;

function automatic void mark_starts();
  dut_starts_mark = t_starts;
  far_starts_mark = far.starts_sent;
endfunction

// an end sends one start per own reset and at most one more per reset of either end
task automatic expect_settled(string what, int dut_resets, int far_resets);
  int dut_sent, far_sent;
  wait_link_up(what);
  wait_cycles(200);
  dut_sent = t_starts - dut_starts_mark;
  far_sent = far.starts_sent - far_starts_mark;
  $display("farreset: %s took %0d dut and %0d far link starts", what, dut_sent, far_sent);
  if (dut_sent < dut_resets || dut_sent > 2 * dut_resets + far_resets || dut_sent == 0
      || far_sent < far_resets || far_sent > 2 * far_resets + dut_resets || far_sent == 0)
    fail($sformatf("%s took %0d dut and %0d far link starts", what, dut_sent, far_sent));
  mark_starts();
  wait_cycles(800);
  if (t_starts != dut_starts_mark || far.starts_sent != far_starts_mark)
    fail($sformatf("the ends kept restarting after %s (%0d dut and %0d far link starts)", what,
                   t_starts - dut_starts_mark, far.starts_sent - far_starts_mark));
  if (!(far.rx_running && far.dut_session == t_session && far.dut_echo == far.session && far.dut_stream == t_stream))
    fail($sformatf("after %s the far end is bound to dut stream %0d/%0d/%0d, the dut sends %0d/%0d/%0d", what,
                   far.dut_session, far.dut_echo, far.dut_stream, t_session, far.session, t_stream));
  if (!(m_running && m_bound_session == far.session && m_bound_echo == t_session && m_bound_stream == far.stream))
    fail($sformatf("after %s the dut is bound to far stream %0d/%0d/%0d, the far end sends %0d/%0d/%0d", what,
                   m_bound_session, m_bound_echo, m_bound_stream, far.session, t_session, far.stream));
endtask

// resets of either end alone, together and twice within a round trip, a duplicate and a stale far
// link start, and a lost acknowledgment of the dut's link start
task automatic run_farreset();
  bit [31:0] value;
  bit [63:0] stale;
  int restarts_before, duplicates_before, replays_before, injected_before;
  min_segments = 1500;
  reg_write_word(ADDR_LINK_GUARD, 2 * channel_latency);
  add_traffic(core_source, 300, 1, 1024, 16'hFFFF);
  add_traffic(far_source, 300, 1, 1024, 16'hFFFF);
  core_enable = 1;

  // far end alone: its new start has echo 0, so the dut restarts both sides once
  for (int i = 0; i < 3; i++) begin
    wait_cycles($urandom_range(200, 600));
    board.mark_at_risk(TO_FAR);
    mark_starts();
    far.hard_reset($urandom_range(4, 30));
    wait_cycles(5);

    // a second copy of the far start follows, six cycles behind and then right behind it, before
    // the dut's new start is acknowledged, and must not restart the dut's transmitter again
    if (i > 0) begin
      injected_before = starts_injected;
      for (int k = 0; k < 64 && far.starts_sent == far_starts_mark; k++)
        @(posedge lclk);
      wait_cycles(i == 1 ? 6 : 0);
      inject_word = 0;
      inject_start = 1;
      wait_cycles(2);
      inject_start = 0;
      if (starts_injected != injected_before + 1)
        fail("the copy of the far start after a far-end reset was not sent");
    end
    wait_link_up("a far-end reset");
    wait_cycles(100);
    if (m_restarts != i + 1)
      fail($sformatf("dut receiver left RUN %0d times after %0d far-end resets", m_restarts, i + 1));
    if (t_starts != dut_starts_mark + 1 || far.starts_sent != far_starts_mark + 2)
      fail($sformatf("a far-end reset took %0d dut and %0d far link starts, expected 1 and 2",
                     t_starts - dut_starts_mark, far.starts_sent - far_starts_mark));
    if (far.dut_echo != far.session)
      fail($sformatf("dut link start after a far-end reset echoes %0d, the far session is %0d", far.dut_echo, far.session));
  end
  value = 0;
  read_counter(ADDR_LINK_RESTARTS, value, "farreset");
  $display("farreset: LINK_RESTARTS reads %0d after three far-end resets, %0d restarts of a running receiver, %0d new far streams",
           value, m_restarts, m_restarts_all);
  if (value != 3)
    fail($sformatf("LINK_RESTARTS reads %0d after three far-end resets of the running link, expected 3", value));
  reg_read(ADDR_STATUS, value);
  if (value[0] !== 1'b1 || value[1] !== 1'b1 || value[15:8] != t_session || value[23:16] != far.session)
    fail($sformatf("STATUS reads %h, local session %0d and far session %0d expected", value, t_session, far.session));

  // a repeated link start of the bound far stream is a duplicate, and its acknowledgment is the
  // only one due after a pause of the far end
  restarts_before = m_restarts_all;
  injected_before = starts_injected;
  mark_starts();
  duplicate_starts = 0;
  hold_far_tx = 1;
  wait_cycles(40);
  inject_word = 0;
  inject_start = 1;
  wait_cycles(30);
  hold_far_tx = 0;
  wait_cycles(170);
  if (starts_injected != injected_before + 1 || duplicate_starts == 0)
    fail("the duplicate link start was not delivered to the dut");
  if (m_restarts_all != restarts_before || t_starts != dut_starts_mark)
    fail("a duplicate link start restarted the dut");

  // dut alone: the far end restarts both sides once, the dut then restarts its transmitter once
  restarts_before = far.restarts;
  wait_cycles($urandom_range(200, 600));
  mark_starts();
  pulse_lrst(16);
  wait_link_up("a dut link reset with the far end running");
  wait_cycles(100);
  if (far.restarts_run == 0 || far.restarts - restarts_before != 2)
    fail($sformatf("the far end restarted its receiver %0d times after a dut link reset, expected 2", far.restarts - restarts_before));
  if (t_starts != dut_starts_mark + 2 || far.starts_sent != far_starts_mark + 1)
    fail($sformatf("a dut link reset took %0d dut and %0d far link starts, expected 2 and 1",
                   t_starts - dut_starts_mark, far.starts_sent - far_starts_mark));
  wait_drained(10000);
  check_counters("farreset", 1);

  // both ends at once
  mark_starts();
  wait_cycles($urandom_range(100, 300));
  board.mark_at_risk(TO_FAR);
  fork
    pulse_lrst(16);
    far.hard_reset(16);
  join
  expect_settled("resets of both ends together", 1, 1);

  // the remaining cases need a channel long enough that a second start leaves before the answer to
  // the first arrives
  lengthen_channel(32);
  reg_write_word(ADDR_LINK_GUARD, 2 * channel_latency);
  add_traffic(core_source, 200, 1, 1024, 16'hFFFF);
  add_traffic(far_source, 200, 1, 1024, 16'hFFFF);

  // a stale far start, made for the dut's previous session, reaches the dut in START
  wait_cycles($urandom_range(200, 400));
  stale = link_start_word(far.stream, far.tx_echo, far.session);
  mark_starts();
  pulse_lrst(16);
  for (int i = 0; i < 64 && t_starts == dut_starts_mark; i++)
    @(posedge lclk);
  injected_before = starts_injected;
  inject_word = stale;
  inject_start = 1;
  wait_cycles(channel_latency + 4);
  inject_word = 0;
  if (starts_injected != injected_before + 1 || m_running)
    fail("the stale far link start did not reach the dut while it waited in START");
  expect_settled("a stale far link start after a dut reset", 1, 0);

  // the acknowledgment of the dut's start is lost, so the dut repeats the same start, which the far
  // end takes as a duplicate
  wait_cycles($urandom_range(100, 300));
  duplicates_before = far.duplicates;
  replays_before = t_start_replays;
  mark_starts();
  drop_start_ack = 1;
  pulse_lrst(16);
  for (int i = 0; i < 400 && start_acks_dropped == 0; i++)
    @(posedge lclk);
  if (start_acks_dropped != 1)
    fail("the acknowledgment of the dut's link start was not dropped");
  drop_start_ack = 0;
  expect_settled("a lost acknowledgment of the dut's link start", 1, 0);
  if (t_start_replays == replays_before || far.duplicates == duplicates_before)
    fail("the dut did not repeat its unacknowledged link start, or the far end did not take it as a duplicate");

  // dut twice within one round trip
  wait_cycles($urandom_range(200, 400));
  mark_starts();
  pulse_lrst(16);
  for (int i = 0; i < 64 && t_starts == dut_starts_mark; i++)
    @(posedge lclk);
  if (m_running || t_starts == dut_starts_mark)
    fail("the second dut link reset did not fall within the round trip of the first start");
  pulse_lrst(16);
  expect_settled("two dut link resets within a round trip", 2, 0);

  // far end twice within one round trip
  wait_cycles($urandom_range(100, 300));
  mark_starts();
  board.mark_at_risk(TO_FAR);
  far.hard_reset(4);
  for (int i = 0; i < 64 && far.starts_sent == far_starts_mark; i++)
    @(posedge lclk);
  if (far.rx_running || far.starts_sent == far_starts_mark)
    fail("the second far-end reset did not fall within the round trip of the first start");
  board.mark_at_risk(TO_FAR);
  far.hard_reset(4);
  expect_settled("two far-end resets within a round trip", 0, 2);

  wait_drained(10000);
  $display("farreset: the far end ignored %0d dut link starts and the dut %0d far link starts by their far stream numbers",
           far.starts_ignored, ignored_starts);
  check_counters("farreset", 1);
  check_idle_state("farreset");
endtask

// LINK_RESTARTS counts a receive restart only when the receiver was in RUN before the LINK START that
// caused it. The bench's own count of such restarts must agree, or the case did not run as intended.
task automatic expect_restarts(int count, string what);
  bit [31:0] value;
  read_counter(ADDR_LINK_RESTARTS, value, what);
  $display("restarts: LINK_RESTARTS reads %0d %s (%0d new far streams since the last link reset)", value, what,
           m_restarts_all);
  if (value != count)
    fail($sformatf("LINK_RESTARTS reads %0d %s, expected %0d", value, what, count));
  if (m_restarts != count)
    fail($sformatf("the receiver left RUN %0d times %s, the case needs %0d", m_restarts, what, count));
endtask

// a bring-up binds new far streams only while the receiver waits in START, so none of them counts
task automatic expect_clean_bring_up(string what);
  wait_link_up(what);
  wait_cycles(100);
  if (m_restarts_all < 1)
    fail($sformatf("%s bound no new far stream since the link reset", what));
  expect_restarts(0, $sformatf("after %s", what));
endtask

task automatic reset_far_end(int cycles);
  board.mark_at_risk(TO_FAR);
  far.hard_reset(cycles);
  wait_link_up("a far-end reset");
  wait_cycles(100);
endtask

// clean bring-ups from every mix of resets, far-end resets of the running link, duplicate link starts,
// clearing by a write and by a link-domain reset
task automatic run_restarts();
  int injected_before, far_before;
  min_segments = 800;
  expect_clean_bring_up("power-on with both resets");
  add_traffic(core_source, 400, 1, 1024, 16'hFFFF);
  add_traffic(far_source, 400, 1, 1024, 16'hFFFF);
  core_enable = 1;

  // far end alone, the second time with a copy of its start arriving while the dut waits in START
  for (int i = 0; i < 2; i++) begin
    wait_cycles($urandom_range(200, 500));
    board.mark_at_risk(TO_FAR);
    far_before = far.starts_sent;
    far.hard_reset($urandom_range(4, 30));
    if (i == 1) begin
      injected_before = starts_injected;
      for (int k = 0; k < 64 && far.starts_sent == far_before; k++)
        @(posedge lclk);
      inject_word = 0;
      inject_start = 1;
      wait_cycles(2);
      inject_start = 0;
      if (starts_injected != injected_before + 1)
        fail("the copy of the far start after a far-end reset was not sent");
    end
    wait_link_up("a far-end reset");
    wait_cycles(100);
    expect_restarts(i + 1, $sformatf("after %0d far-end resets of the running link", i + 1));
  end

  // duplicates of the bound far start, each sent while the far end pauses so that it finds an idle flit
  for (int i = 0; i < 2; i++) begin
    injected_before = starts_injected;
    duplicate_starts = 0;
    hold_far_tx = 1;
    wait_cycles(40);
    inject_word = 0;
    inject_start = 1;
    wait_cycles(30);
    hold_far_tx = 0;
    wait_cycles(170);
    if (starts_injected != injected_before + 1 || duplicate_starts != 1)
      fail("the duplicate link start was not delivered to the dut");
  end
  expect_restarts(2, "after two duplicate link starts");

  pulse_rrst(4);
  wait_cycles(100);
  expect_restarts(2, "after a register-domain reset alone");

  // a link-domain reset of the dut clears the count while the far end stays up
  wait_cycles($urandom_range(100, 300));
  pulse_lrst(16);
  expect_clean_bring_up("a dut link reset");

  // any write clears the count, and counting goes on after it
  reset_far_end($urandom_range(4, 30));
  expect_restarts(1, "after a far-end reset");
  reg_write_word(ADDR_LINK_RESTARTS, 32'h0000_0005);
  m_restarts = 0;
  expect_restarts(0, "after a write");
  reset_far_end($urandom_range(4, 30));
  expect_restarts(1, "after a far-end reset following the write");

  // both ends together
  fork
    pulse_lrst(16);
    far.hard_reset(16);
  join
  expect_clean_bring_up("resets of both ends together");

  // the dut leaves reset first and waits in START until the far end leaves it 400 cycles later
  reset_far_end($urandom_range(4, 30));
  expect_restarts(1, "before the staggered resets");
  fork
    pulse_lrst(16);
    far.hard_reset(400);
  join
  expect_clean_bring_up("a far end that leaves reset after the dut");

  // the far end leaves reset first and its start reaches the dut in reset
  reset_far_end($urandom_range(4, 30));
  fork
    pulse_lrst(300);
    far.hard_reset(4);
  join
  expect_clean_bring_up("a dut that leaves reset after the far end");

  // both dut resets together restart the session at 1
  reset_far_end($urandom_range(4, 30));
  expect_restarts(1, "before both dut resets");
  pulse_both(16);
  expect_clean_bring_up("both dut resets together");
  if (t_session != 1)
    fail($sformatf("both dut resets together gave session %0d, expected 1", t_session));

  wait_drained(10000);
  check_counters("restarts", 1);
  check_idle_state("restarts");
endtask

// Both device resets fall together and rise each on an lclk edge of its own, at the same offset after
// the edge, so that the order of the releases at the synchronizers is the one given.
task automatic release_both(int link_cycles, int reg_cycles);
  real skew;
  int last;
  @(posedge lclk);
  skew = period_ns * 0.25;
  #(skew);
  lrst_n = 0;
  rrst_n = 0;
  lrst_fall_at = cycle;
  link_reset_begins();
  last = link_cycles > reg_cycles ? link_cycles : reg_cycles;
  for (int k = 1; k <= last; k++) begin
    @(posedge lclk);
    #(skew);
    if (k == link_cycles)
      lrst_n = 1;
    if (k == reg_cycles)
      rrst_n = 1;
  end
endtask

task automatic expect_session(bit [7:0] session, string what);
  bit [31:0] value;
  reg_read(ADDR_STATUS, value);
  $display("sessions: STATUS %h %s", value, what);
  if (value[15:8] != session || value[1:0] !== 2'b11 || value[23:16] != far.session)
    fail($sformatf("STATUS reads %h %s, local session %0d in RUN with far session %0d expected", value, what,
                   session, far.session));
  if (t_session != session)
    fail($sformatf("the dut link start carries session %0d %s, expected %0d", t_session, what, session));
endtask

// segments already queued when a reset falls may be lost, and every one queued after the bring-up
// must be delivered once and in order on every channel in both directions
task automatic traffic_before_reset();
  add_traffic(core_source, 24, 1, 512, 16'hFFFF);
  add_traffic(far_source, 24, 1, 512, 16'hFFFF);
  wait_cycles($urandom_range(60, 200));
endtask

task automatic expect_traffic(string what);
  int taken_before [CHANNELS];
  int delivered_before [CHANNELS];
  for (int c = 0; c < CHANNELS; c++) begin
    taken_before[c] = core_taken_on[c];
    delivered_before[c] = rx_delivered[c];
  end
  add_round_robin(core_source, 1, 96);
  add_round_robin(far_source, 1, 96);
  wait_drained(8000);
  for (int c = 0; c < CHANNELS; c++)
    if (core_taken_on[c] - taken_before[c] < 3 || rx_delivered[c] - delivered_before[c] < 3)
      fail($sformatf("%s: channel %0d took %0d segments at the core port and delivered %0d, a packet of 3 each way expected",
                     what, c, core_taken_on[c] - taken_before[c], rx_delivered[c] - delivered_before[c]));
endtask

// LINK_RESTARTS of the dut reads 0 after its own link reset, and the far end's receiver left RUN once for
// each dut link reset
task automatic expect_link_losses(int far_losses, string what);
  bit [31:0] value;
  read_counter(ADDR_LINK_RESTARTS, value, what);
  if (value != 0 || m_restarts != 0)
    fail($sformatf("LINK_RESTARTS reads %0d %s, and the dut receiver left RUN %0d times, expected 0", value, what,
                   m_restarts));
  if (far.restarts_run != far_losses)
    fail($sformatf("the far receiver left RUN %0d times %s, expected %0d", far.restarts_run, what, far_losses));
endtask

// one release order of both device resets restarts the session at 1, and the next link-domain reset
// alone gives the session that follows
task automatic session_order(string what, int link_cycles, int reg_cycles, bit [7:0] after);
  int far_losses;
  far_losses = far.restarts_run;
  traffic_before_reset();
  release_both(link_cycles, reg_cycles);
  wait_link_up(what);
  expect_session(1, $sformatf("after %s", what));
  expect_traffic(what);
  expect_link_losses(far_losses + 1, $sformatf("after %s", what));

  traffic_before_reset();
  pulse_lrst(16);
  wait_link_up($sformatf("a link reset alone after %s", what));
  expect_session(after, $sformatf("after a link reset alone following %s", what));
  expect_traffic($sformatf("a link reset alone after %s", what));
  expect_link_losses(far_losses + 2, $sformatf("after a link reset alone following %s", what));
endtask

// The session rule at each release order of the device resets, and the session wrap. Each reset of a
// combined release is held at least 20 lclk cycles (17.8 ns), above the minimum of either.
task automatic run_sessions();
  int far_losses, starts_before;
  bit [7:0] session, previous;
  bit wrapped;
  min_segments = 1000;
  core_enable = 1;
  session_order("both resets released in one cycle", 20, 20, 2);
  session_order("rrst_n released one cycle after lrst_n", 20, 21, 2);
  session_order("lrst_n released one cycle after rrst_n", 21, 20, 2);

  // pins two cycles apart stand for a release one cycle apart that leaves the synchronizers a cycle
  // late, which the two cycles after the exit still take as part of it
  session_order("rrst_n released two cycles after lrst_n", 20, 22, 2);

  // register-domain reset alone on a running link
  far_losses = far.restarts_run;
  starts_before = t_starts;
  traffic_before_reset();
  session = t_session;
  pulse_rrst(4);
  expect_session(session, "after a register-domain reset alone");
  expect_traffic("a register-domain reset alone");
  if (t_starts != starts_before)
    fail("a register-domain reset alone made the dut send a link start");
  expect_link_losses(far_losses, "after a register-domain reset alone");
  traffic_before_reset();
  pulse_lrst(16);
  wait_link_up("a link reset after a register-domain reset alone");
  expect_session(1, "after a link reset following a register-domain reset alone");
  expect_traffic("a link reset after a register-domain reset alone");
  expect_link_losses(far_losses + 1, "after a link reset following a register-domain reset alone");

  // a release of rrst_n long before that of lrst_n belongs to the exit too
  session_order("rrst_n released 30 cycles before lrst_n", 50, 20, 2);

  // rrst_n released three or more cycles after lrst_n counts as asserted after the exit, so the session
  // is reused and the far end, bound to session 1, sees session 1 again
  session_order("rrst_n released three cycles after lrst_n", 20, 23, 1);
  session_order("rrst_n released four cycles after lrst_n", 20, 24, 1);
  session_order("rrst_n held 48 cycles after lrst_n", 20, 68, 1);

  // 255 link-domain resets without a register-domain reset, each read back while the link comes up, with
  // the guard written for the lane so that no bring-up waits for the far end's timer
  reg_write_word(ADDR_LINK_GUARD, 2 * channel_latency);
  far_losses = far.restarts_run;
  session = 8'h01;
  previous = session;
  wrapped = 0;
  for (int i = 0; i < 255; i++) begin
    bit [31:0] value;
    pulse_lrst(16);
    session = next_session(session);
    fork
      reg_read(ADDR_STATUS, value);
      wait_link_up("a link reset of the session wrap");
    join
    if (value[15:8] != session || t_session != session)
      fail($sformatf("link reset %0d of the wrap gave session %0d (STATUS) and %0d (link start), expected %0d", i + 1,
                     value[15:8], t_session, session));
    if (value[15:8] == 8'h01 && previous == 8'hFF)
      wrapped = 1;
    previous = value[15:8];
    if (far.restarts_run != far_losses + i + 1)
      fail($sformatf("the far receiver left RUN %0d times in %0d link resets of the wrap", far.restarts_run - far_losses,
                     i + 1));
  end
  if (!wrapped)
    fail("STATUS never showed session 255 followed by 1 in the wrap");
  wait_cycles(100);
  expect_session(1, "after the session wrap");
  expect_traffic("the session wrap");
  expect_link_losses(far_losses + 255, "after the session wrap");
  check_counters("sessions", 1);
  check_idle_state("sessions");
endtask

task automatic send_nak(bit [7:0] n);
  inject_nak_seq = n;
  inject_nak = 1;
  for (int i = 0; i < 100 && inject_nak; i++)
    @(posedge lclk);
  if (inject_nak)
    fail($sformatf("NAK %0d could not be placed in a flit to the dut", n));
  inject_nak = 0;
endtask

// with the far end holding its acknowledgments, every NAK inside the window starts a replay that
// REPLAYS counts, and NAKs before the oldest or past the newest flit start none and count as protocol
// errors; the replay time is raised so that no timed replay falls in between
task automatic nak_storm(int count);
  bit [31:0] value;
  int sequenced_before;
  reg_write_word(ADDR_REPLAY_TIME, 4000);
  far.hold_acks = 1;
  core_source.add_packet(2, 128);
  core_source.add_packet(11 % CHANNELS, 96);
  for (int i = 0; i < 2000 && (core_source.total() > 0 || offering); i++)
    @(posedge lclk);
  wait_cycles(60);
  if (8'(t_next - t_oldest) == 0 || 8'(t_next - t_oldest) > 40)
    fail($sformatf("%0d flits outstanding before the NAK storm", 8'(t_next - t_oldest)));
  reg_write_word(ADDR_REPLAYS, 0);
  reg_write_word(ADDR_PROTOCOL_ERRORS, 0);
  for (int i = 0; i < count; i++) begin
    send_nak(t_oldest);
    wait_cycles(30);
  end

  // outside the window on either side
  sequenced_before = t_sequenced;
  send_nak(t_oldest - 8'd5);
  wait_cycles(30);
  send_nak(t_next + 8'd5);
  wait_cycles(30);
  if (t_sequenced != sequenced_before)
    fail($sformatf("dut sent %0d sequenced flits after NAKs outside its window", t_sequenced - sequenced_before));
  reg_read(ADDR_REPLAYS, value);
  $display("wrap: REPLAYS reads %0d after %0d NAKs inside the window and 2 outside", value, count);
  if (value != count)
    fail($sformatf("REPLAYS reads %0d after %0d NAKs inside the window and 2 outside", value, count));
  reg_read(ADDR_PROTOCOL_ERRORS, value);
  if (value != 2)
    fail($sformatf("PROTOCOL_ERRORS reads %0d after 2 NAKs outside the window", value));
  reg_write_word(ADDR_PROTOCOL_ERRORS, 0);
  far.hold_acks = 0;
  reg_write_word(ADDR_REPLAY_TIME, 256);
endtask

// sequence wrap with the window full
task automatic run_wrap();
  min_segments = 2000;
  add_traffic(core_source, 150, 512, 1024, 16'hFFFF);
  add_traffic(far_source, 60, 64, 1024, 16'hFFFF);
  core_enable = 1;
  for (int round = 0; round < 4; round++) begin
    wait_cycles(300);
    far.max_since_ack = 0;
    t_max_outstanding = 0;
    far.hold_acks = 1;
    wait_cycles(200);
    far.hold_acks = 0;
    if (far.max_since_ack != 128 || t_max_outstanding != 128)
      fail($sformatf("round %0d: the window filled to %0d (far end) and %0d (pins), not 128", round,
                     far.max_since_ack, t_max_outstanding));
  end

  // with acknowledgments withheld past the replay time the dut replays from its oldest flit
  wait_cycles(300);
  first_replay_at = 0;
  far.hold_acks = 1;
  wait_cycles(400);
  far.hold_acks = 0;
  $display("wrap: replay %0d cycles after the last acknowledgment reached the dut", first_replay_at - ack_progress_at);
  if (first_replay_at == 0 || first_replay_at - ack_progress_at < 256 || first_replay_at - ack_progress_at > 256 + 16)
    fail($sformatf("no timed replay near 256 cycles after the last acknowledgment (seen at %0d, acknowledged at %0d)",
                   first_replay_at, ack_progress_at));
  wait_drained(8000);
  if (t_new_flits < 1000)
    fail($sformatf("only %0d flits were sent, the sequence did not wrap often enough", t_new_flits));
  nak_storm(70);
  wait_drained(4000);
  check_counters("wrap", 1);
  check_idle_state("wrap");
endtask

// every byte code in both directions
task automatic run_bytes();
  min_segments = 300;
  for (int size = 1; size <= 96; size++) begin
    core_source.add_packet($urandom_range(0, CHANNELS - 1), size);
    far_source.add_packet($urandom_range(0, CHANNELS - 1), size);
  end
  for (int c = 0; c < CHANNELS; c++) begin
    core_source.add_packet(c, 1);
    core_source.add_packet(c, 32);
    far_source.add_packet(c, 1);
    far_source.add_packet(c, 32);
  end
  core_enable = 1;
  rx_stall_permille = 200;
  wait_drained(6000);
  rx_stall_permille = 0;
  check_ack_latency("bytes");
  check_counters("bytes", 1);
  check_idle_state("bytes");
endtask

// the far core stops reading channel c, so the dut takes exactly ROWS segments of it and holds the next
// one, and core_tx_xon[c] falls when fewer than six credits are left; the far calendar stays XON so that
// the bit shows the credit alone
task automatic exhaust_credit(int c);
  int taken_before, taken_at_fall, waited;
  bit fell, rose_early;
  for (waited = 0; waited < 1000 && (far.ret_pending[c] > 0 || far.occupancy[c] > 0); waited++)
    @(posedge lclk);
  wait_cycles(40);
  far.stall[c] = 1;
  far.xoff_thresh = ROWS + 1;
  core_ignore_xon = 1;
  taken_before = core_taken_on[c];
  core_source.add_packet(c, (ROWS + 8) * 32);
  fell = 0;
  rose_early = 0;
  taken_at_fall = -1;
  for (int i = 0; i < 300; i++) begin
    @(posedge lclk);
    if (!fell && core_tx_xon[c] !== 1'b1) begin
      fell = 1;
      taken_at_fall = core_taken_on[c] - taken_before;
    end else if (fell && core_tx_xon[c] !== 1'b0)
      rose_early = 1;
    if ((core_tx_xon | (16'h1 << c)) !== ALL_XON)
      fail($sformatf("channel %0d held: core_tx_xon is %h", c, core_tx_xon));
  end
  $display("credits: channel %0d took %0d segments at the port and %0d at the far end, XON fell after %0d",
           c, core_taken_on[c] - taken_before, far.occupancy[c], taken_at_fall);
  if (far.occupancy[c] != ROWS)
    fail($sformatf("channel %0d sent %0d segments against %0d credits before holding", c, far.occupancy[c], ROWS));
  if (core_taken_on[c] - taken_before < ROWS + 1 || core_taken_on[c] - taken_before > ROWS + 3)
    fail($sformatf("channel %0d: the port took %0d segments with %0d credits", c, core_taken_on[c] - taken_before, ROWS));
  if (!fell || taken_at_fall < ROWS - 5 || taken_at_fall > ROWS - 5 + 3)
    fail($sformatf("channel %0d: core_tx_xon fell after %0d segments, expected %0d to %0d", c, taken_at_fall,
                   ROWS - 5, ROWS - 2));
  if (rose_early)
    fail($sformatf("channel %0d: core_tx_xon rose while no credit came back", c));

  // refill
  far.stall[c] = 0;
  fell = 1;
  for (waited = 0; waited < 300 && core_tx_xon[c] !== 1'b1; waited++)
    @(posedge lclk);
  if (core_tx_xon[c] !== 1'b1)
    fail($sformatf("channel %0d: core_tx_xon did not rise after the rows were returned", c));
  wait_drained(2000);
  far.xoff_thresh = 3 * ROWS / 4;
  core_ignore_xon = 0;
endtask

// credit words in every position, including inside segments and before boundary words
task automatic run_credits();
  min_segments = 1500;
  reg_write_word(ADDR_CREDIT_BATCH, 1);
  reg_write_word(ADDR_CREDIT_TIME, 2);
  far.scatter_credits = 1;
  far.credit_batch = 1;
  far.credit_time = 3;
  add_traffic(core_source, 120, 1, 600, 16'hFFFF);
  add_traffic(far_source, 120, 1, 600, 16'hFFFF);
  core_enable = 1;
  rx_stall_permille = 300;
  far.stall = 16'h00F0;
  wait_cycles(1500);
  far.stall = 0;
  rx_stall_permille = 0;

  // back at the reset batch most rows return in boundary words
  reg_write_word(ADDR_CREDIT_BATCH, 7);
  reg_write_word(ADDR_CREDIT_TIME, 16);
  far.credit_batch = 7;
  far.credit_time = 16;
  add_traffic(core_source, 60, 1, 600, 16'hFFFF);
  add_traffic(far_source, 60, 1, 600, 16'hFFFF);
  wait_drained(8000);
  $display("credits: far end sent %0d credit words (slots %0d %0d %0d %0d, %0d inside segments, %0d before boundaries); dut sent slots %0d %0d %0d %0d, %0d inside segments",
           far.credit_words_sent, far.credit_slot[0], far.credit_slot[1], far.credit_slot[2], far.credit_slot[3],
           far.credit_mid_segment, far.credit_before_boundary, far.dut_credit_slot[0], far.dut_credit_slot[1],
           far.dut_credit_slot[2], far.dut_credit_slot[3], far.dut_credit_mid_segment);
  $display("credits: dut returned %0d rows in boundary words and %0d in credit words, the far end %0d and %0d",
           far.rows_by_boundary, far.rows_by_credit, far.own_rows_by_boundary, far.own_rows_by_credit);
  for (int s = 0; s < 4; s++)
    if (far.credit_slot[s] == 0)
      fail($sformatf("no credit word was sent in slot %0d", s));
  if (far.rows_by_boundary == 0 || far.rows_by_credit == 0 || far.own_rows_by_boundary == 0 || far.own_rows_by_credit == 0)
    fail("rows were not returned both in boundary words and in credit words");
  if (far.credit_mid_segment == 0 || far.credit_before_boundary == 0)
    fail("credit words were not placed inside a segment and before a boundary word");
  for (int c = 0; c < CHANNELS; c++)
    exhaust_credit((c + 11) % CHANNELS);
  check_counters("credits", 1);
  check_idle_state("credits");
endtask

// short segments, burst limits and control words in every slot
task automatic run_slots();
  int limits [6] = '{8, 3, 1, 0, 12, 5};
  min_segments = 1500;
  core_enable = 1;
  for (int phase = 0; phase < 6; phase++) begin
    reg_write_word(ADDR_BURST, limits[phase]);
    far.dut_burst_limit = limits[phase];
    far.burst_limit = limits[phase];
    if (phase == 0) begin
      add_round_robin(core_source, 1, 1024);
      add_round_robin(far_source, 1, 1024);
    end else begin
      add_traffic(core_source, 50, 1, 300, 16'hFFFF);
      add_traffic(far_source, 50, 1, 300, 16'hFFFF);
    end
    wait_drained(5000);
  end
  $display("slots: dut boundary words in slots %0d %0d %0d %0d, far end in slots %0d %0d %0d %0d, %0d short segments, %0d partial flits",
           far.dut_boundary_slot[0], far.dut_boundary_slot[1], far.dut_boundary_slot[2], far.dut_boundary_slot[3],
           far.own_boundary_slot[0], far.own_boundary_slot[1], far.own_boundary_slot[2], far.own_boundary_slot[3],
           far.dut_short_segments, far.dut_partial_flits);
  for (int s = 0; s < 4; s++)
    if (far.dut_boundary_slot[s] == 0 || far.own_boundary_slot[s] == 0)
      fail($sformatf("no boundary word passed in slot %0d", s));
  check_counters("slots", 1);
  check_idle_state("slots");
endtask

// register map, reset values, masks, clear on write, reset by a link reset
task automatic run_registers();
  bit [7:0] addresses [10] = '{ADDR_XOFF, ADDR_XON, ADDR_BURST, ADDR_ACK_BATCH, ADDR_ACK_TIME,
                               ADDR_CREDIT_BATCH, ADDR_CREDIT_TIME, ADDR_NAK_TIME, ADDR_REPLAY_TIME, ADDR_ID};
  bit [31:0] resets [10] = '{3 * ROWS / 4, ROWS / 2, 8, 16, 8, 7, 16, 96, 256, 0};
  bit [31:0] masks [10] = '{32'h7F, 32'h7F, 32'hF, 32'h7F, 32'hFF, 32'h7, 32'hFF, 32'h3FF, 32'hFFF, 32'h0};
  bit [7:0] counters [7] = '{ADDR_CRC_ERRORS, ADDR_SEQ_ERRORS, ADDR_NAKS_SENT, ADDR_NAKS_RECEIVED,
                             ADDR_REPLAYS, ADDR_PROTOCOL_ERRORS, ADDR_LINK_RESTARTS};
  bit [7:0] unmapped [6] = '{8'h30, 8'h34, 8'h3C, 8'h5C, 8'h80, 8'hFC};
  bit [31:0] value;
  min_segments = 100;
  resets[9] = dut_id();
  if (!dut_release_1_3)
    reg_expect(ADDR_LINK_GUARD, GUARD_RESET, "reset value");
  for (int i = 0; i < 10; i++)
    reg_expect(addresses[i], resets[i], "reset value");
  // at the guard's reset value the far end's answer to the first link start falls inside the guard, so the
  // dut's timer may repeat its link start, and each repeat is a replay
  for (int i = 0; i < 7; i++)
    reg_expect(counters[i], counters[i] == ADDR_REPLAYS ? t_start_replays : 0, "counter after reset");
  for (int i = 0; i < 10; i++) begin
    reg_write_word(addresses[i], 32'hFFFFFFFF);
    reg_expect(addresses[i], i == 9 ? resets[i] : masks[i], "all ones written");
    reg_write_word(addresses[i], 32'h5A5A5A5A & masks[i]);
    reg_expect(addresses[i], i == 9 ? resets[i] : 32'h5A5A5A5A & masks[i], "pattern written");
  end
  foreach (unmapped[i]) begin
    reg_write_word(unmapped[i], 32'hFFFFFFFF);
    reg_expect(unmapped[i], 0, "unmapped address");
  end

  // LINK_GUARD, kept through the link reset below
  if (!dut_release_1_3) begin
    reg_write_word(ADDR_LINK_GUARD, 32'hFFFFFFFF);
    reg_expect(ADDR_LINK_GUARD, 32'h3FF, "all ones written");
    reg_write_word(ADDR_LINK_GUARD, 32'h5A5A5A5A);
    reg_expect(ADDR_LINK_GUARD, 32'h25A, "pattern written");
    reg_write_word(ADDR_LINK_GUARD, 2 * channel_latency);
    reg_expect(ADDR_LINK_GUARD, 2 * channel_latency, "guard for the lane written");
  end
  reg_read(ADDR_STATUS, value);
  if (value[0] !== 1'b1 || value[1] !== 1'b1 || value[15:8] != t_session || value[23:16] != far.session)
    fail($sformatf("STATUS reads %h, local session %0d and far session %0d expected", value, t_session, far.session));

  // link reset returns the registers to their reset values
  pulse_lrst(16);
  wait_link_up("a link reset");
  for (int i = 0; i < 10; i++)
    reg_expect(addresses[i], resets[i], "after a link reset");
  if (!dut_release_1_3)
    reg_expect(ADDR_LINK_GUARD, 2 * channel_latency, "LINK_GUARD after a link reset");

  // counters count, then clear on a write
  add_traffic(core_source, 60, 1, 400, 16'hFFFF);
  add_traffic(far_source, 60, 1, 400, 16'hFFFF);
  core_enable = 1;
  corrupt_to_dut_permille = 20;
  corrupt_to_far_permille = 20;
  wait_cycles(600);
  stop_injection();
  wait_drained(6000);
  check_counters("registers", 1);
  reg_read(ADDR_CRC_ERRORS, value);
  if (value == 0)
    fail("CRC_ERRORS did not count");
  for (int i = 0; i < 7; i++) begin
    reg_write_word(counters[i], 0);
    reg_expect(counters[i], 0, "counter after a write");
  end

  // a register-domain reset alone returns LINK_GUARD to its reset value and no other register
  if (!dut_release_1_3) begin
    reg_write_word(ADDR_NAK_TIME, 10'h155);
    pulse_rrst(4);
    reg_expect(ADDR_LINK_GUARD, GUARD_RESET, "LINK_GUARD after a register-domain reset");
    reg_expect(ADDR_NAK_TIME, 10'h155, "NAK_TIME after a register-domain reset");
    reg_write_word(ADDR_NAK_TIME, 96);
  end
  check_idle_state("registers");
endtask

// a build with fewer channels: segments for channel 9 from either side are dropped and counted one by
// one, however many flits a far-end segment spans
task automatic run_channels();
  bit [31:0] value;
  int far_data_flits, far_segments;
  min_segments = 1000;
  if (CHANNELS > 9) begin
    fail($sformatf("the channels run needs a build with fewer than 10 channels, this one has %0d", CHANNELS));
    return;
  end
  reg_expect(ADDR_ID, dut_id(), "channel count");
  reg_expect(ADDR_XOFF, 3 * ROWS / 4, "channel count");
  reg_expect(ADDR_XON, ROWS / 2, "channel count");
  check_idle_state("channels, after the link start");

  // core side
  add_traffic(core_source, 150, 1, 600, 16'hFFFF);
  add_traffic(far_source, 150, 1, 600, 16'hFFFF);
  for (int i = 0; i < 40; i++) begin
    segment_t s;
    s.data = random_data();
    s.channel = 9;
    s.start = i % 4 == 0;
    s.last = i % 4 == 3 || i % 5 == 0;
    s.bytes = $urandom_range(0, 31);
    stray_core.push_back(s);
  end
  core_enable = 1;
  for (int i = 0; i < 4000 && (stray_core.size() > 0 || offering); i++)
    @(posedge lclk);
  wait_drained(8000);
  if (stray_taken != 40)
    fail($sformatf("the port took %0d of 40 segments for channel 9", stray_taken));
  reg_read(ADDR_PROTOCOL_ERRORS, value);
  $display("channels: %0d segments for channel 9 taken from the core, PROTOCOL_ERRORS reads %0d", stray_taken, value);
  if (value != stray_taken)
    fail($sformatf("PROTOCOL_ERRORS reads %0d after %0d core segments for channel 9", value, stray_taken));
  reg_write_word(ADDR_PROTOCOL_ERRORS, 0);

  // far side
  far_data_flits = far.stray_data_flits;
  far_segments = far.stray_segments;
  for (int i = 0; i < 40; i++) begin
    segment_t s;
    s.data = random_data();
    s.channel = 9;
    s.start = 1;
    s.last = i % 2 == 0;
    s.bytes = s.last ? $urandom_range(0, 31) : 5'd0;
    far.stray.push_back(s);
  end
  add_traffic(core_source, 150, 1, 600, 16'hFFFF);
  add_traffic(far_source, 150, 1, 600, 16'hFFFF);
  for (int i = 0; i < 4000 && far.stray.size() > 0; i++)
    @(posedge lclk);
  wait_drained(8000);
  far_data_flits = far.stray_data_flits - far_data_flits;
  far_segments = far.stray_segments - far_segments;
  reg_read(ADDR_PROTOCOL_ERRORS, value);
  $display("channels: far end sent %0d segments for channel 9 over %0d flits, PROTOCOL_ERRORS reads %0d",
           far_segments, far_data_flits, value);
  if (far.stray.size() != 0 || far_segments != 40)
    fail($sformatf("the far end sent %0d of its 40 segments for channel 9", far_segments));
  if (far_data_flits <= far_segments)
    fail($sformatf("no far-end segment for channel 9 spanned two flits (%0d segments in %0d flits)", far_segments,
                   far_data_flits));
  if (value != far_segments)
    fail($sformatf("PROTOCOL_ERRORS reads %0d after %0d far-end segments for channel 9", value, far_segments));
  reg_write_word(ADDR_PROTOCOL_ERRORS, 0);

  for (int c = 0; c < CHANNELS; c++)
    if (rx_delivered[c] == 0 || core_taken_on[c] == 0)
      fail($sformatf("channel %0d carried no traffic", c));
  check_counters("channels", 1);
  check_idle_state("channels");
endtask

// The far end's link start stays unacknowledged while the dut's new stream opens and carries traffic: the
// dut's acknowledgments of it are lost on the wire, so the far end replays it by its timer. The dut leaves
// the register-domain reset and the link reset in session 1 with its stream LS(1, S, 1), where S is the far
// session, and its first link start after the link reset is lost.
task automatic reuse_stage(string what, bit stale_fields);
  int far_losses, duplicates_before, taken_before [CHANNELS], waited;
  bit [31:0] value;
  far_losses = far.restarts_run;
  reg_read(ADDR_STATUS, value);
  pulse_rrst(4);
  reg_expect(ADDR_STATUS, value, $sformatf("%s, after the register-domain reset", what));
  starts_to_lose = 1;
  drop_zero_acks_to_far = 1;
  inject_stale_ack = stale_fields;
  start_gap_least = 1000;
  pulse_lrst(16);
  for (waited = 0; waited < 3000 && !(m_running && t_started && t_start_acked && far.rx_running); waited++)
    @(posedge lclk);
  if (waited >= 3000)
    fail($sformatf("%s: the dut stream did not open", what));
  if (starts_to_lose != 0)
    fail($sformatf("%s: the dut's first link start after the link reset was not lost", what));
  if (stale_fields && (stale_acks_injected == 0 || start_gap_least < 6))
    fail($sformatf("%s: no acknowledgment arrived six or more cycles before the dut's new link start (%0d injected, least gap %0d)",
                   what, stale_acks_injected, start_gap_least));
  if (!(t_session == 1 && t_stream == 1 && m_tx_echo == far.session && far.rx_running && far.dut_stream == 1))
    fail($sformatf("%s: the dut sends %0d/%0d/%0d and the far end is bound to stream %0d, LS(1, %0d, 1) expected", what,
                   t_session, m_tx_echo, t_stream, far.dut_stream, far.session));

  // the dut's traffic reaches the far end on every channel, and a replay of the far start is a duplicate
  duplicates_before = duplicate_starts;
  for (int c = 0; c < CHANNELS; c++)
    taken_before[c] = core_taken_on[c];
  add_round_robin(core_source, 1, 96);
  for (waited = 0; waited < 3000 && (core_source.total() > 0 || offering || board.waiting(TO_FAR) > 0
                                     || duplicate_starts == duplicates_before); waited++)
    @(posedge lclk);
  for (int c = 0; c < CHANNELS; c++)
    if (core_taken_on[c] - taken_before[c] < 3)
      fail($sformatf("%s: channel %0d took %0d segments at the core port, a packet of 3 expected", what, c,
                     core_taken_on[c] - taken_before[c]));
  if (board.waiting(TO_FAR) > 0)
    fail($sformatf("%s: %0d segments did not reach the far end", what, board.waiting(TO_FAR)));
  if (duplicate_starts == duplicates_before || far.start_acked || zero_acks_dropped == 0)
    fail($sformatf("%s: the far link start was not replayed while unacknowledged (%0d duplicates, %0d acknowledgments dropped)",
                   what, duplicate_starts - duplicates_before, zero_acks_dropped));
  if (far.restarts_run != far_losses + 1)
    fail($sformatf("%s: the far receiver left RUN %0d times, expected 1", what, far.restarts_run - far_losses));

  // every replayed far start draws a zero acknowledgment that is dropped, so the far end keeps a NAK
  // pending throughout, which check_counters holds
  check_counters(what, 1);
endtask

// After the new streams open, every segment that either core port takes arrives once and in order, with
// flits corrupted both ways. No restart may put them at risk, and the counters must be exact.
task automatic reuse_checks(string what, int far_losses);
  int marks_far, marks_core, starts_before, far_starts_before, restarts_before;
  bit [31:0] value;
  expect_session(1, what);
  if (!(far.dut_session == t_session && far.dut_echo == far.session && far.dut_stream == t_stream
        && m_bound_session == far.session && m_bound_echo == t_session && m_bound_stream == far.stream))
    fail($sformatf("%s: the far end is bound to dut stream %0d/%0d/%0d and the dut to far stream %0d/%0d/%0d, the ends send %0d/%0d/%0d and %0d/%0d/%0d",
                   what, far.dut_session, far.dut_echo, far.dut_stream, m_bound_session, m_bound_echo, m_bound_stream,
                   t_session, far.session, t_stream, far.session, t_session, far.stream));
  marks_far = board.risk_marks[TO_FAR];
  marks_core = board.risk_marks[TO_CORE];
  starts_before = t_starts;
  far_starts_before = far.starts_sent;
  restarts_before = m_restarts_all;
  corrupt_to_dut_permille = 5;
  corrupt_to_far_permille = 5;
  expect_traffic(what);
  stop_injection();
  wait_drained(8000);
  if (board.risk_marks[TO_FAR] != marks_far || board.risk_marks[TO_CORE] != marks_core || t_starts != starts_before
      || far.starts_sent != far_starts_before || m_restarts_all != restarts_before)
    fail($sformatf("%s: a restart after the new streams opened put segments at risk (%0d dut and %0d far link starts)", what,
                   t_starts - starts_before, far.starts_sent - far_starts_before));
  if (far.restarts_run != far_losses + 1)
    fail($sformatf("%s: the far receiver left RUN %0d times, expected 1", what, far.restarts_run - far_losses));
  check_counters(what, 1);
  read_counter(ADDR_LINK_RESTARTS, value, what);
  if (value != 0)
    fail($sformatf("%s: LINK_RESTARTS reads %0d after a bring-up in START, expected 0", what, value));
endtask

// the link start that reuses session 1 is lost, and the far start replayed by its timer names the dut's
// old stream; the dut must wait for the replay of its own start and bind to the far start that follows
task automatic reuse_rebind(string what, int ignored_before);
  bit up;
  string state;
  wait_link_up(what);
  up = far.rx_running && m_running && t_started && t_start_acked && far.link_open && far.start_acked;
  state = up ? "open" : "never opened";
  $display("reuse: %s: %0d far link starts for session 1 ignored in START, dut link start replayed %0d times, dut stream %s",
           what, ignored_for_session - ignored_before, t_start_replays, state);
  if (!up)
    fail($sformatf("%s: the dut stream never opened", what));
  if (ignored_for_session == ignored_before)
    fail($sformatf("%s: no replay of the far link start for session 1 reached the dut before it bound", what));
endtask

// core_tx_xon stays as the far calendar left it
task automatic watch_xon(int cycles);
  repeat (cycles) begin
    @(posedge lclk);
    if (core_tx_xon !== ALL_XON)
      fail($sformatf("core_tx_xon fell to %h after a far link start whose far stream number names no dut stream", core_tx_xon));
  end
endtask

// The far end restarts its transmitter on a running link and sends a new far start for the dut's session.
// With its receiver back in START the start carries far stream number 0 and must restart the dut's open
// transmitter as well as its receive side. Naming the dut's stream, it restarts the receive side only.
task automatic far_new_stream(bit far_in_start);
  string what;
  int restarts_before, taken, delivered, marks_far, marks_core, starts_before, far_starts_before, waited;
  bit [7:0] old_stream, far_number, far_stream_before;
  bit [31:0] counted, value;
  what = far_in_start ? "a new far start with far stream number 0" : "a new far start that names the dut's stream";
  wait_link_up($sformatf("the link before %s", what));
  old_stream = t_stream;
  far_stream_before = far.stream;
  restarts_before = m_restarts;
  read_counter(ADDR_LINK_RESTARTS, counted, what);
  if (counted != m_restarts)
    fail($sformatf("%s: LINK_RESTARTS reads %0d before the far start, expected %0d", what, counted, m_restarts));

  // Traffic flows both ways when the far receiver is in START. The far-end model can restart its transmitter
  // alone only on an idle link with every credit returned, because returns of the old far stream still
  // on the wire would be taken by its running receiver, which a far end restarting both sides discards.
  taken = 0;
  delivered = 0;
  if (far_in_start) begin
    add_traffic(core_source, 40, 64, 512, 16'hFFFF);
    add_traffic(far_source, 40, 64, 512, 16'hFFFF);
    for (int c = 0; c < CHANNELS; c++) begin
      taken -= core_taken_on[c];
      delivered -= rx_delivered[c];
    end
    wait_cycles(150);
    for (int c = 0; c < CHANNELS; c++) begin
      taken += core_taken_on[c];
      delivered += rx_delivered[c];
    end
    if (taken == 0 || delivered == 0 || core_source.total() == 0 || far_source.total() == 0)
      fail($sformatf("%s: no traffic flowing before the far start (%0d segments taken, %0d delivered)", what, taken, delivered));
  end else begin
    wait_drained(8000);
    for (waited = 0; waited < 1000; waited++) begin
      int short;
      short = 0;
      for (int c = 0; c < CHANNELS; c++)
        short += far.credit[c] != ROWS;
      if (short == 0)
        break;
      @(posedge lclk);
    end
    if (waited >= 1000)
      fail($sformatf("%s: the far end did not get its credits back before the far start", what));
  end
  if (!(m_running && t_start_acked && !t_restart_pending && far.rx_running && far.link_open && far.start_acked))
    fail($sformatf("%s: the dut stream was not open before the far start", what));

  // the far start leaves with the far receiver's state at that moment
  mark_starts();
  if (far_in_start)
    far.clear_rx();
  far.restart_tx(far.dut_session);
  far_number = far.far_stream();
  if (far_number != (far_in_start ? 8'h00 : old_stream))
    fail($sformatf("%s: the far end fills in far stream number %0d", what, far_number));
  for (waited = 0; waited < 400 && far.starts_sent == far_starts_mark; waited++)
    @(posedge lclk);
  if (far.starts_sent == far_starts_mark)
    fail($sformatf("%s: the far end sent no link start", what));
  wait_link_up(what);
  wait_cycles(100);

  // the dut's new stream, if any, follows the far start, and each end runs with the other's stream
  if (far_in_start && !(t_starts == dut_starts_mark + 1 && t_stream == old_stream + 8'd1 && m_tx_echo == far.session))
    fail($sformatf("%s: the dut sent %0d link starts and runs stream %0d with echo %0d, one start of stream %0d with echo %0d expected",
                   what, t_starts - dut_starts_mark, t_stream, m_tx_echo, old_stream + 8'd1, far.session));
  if (!far_in_start && (t_starts != dut_starts_mark || t_stream != old_stream))
    fail($sformatf("%s: the dut sent %0d link starts and runs stream %0d, its transmitter must not restart", what,
                   t_starts - dut_starts_mark, t_stream));
  if (far.starts_sent != far_starts_mark + 1 || far.stream != 8'(far_stream_before + 1))
    fail($sformatf("%s: the far end sent %0d link starts and runs stream %0d, one start of stream %0d expected", what,
                   far.starts_sent - far_starts_mark, far.stream, 8'(far_stream_before + 1)));
  if (!(far.dut_session == t_session && far.dut_echo == far.session && far.dut_stream == t_stream
        && m_bound_session == far.session && m_bound_echo == t_session && m_bound_stream == far.stream))
    fail($sformatf("%s: the far end is bound to dut stream %0d/%0d/%0d and the dut to far stream %0d/%0d/%0d", what,
                   far.dut_session, far.dut_echo, far.dut_stream, m_bound_session, m_bound_echo, m_bound_stream));
  read_counter(ADDR_LINK_RESTARTS, value, what);
  if (m_restarts != restarts_before + 1 || value != counted + 1)
    fail($sformatf("%s: LINK_RESTARTS went from %0d to %0d and the dut receiver left RUN %0d times, once expected", what,
                   counted, value, m_restarts - restarts_before));

  // every segment taken after the new streams opened arrives once and in order
  wait_drained(8000);
  marks_far = board.risk_marks[TO_FAR];
  marks_core = board.risk_marks[TO_CORE];
  starts_before = t_starts;
  far_starts_before = far.starts_sent;
  restarts_before = m_restarts_all;
  expect_traffic(what);
  if (board.risk_marks[TO_FAR] != marks_far || board.risk_marks[TO_CORE] != marks_core || t_starts != starts_before
      || far.starts_sent != far_starts_before || m_restarts_all != restarts_before)
    fail($sformatf("%s: a restart after the new streams opened put segments at risk (%0d dut and %0d far link starts)", what,
                   t_starts - starts_before, far.starts_sent - far_starts_before));
  check_counters(what, 1);
  $display("reuse: %s: far stream number %0d, the dut sent %0d link starts, %0d segments taken and %0d delivered before it",
           what, far_number, t_starts - dut_starts_mark, taken, delivered);
endtask

// Session reuse: the dut leaves a link reset in session 1 again, first after a register-domain reset and
// then after 255 link resets, with its LS(1, 0, 0) lost and the far link start that names its old stream
// replayed to it. Then the far stream number on a running link: copies of the bound far start, a new far
// session and starts that arrive while a transmitter restart is pending. Last, new far starts for the dut's
// session with far stream number 0 and with the dut's stream number.
task automatic run_reuse();
  int far_losses, ignored_before, acks_before, duplicates_before, restarts_before, starts_before, injected_before;
  int pending_before, refilled_before, far_seen, lost_before, far_ignored_before;
  bit [7:0] session, old_stream;
  bit [31:0] value;
  min_segments = 800;
  core_enable = 1;
  far.replay_time = 100;
  add_traffic(core_source, 60, 1, 512, 16'hFFFF);
  add_traffic(far_source, 60, 1, 512, 16'hFFFF);
  wait_cycles(300);
  expect_traffic("traffic before the resets");

  // a register-domain reset, then a link reset
  reuse_stage("the first register-domain and link resets", 1);
  far_losses = far.restarts_run;
  ignored_before = ignored_for_session;
  pulse_rrst(4);
  reg_read(ADDR_STATUS, value);
  if (value[15:8] != 1 || value[1:0] !== 2'b11)
    fail($sformatf("STATUS reads %h after a register-domain reset alone, session 1 in RUN expected", value));
  starts_to_lose = 1;
  pulse_lrst(16);
  drop_zero_acks_to_far = 0;
  reuse_rebind("a register-domain reset and a link reset that reuse session 1", ignored_before);
  reuse_checks("after a register-domain reset and a link reset that reuse session 1", far_losses);

  // 255 link resets, every link start of the dut lost until the last exit returns to session 1
  reuse_stage("the second register-domain and link resets", 0);
  far_losses = far.restarts_run;
  lose_every_start = 1;
  session = 1;
  far_seen = far.link_starts_seen;
  lost_before = starts_lost;
  for (int i = 0; i < 254; i++) begin
    starts_before = t_starts;
    pulse_lrst(16);
    session = next_session(session);
    for (int k = 0; k < 40 && t_starts == starts_before; k++)
      @(posedge lclk);
    if (t_starts == starts_before || t_session != session) begin
      fail($sformatf("link reset %0d of the wrap sent no link start of session %0d", i + 1, session));
      break;
    end
    wait_cycles($urandom_range(0, 7));
  end
  if (starts_lost - lost_before < 254 || far.link_starts_seen != far_seen)
    fail($sformatf("the far end saw %0d link starts of the wrap, %0d were lost", far.link_starts_seen - far_seen,
                   starts_lost - lost_before));
  ignored_before = ignored_for_session;
  fork
    pulse_lrst(16);
    begin
      wait (lrst_n === 1'b0);
      lose_every_start = 0;
      starts_to_lose = 1;
    end
  join
  drop_zero_acks_to_far = 0;
  reuse_rebind("255 link resets that wrap to session 1", ignored_before);
  reuse_checks("after 255 link resets that wrap to session 1", far_losses);

  // Copies of the bound far start with a far stream number that names no dut stream are ignored and not
  // acknowledged, and so is a new far session; with far stream number 0 a copy is a duplicate. The
  // ignored ones carry an acknowledgment outside the window and XOFF for channels 0 to 3, neither of
  // which may be taken.
  hold_far_tx = 1;
  wait_cycles(40);
  if (core_tx_xon !== ALL_XON)
    fail($sformatf("core_tx_xon is %h on the idle link before the far link starts with a foreign far stream number", core_tx_xon));
  inject_fields = 1;
  inject_fields_value = {4'b0000, 2'd0, 8'(t_next + 8'd20), 1'b0, 1'b1};
  acks_before = t_acks_sent;
  duplicates_before = duplicate_starts;
  ignored_before = ignored_in_run;
  restarts_before = m_restarts_all;
  starts_before = t_starts;
  injected_before = starts_injected;
  inject_word = far.start_word();
  inject_word[31:24] = t_stream + 8'd1;
  inject_start = 1;
  watch_xon(channel_latency + 30);
  inject_word = link_start_word(far.stream + 8'd3, t_session, far.session + 8'd5, t_stream + 8'd2);
  inject_start = 1;
  watch_xon(channel_latency + 30);
  inject_fields = 0;
  reg_expect(ADDR_PROTOCOL_ERRORS, 0, "after far link starts with a foreign far stream number and an acknowledgment outside the window");
  if (starts_injected != injected_before + 2 || ignored_in_run != ignored_before + 2)
    fail($sformatf("%0d of 2 far link starts with a foreign far stream number reached the running dut", ignored_in_run - ignored_before));
  if (t_acks_sent != acks_before || duplicate_starts != duplicates_before)
    fail("the dut acknowledged a far link start whose far stream number names none of its streams");
  if (t_starts != starts_before || m_restarts_all != restarts_before)
    fail("a far link start whose far stream number names none of the dut's streams restarted it");
  inject_word = far.start_word();
  inject_word[31:24] = 0;
  inject_start = 1;
  wait_cycles(channel_latency + 30);
  hold_far_tx = 0;
  if (duplicate_starts != duplicates_before + 1 || t_acks_sent == acks_before)
    fail("a copy of the bound far start with far stream number 0 was not taken as a duplicate");

  // Far-end resets restart the dut's transmitter, and a far start right behind each LS(S, 0, 0) names the
  // dut's stream before the restart and then the one of the restart. During the first reset the far end
  // holds its acknowledgments, so the dut's start is replayed after the dut has bound, with the far stream
  // number filled in again. The far end then resets once more while that replay is on the wire, and must
  // ignore it, since it names the far stream from before that reset.
  for (int i = 0; i < 2; i++) begin
    old_stream = t_stream;
    pending_before = ignored_pending;
    refilled_before = t_refilled_replays;
    start_gap_least = 1000;
    mark_starts();
    board.mark_at_risk(TO_FAR);
    far.hold_acks = i == 0;
    far.hard_reset(8);
    for (int k = 0; k < 64 && far.starts_sent == far_starts_mark; k++)
      @(posedge lclk);
    injected_before = starts_injected;
    inject_word = link_start_word(8'h5A, t_session, far.session, old_stream + i);
    inject_start = 1;
    for (int k = 0; k < 8 && starts_injected == injected_before; k++)
      @(posedge lclk);
    inject_start = 0;
    wait_cycles(channel_latency + 40);
    if (ignored_pending != pending_before + 1 || start_gap_least < 6)
      fail($sformatf("far-end reset %0d: the far start that names dut stream %0d did not reach the dut six or more cycles before its restarted link start (least gap %0d)",
                     i + 1, old_stream + i, start_gap_least));
    if (i == 0) begin
      for (int k = 0; k < 1000 && t_refilled_replays == refilled_before; k++)
        @(posedge lclk);
      if (t_refilled_replays == refilled_before)
        fail("the dut did not replay its link start with the far stream number of a later binding");
      far_ignored_before = far.starts_ignored;
      board.mark_at_risk(TO_FAR);
      far.hold_acks = 0;
      far.hard_reset(1);
      wait_cycles(channel_latency + 4);
      if (far.starts_ignored != far_ignored_before + 1)
        fail("the far end took the dut's replayed link start that names its stream from before its reset");
    end
    wait_link_up("a far-end reset with a far start for a pending restart");
    wait_cycles(100);
    if (t_starts != dut_starts_mark + 2 - i || far.starts_sent != far_starts_mark + 4 - 2 * i)
      fail($sformatf("far-end reset %0d took %0d dut and %0d far link starts, expected %0d and %0d", i + 1,
                     t_starts - dut_starts_mark, far.starts_sent - far_starts_mark, 2 - i, 4 - 2 * i));
    read_counter(ADDR_LINK_RESTARTS, value, $sformatf("far-end reset %0d", i + 1));
    if (value != i + 2 || m_restarts != i + 2)
      fail($sformatf("LINK_RESTARTS reads %0d after the ignored far link starts and %0d far-end resets, expected %0d", value,
                     i + 2, i + 2));
  end
  far_new_stream(1);
  far_new_stream(0);
  $display("reuse: %0d dut link starts with a far stream number, %0d replays refilled, far stream number %0d to %0d cycles behind the receiver, %0d far starts ignored (%0d in RUN, %0d during a restart), far end ignored %0d",
           t_far_stream_starts, t_refilled_replays, far_stream_lag_least, far_stream_lag_most, ignored_starts, ignored_in_run,
           ignored_pending, far.starts_ignored);
  far.replay_time = 256;
  wait_drained(8000);
  check_counters("reuse", 1);
  check_idle_state("reuse");
endtask

// Time from lrst_n rising to core_tx_ready, for a link reset of the dut alone on a running link
task automatic measure_link_start(string figure);
  int waited;
  wait_link_up($sformatf("the link before %s", figure));
  wait_cycles(200);
  pulse_lrst(16);
  for (waited = 0; waited < 3000 && core_tx_ready !== 1'b1; waited++)
    @(posedge lclk);
  if (waited >= 3000)
    fail($sformatf("core_tx_ready did not rise within 3000 cycles of the link exit (%s)", figure));
  $display("FIGURE %s %0d", figure, waited + 1);
  wait_link_up(figure);
endtask

// A far link start made for the dut's session s is repeated by the far end's timer while the dut is reset
// again within one round trip. The dut's link starts are lost on the wire until its session is one before
// s, and there its link start made on a copy of the far start reaches the far end, which binds to it and
// restarts its transmitter for that session. The dut is then reset into session s once more, through a
// register-domain reset held over the exit or through the wrap, with its LS(s, 0, 0) lost, while the next
// copy of the far start is on the wire. With the guard the dut must ignore that copy and link up on the
// far start that answers the replay of its own link start.
task automatic e5_stage(string what, bit wrap);
  bit [7:0] returning, made_echo, made_stream, previous;
  int starts_before, restarts_before, waited, exits, copies_before;
  longint previous_exit;
  wait_link_up($sformatf("the link before %s", what));
  add_traffic(core_source, 60, 64, 512, 16'hFFFF);
  add_traffic(far_source, 60, 64, 512, 16'hFFFF);
  wait_cycles($urandom_range(100, 300));

  // the first exit in session s, whose link start reaches the far end
  starts_before = t_starts;
  restarts_before = far.restarts_tx;
  if (wrap)
    pulse_lrst(16);
  else
    pulse_both(16);
  for (waited = 0; waited < 100 && t_starts == starts_before; waited++)
    @(posedge lclk);
  returning = t_session;
  lose_every_start = 1;
  for (waited = 0; waited < 4 * channel_latency && far.restarts_tx == restarts_before; waited++)
    @(posedge lclk);
  made_echo = far.tx_echo;
  made_stream = far.stream;
  if (made_echo != returning || far.rx_running)
    fail($sformatf("%s: the far end made no link start for session %0d in START (echo %0d, receiver in RUN %0d)", what,
                   returning, made_echo, far.rx_running));

  // Exits in between, the last of them in the session before s. There every LS(p, 0, 0) is lost, its replay too
  // where the guard outlasts the replay time, until a copy of the far start makes the dut send another.
  exits = wrap ? 254 : 1;
  for (int i = 1; i <= exits; i++) begin
    if (i == exits) begin
      lose_every_start = 0;
      zero_echo_starts_to_lose = 1000;
    end
    starts_before = t_starts;
    pulse_lrst(16);
    if (i < exits) begin
      for (waited = 0; waited < 40 && t_starts == starts_before; waited++)
        @(posedge lclk);
      wait_cycles($urandom_range(0, 5));
    end
  end
  wait_cycles(2);
  previous = m_own_session;
  previous_exit = link_exit_at;

  // a copy of the far start restarts the dut's transmitter, and that link start reaches the far end
  copies_before = far.replays;
  for (waited = 0; waited < 4000 && !(t_starts != starts_before && t_store[0][15:8] == far.session); waited++)
    @(posedge lclk);
  if (waited >= 4000 || t_session != previous) begin
    fail($sformatf("%s: the dut sent no link start for the far session in session %0d", what, previous));
    return;
  end
  if (far.tx_echo != returning || far.stream != made_stream)
    fail($sformatf("%s: the far end no longer repeats its link start for session %0d (echo %0d, stream %0d)", what, returning,
                   far.tx_echo, far.stream));

  // the last exit, in session s again, with the next copy of the far start on the wire
  zero_echo_starts_to_lose = 1;
  if (wrap)
    pulse_lrst(16);
  else
    pulse_both(16);
  streams_watched = 1;
  watched_what = what;
  latest_in_guard = -1;
  wait_cycles(2);
  if (m_own_session != returning)
    fail($sformatf("%s: the dut left its last reset in session %0d, expected %0d", what, m_own_session, returning));
  for (waited = 0; waited < 4 * channel_latency && !(far.rx_running && far.tx_echo != returning); waited++)
    @(posedge lclk);
  if (!(far.rx_running && far.tx_echo == previous))
    fail($sformatf("%s: the far end did not bind to the dut's link start of session %0d and restart for it (echo %0d)", what,
                   previous, far.tx_echo));
  $display("e5_reuse: %s: sessions %0d, %0d and %0d, the far start for session %0d repeated every %0d cycles, %0d copies, guard %0d at the last exit",
           what, returning, previous, m_own_session, returning, far.replay_time, far.replays - copies_before, guard_at_exit);

  // every segment taken after the new streams opened arrives once and in order
  wait_cycles(2 * channel_latency + 40);
  $display("e5_reuse: %s: exits in cycles %0d and %0d, the last far link start in the guard reached the pins %0d cycles after the second",
           what, previous_exit, link_exit_at, latest_in_guard);
  wait_link_up(what);
  wait_cycles(200);
  expect_session(returning, what);
  far.replay_time = 4 * channel_latency + 64;
  expect_traffic(what);
  wait_drained(8000);
  streams_watched = 0;
  board.locked[TO_FAR] = 0;
  board.locked[TO_CORE] = 0;
  check_counters(what, 1);
  $display("e5_reuse: %s: %0d far link starts ignored in the guard, %0d spoiled near an exit or the end of the guard, %0d ack checks", what,
           starts_in_guard, starts_spoiled, ack_stream_checks);
endtask

// Design review E5 on long lanes: a register-domain reset and the wrap each return the dut's session to one
// for which the far end still sends a link start, with the guard at its reset value and as programmed for
// the lane.
localparam int E5_LANE = 48;

task automatic run_e5_reuse();
  int early, late, guard;
  min_segments = 600;
  core_enable = 1;
  lengthen_channel(E5_LANE);
  far.replay_time = 4 * channel_latency + 64;
  add_traffic(core_source, 40, 64, 512, 16'hFFFF);
  add_traffic(far_source, 40, 64, 512, 16'hFFFF);
  wait_cycles(600);

  // link start time with the guard at the lane's value and at its reset value; +guard= sets another value
  guard = lane_guard >= 0 ? lane_guard : 2 * channel_latency;
  reg_write_word(ADDR_LINK_GUARD, guard);
  measure_link_start("link_start_cycles");
  reg_write_word(ADDR_LINK_GUARD, GUARD_RESET);
  measure_link_start("link_start_reset_guard_cycles");
  expect_traffic("traffic before the resets");

  // The far end repeats its link start either soon after the dut's last reset, or so that the copy after the
  // one that restarts the dut's transmitter leaves just before the far end takes that restart's link start,
  // which puts it as late as the round trip allows.
  check_ack_streams = 1;
  early = channel_latency + 12;
  late = 2 * channel_latency + restart_delay - 3;
  $display("e5_reuse: lane %0d cycles, transmit restart %0d cycles after the far link start, far link start repeated every %0d or %0d cycles, guard %0d",
           channel_latency, restart_delay, early, late, guard);
  if (restart_delay < 2 || restart_delay > 32)
    fail($sformatf("the dut's transmit restart took %0d cycles after the far link start, so the repeat time cannot be set", restart_delay));
  if (2 * channel_latency <= GUARD_RESET) begin
    far.replay_time = early;
    e5_stage("a register-domain reset with the guard at its reset value, early copy", 0);
    far.replay_time = late;
    e5_stage("the session wrap with the guard at its reset value, late copy", 1);
  end else
    $display("e5_reuse: the lane of %0d cycles is beyond the guard's reset value, so the register-domain reset is not run",
             channel_latency);
  reg_write_word(ADDR_LINK_GUARD, guard);
  far.replay_time = early;
  e5_stage("the session wrap with the guard programmed for the lane, early copy", 1);
  far.replay_time = late;
  e5_stage("the session wrap with the guard programmed for the lane, late copy", 1);
  check_ack_streams = 0;
  far.replay_time = 256;
  wait_drained(8000);
  check_counters("e5_reuse", 1);
  check_idle_state("e5_reuse");
endtask

// An acknowledgment that overtakes a replay. The far end holds its acknowledgments while the core fills the
// window, and a replay starts on the replay timer or on a NAK. Once the far end holds every flit, an
// acknowledgment frees all flits but the newest `keep` while the replay is still far behind them. Freed
// flits may leave only within the replay loop of the acknowledgment, which every flit is checked against.
// The others must be replayed before any new flit, and new flits must follow within the replay loop and
// one cycle for each flit still replayed.
task automatic replay_overtaken(bit by_nak, int keep);
  string what;
  bit [7:0] newest, acked;
  int replays_before, waited, lag;
  what = $sformatf("%s replay overtaken by an acknowledgment that leaves %0d flits", by_nak ? "a NAK's" : "a timed", keep);
  wait_drained(6000);
  reg_write_word(ADDR_REPLAY_TIME, by_nak ? 4000 : 88);
  far.hold_acks = 1;
  add_round_robin(core_source, 1, 384);
  replays_before = t_replays_sent;
  if (by_nak) begin
    for (waited = 0; waited < 1000 && 8'(t_next - t_oldest) < 128; waited++)
      @(posedge lclk);
    send_nak(t_oldest + 8'd2);
  end
  for (waited = 0; waited < 1000 && t_replays_sent == replays_before; waited++)
    @(posedge lclk);
  if (t_replays_sent == replays_before) begin
    fail($sformatf("%s: no replay started", what));
    far.hold_acks = 0;
    return;
  end

  // the far end acknowledges only flits that it has received
  for (waited = 0; waited < 100 && far.expected != t_next; waited++)
    @(posedge lclk);
  newest = t_next - 8'd1;
  acked = newest - 8'(keep);
  replay_watch_seen = 0;
  replay_watch_new_at = 0;
  replay_watch = 1;
  inject_ack_seq = acked;
  inject_ack = 1;
  for (waited = 0; waited < 400 && (replay_watch_new_at == 0 || t_oldest != acked + 8'd1); waited++)
    @(posedge lclk);
  replay_watch = 0;
  inject_ack = 0;
  if (t_oldest != acked + 8'd1)
    fail($sformatf("%s: the acknowledgment of %0d did not reach the dut (oldest flit %0d)", what, acked, t_oldest));
  else if (replay_watch_new_at == 0)
    fail($sformatf("%s: no new flit left within 400 cycles of the acknowledgment of %0d, the newest flit being %0d", what,
                   acked, newest));
  else begin
    lag = replay_watch_new_at - t_freed_at[acked];
    $display("replay_ack: %s: acknowledgment of %0d with flit %0d the newest, first new flit %0d cycles later",
             what, acked, newest, lag);
    if (lag > REPLAY_LIMIT + keep)
      fail($sformatf("%s: the first new flit left %0d cycles after the acknowledgment of %0d was at the receive pins, more than %0d",
                     what, lag, acked, REPLAY_LIMIT + keep));
    for (bit [7:0] n = acked + 8'd1; n != newest + 8'd1; n++)
      if (!replay_watch_seen[n])
        fail($sformatf("%s: flit %0d, still unacknowledged, was not replayed before the first new flit", what, n));
  end
  far.hold_acks = 0;
  reg_write_word(ADDR_REPLAY_TIME, 256);
endtask

task automatic run_replay_ack();
  min_segments = 600;
  core_enable = 1;
  replay_overtaken(0, 2);
  replay_overtaken(0, 0);
  replay_overtaken(1, 2);
  replay_overtaken(1, 0);
  wait_drained(8000);
  $display("replay_ack: %0d acknowledgments injected, freed flits replayed up to %0d cycles after their acknowledgment",
           acks_injected, freed_replay_worst);
  if (acks_injected != 4)
    fail($sformatf("%0d of 4 acknowledgments were injected", acks_injected));
  check_counters("replay_ack", 1);
  check_idle_state("replay_ack");
endtask

// Timer registers whose 0 acts as 1, by the spacing of what they repeat. The replay timer repeats the dut's
// LINK START while the far end is held in reset, and the NAK timer repeats a NAK while the far end sends no
// new flit and every NAK is lost on the way to it. Each step of the value moves the spacing by one cycle, and
// 0 must give the spacing of 1.
localparam int TIMER_VALUES = 5;

function automatic void expect_spacing(string name, int values [TIMER_VALUES], int spacing [TIMER_VALUES]);
  for (int i = 0; i < TIMER_VALUES; i++) begin
    int acts_as;
    acts_as = values[i] == 0 ? 1 : values[i];
    if (spacing[i] - acts_as != spacing[0] - values[0])
      fail($sformatf("%s %0d repeats every %0d cycles and %s %0d every %0d, so it acts as %0d, not %0d", name, values[i],
                     spacing[i], name, values[0], spacing[0], spacing[i] - spacing[0] + values[0], acts_as));
  end
endfunction

task automatic run_timer_zero();
  int values [TIMER_VALUES] = '{1, 0, 2, 5, 0};
  int spacing [TIMER_VALUES];
  int waited, least, most;
  min_segments = 90;
  core_enable = 1;
  wait_drained(4000);
  far.hard_reset(1000000);
  pulse_lrst(16);
  for (waited = 0; waited < 100 && !t_started; waited++)
    @(posedge lclk);
  for (int i = 0; i < TIMER_VALUES; i++) begin
    reg_write_word(ADDR_REPLAY_TIME, values[i]);
    start_repeats.delete();
    for (waited = 0; waited < 2000 && start_repeats.size() < 8; waited++)
      @(posedge lclk);
    spacing[i] = 0;
    if (start_repeats.size() < 8) begin
      fail($sformatf("REPLAY_TIME %0d: the link start was repeated %0d times in %0d cycles", values[i], start_repeats.size(),
                     waited));
      continue;
    end

    // the first repeat may still run on the value before the write
    least = 1000;
    most = 0;
    for (int k = 1; k < 7; k++) begin
      int gap;
      gap = start_repeats[k + 1] - start_repeats[k];
      if (gap < least)
        least = gap;
      if (gap > most)
        most = gap;
    end
    spacing[i] = least;
    $display("timer_zero: REPLAY_TIME %0d repeats the link start every %0d to %0d cycles", values[i], least, most);
    if (least != most)
      fail($sformatf("REPLAY_TIME %0d: the link start was repeated %0d to %0d cycles apart", values[i], least, most));
  end
  expect_spacing("REPLAY_TIME", values, spacing);
  reg_write_word(ADDR_REPLAY_TIME, 256);
  far.reset_left = 2;
  wait_link_up("the far end leaving reset after the replay time steps");

  // one bad flit makes the dut NAK-pending, and no flit in sequence follows until the far end sends again
  hold_far_tx = 1;
  far.replay_time = 4000;
  drop_nak_permille = 1000;
  wait_cycles(40);
  corrupt_to_dut_permille = 1000;
  wait_cycles(1);
  corrupt_to_dut_permille = 0;
  for (int i = 0; i < TIMER_VALUES; i++) begin
    reg_write_word(ADDR_NAK_TIME, values[i]);
    wait_cycles(12);
    nak_repeats = 0;
    nak_interval_min = 1000000;
    nak_interval_max = 0;
    wait_cycles(40);
    spacing[i] = nak_interval_min;
    $display("timer_zero: NAK_TIME %0d repeats the NAK every %0d to %0d cycles, %0d repeats", values[i], nak_interval_min,
             nak_interval_max, nak_repeats);
    if (nak_repeats < 4 || nak_interval_min != nak_interval_max)
      fail($sformatf("NAK_TIME %0d: the NAK was repeated %0d times, %0d to %0d cycles apart", values[i], nak_repeats,
                     nak_interval_min, nak_interval_max));
  end
  expect_spacing("NAK_TIME", values, spacing);
  drop_nak_permille = 0;
  hold_far_tx = 0;
  far.replay_time = 256;
  reg_write_word(ADDR_NAK_TIME, 96);
  expect_traffic("timer_zero");
  check_counters("timer_zero", 1);
  check_idle_state("timer_zero");
endtask

// Receive restarts and link exits with every queue empty, with one queue held past XOFF_THRESH, which the
// restart clears, and with XOFF_THRESH 0. The calendar check judges every flit; this run makes the restarts
// and counts the flits that it judged just after them with every channel of their group settled.
task automatic restart_calendar(string what, bit by_far_end);
  int fresh_before;
  fresh_before = cal_judged_fresh;
  if (by_far_end) begin
    board.mark_at_risk(TO_FAR);
    far.hard_reset(8);
  end else
    pulse_lrst(16);
  wait_link_up(what);
  wait_cycles(60);
  $display("restart_xon: %s: %0d calendar groups judged just after the restart", what, cal_judged_fresh - fresh_before);
  if (cal_judged_fresh - fresh_before < 16)
    fail($sformatf("%s: only %0d calendar groups were judged just after the restart", what, cal_judged_fresh - fresh_before));
endtask

task automatic run_restart_xon();
  int held, waited;
  min_segments = 90;
  core_enable = 1;
  held = 1;
  for (int round = 0; round < 2; round++) begin
    wait_drained(4000);
    if (round == 1) begin
      rx_hold[held] = 1;
      far_source.add_packet(held, ROWS * 32);
      for (waited = 0; waited < 2000 && far.dut_xon[held] !== 1'b0; waited++)
        @(posedge lclk);
      if (far.dut_xon[held] !== 1'b0)
        fail($sformatf("channel %0d never showed XOFF with its queue held", held));
    end
    restart_calendar(round == 0 ? "far-end reset, queues empty" : "far-end reset, one queue past XOFF_THRESH", 1);
    if (round == 1) begin
      rx_hold[held] = 1;
      far_source.add_packet(held, ROWS * 32);
      for (waited = 0; waited < 2000 && far.dut_xon[held] !== 1'b0; waited++)
        @(posedge lclk);
    end
    restart_calendar(round == 0 ? "link reset, queues empty" : "link reset, one queue past XOFF_THRESH", 0);
    rx_hold[held] = 0;
    far_source.clear();
  end

  // every channel XOFF from the start when XOFF_THRESH is 0
  reg_write_word(ADDR_XOFF, 0);
  wait_cycles(40);
  restart_calendar("far-end reset, XOFF_THRESH 0", 1);
  if (far.dut_xon != 0)
    fail($sformatf("the dut calendar shows %h with XOFF_THRESH 0", far.dut_xon));
  reg_write_word(ADDR_XOFF, 3 * ROWS / 4);
  expect_traffic("restart_xon");
  check_counters("restart_xon", 1);
  check_idle_state("restart_xon");
endtask

// Overlapping thresholds, XOFF_THRESH 2 and XON_THRESH 74: one channel's core port is held while the far end
// sends it one-segment packets, so its queue holds one row, then two, then three. One row is XON, and two or
// more are XOFF in every flit, since XOFF wins. The calendar's states are then steady, so the groups take
// their turns.
task automatic run_overlap_xon();
  int c, want;
  min_segments = 90;
  core_enable = 1;
  c = CHANNELS - 2;
  wait_drained(4000);
  reg_write_word(ADDR_XOFF, 2);
  reg_write_word(ADDR_XON, 74);
  rx_hold[c] = 1;
  for (int rows = 1; rows <= 3; rows++) begin
    far_source.add_packet(c, 32);
    wait_cycles(4 * channel_latency + 40);
    cal_watch_channel = c;
    cal_watch_flits = 0;
    cal_watch_shown[0] = 0;
    cal_watch_shown[1] = 0;
    cal_watch_turns = 0;
    cal_watch = 1;
    wait_cycles(120);
    cal_watch = 0;
    want = rows < 2;
    $display("overlap_xon: %0d rows on channel %0d: %0d flits, its group %0d times XON and %0d times XOFF, %0d out of turn",
             rows, c, cal_watch_flits, cal_watch_shown[1], cal_watch_shown[0], cal_watch_turns);
    if (cal_watch_shown[want] < 25 || cal_watch_shown[!want] != 0)
      fail($sformatf("%0d rows on channel %0d with XOFF_THRESH 2 and XON_THRESH 74: its group showed it XON %0d times and XOFF %0d times in %0d flits, %s expected",
                     rows, c, cal_watch_shown[1], cal_watch_shown[0], cal_watch_flits, xon_name(want)));
    if (cal_watch_turns != 0)
      fail($sformatf("%0d rows on channel %0d with steady calendar states: %0d of %0d flits carried a group out of turn",
                     rows, c, cal_watch_turns, cal_watch_flits));
  end
  rx_hold[c] = 0;
  wait_drained(4000);
  reg_write_word(ADDR_XOFF, 3 * ROWS / 4);
  reg_write_word(ADDR_XON, ROWS / 2);
  expect_traffic("overlap_xon");
  check_counters("overlap_xon", 1);
  check_idle_state("overlap_xon");
endtask
