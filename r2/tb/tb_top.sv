`timescale 1ns/1fs

module tb_top;
  import bench_pkg::*;

  localparam int LATENCY = 8;
  localparam int LONGEST = 256;
  localparam int REPLAY_LIMIT = 10;
  localparam bit [31:0] DUT_ID = 32'hD2DA0200 + CHANNELS;
  localparam int GUARD_RESET = 128;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_XOFF = 8'h04;
  localparam bit [7:0] ADDR_XON = 8'h08;
  localparam bit [7:0] ADDR_BURST = 8'h0C;
  localparam bit [7:0] ADDR_ACK_BATCH = 8'h10;
  localparam bit [7:0] ADDR_ACK_TIME = 8'h14;
  localparam bit [7:0] ADDR_CREDIT_BATCH = 8'h18;
  localparam bit [7:0] ADDR_CREDIT_TIME = 8'h1C;
  localparam bit [7:0] ADDR_NAK_TIME = 8'h20;
  localparam bit [7:0] ADDR_REPLAY_TIME = 8'h24;
  localparam bit [7:0] ADDR_STATUS = 8'h28;
  localparam bit [7:0] ADDR_LINK_GUARD = 8'h2C;
  localparam bit [7:0] ADDR_CRC_ERRORS = 8'h40;
  localparam bit [7:0] ADDR_SEQ_ERRORS = 8'h44;
  localparam bit [7:0] ADDR_NAKS_SENT = 8'h48;
  localparam bit [7:0] ADDR_NAKS_RECEIVED = 8'h4C;
  localparam bit [7:0] ADDR_REPLAYS = 8'h50;
  localparam bit [7:0] ADDR_PROTOCOL_ERRORS = 8'h54;
  localparam bit [7:0] ADDR_LINK_RESTARTS = 8'h58;

  real period_ns;
  logic lclk;
  logic rclk;
  logic lrst_n;
  logic rrst_n;

  logic [319:0] phy_tx_flit;
  logic [319:0] phy_rx_flit;
  logic core_tx_valid;
  logic core_tx_ready;
  logic [255:0] core_tx_data;
  logic [3:0] core_tx_channel;
  logic core_tx_start;
  logic core_tx_end;
  logic [4:0] core_tx_bytes;
  logic [15:0] core_tx_xon;
  logic core_rx_valid;
  logic [15:0] core_rx_ready;
  logic [255:0] core_rx_data;
  logic [3:0] core_rx_channel;
  logic core_rx_start;
  logic core_rx_end;
  logic [4:0] core_rx_bytes;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  d2d_adapter dut (
    .lclk(lclk),
    .rclk(rclk),
    .lrst_n(lrst_n),
    .rrst_n(rrst_n),
    .phy_tx_flit(phy_tx_flit),
    .phy_rx_flit(phy_rx_flit),
    .core_tx_valid(core_tx_valid),
    .core_tx_ready(core_tx_ready),
    .core_tx_data(core_tx_data),
    .core_tx_channel(core_tx_channel),
    .core_tx_start(core_tx_start),
    .core_tx_end(core_tx_end),
    .core_tx_bytes(core_tx_bytes),
    .core_tx_xon(core_tx_xon),
    .core_rx_valid(core_rx_valid),
    .core_rx_ready(core_rx_ready),
    .core_rx_data(core_rx_data),
    .core_rx_channel(core_rx_channel),
    .core_rx_start(core_rx_start),
    .core_rx_end(core_rx_end),
    .core_rx_bytes(core_rx_bytes),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ref_model board;
  packet_source core_source;
  packet_source far_source;
  far_end far;
  string test_name;
  longint cycle;
  bit finished;

  // clocks
  initial begin
    lclk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever #(period_ns / 2.0) lclk = ~lclk;
  end

  initial begin
    rclk = 0;
    #1.37;
    forever #2.0 rclk = ~rclk;
  end

  always @(posedge lclk) begin
    cycle <= cycle + 1;
    now = cycle + 1;
  end

  // link reset state as the bench sees it
  int lrst_low_cycles;
  int lrst_high_cycles;
  bit link_reset_seen;

  always @(posedge lclk) begin
    if (lrst_n !== 1'b1) begin
      lrst_low_cycles <= lrst_low_cycles + 1;
      lrst_high_cycles <= 0;
    end else begin
      lrst_low_cycles <= 0;
      lrst_high_cycles <= lrst_high_cycles + 1;
    end
  end

  // the synchronizer and unit pipeline registers may take a few cycles to act
  wire link_held = lrst_n !== 1'b1 && lrst_low_cycles >= 5;
  wire link_waking = lrst_n === 1'b1 && lrst_high_cycles < 4 && link_reset_seen;

  // lanes and the far end
  bit [319:0] to_far_pipe [LONGEST];
  bit [319:0] to_dut_pipe [LONGEST];
  bit [24:0] to_far_binding [LONGEST];
  bit [24:0] to_dut_binding [LONGEST];
  int pipe_at;
  int lane;
  int lane_guard;
  int restart_delay;
  int channel_latency;
  int corrupt_to_dut_permille;
  int corrupt_to_far_permille;
  int drop_ack_permille;
  int drop_nak_permille;
  int injected_to_dut;
  int injected_to_far;
  int acks_dropped;
  bit inject_start;
  bit [63:0] inject_word;
  bit inject_fields;
  bit [15:0] inject_fields_value;
  bit hold_far_tx;
  int starts_injected;
  bit drop_start_ack;
  int start_acks_dropped;
  bit inject_nak;
  bit [7:0] inject_nak_seq;
  int naks_injected;
  bit inject_ack;
  bit [7:0] inject_ack_seq;
  int acks_injected;
  int starts_to_lose;
  int zero_echo_starts_to_lose;
  bit lose_every_start;
  int starts_lost;
  bit drop_zero_acks_to_far;
  int zero_acks_dropped;
  bit inject_stale_ack;
  bit stale_ack_due;
  int stale_acks_injected;

  // receiver and transmitter state of the dut as its pins show it
  bit m_running;
  bit t_started;
  bit t_start_acked;

  // a longer channel opens with idle flits in the added stages
  function automatic void lengthen_channel(int cycles);
    for (int i = channel_latency; i < cycles; i++) begin
      to_far_pipe[(pipe_at + LONGEST - 1 - i) % LONGEST] = seal_flit(320'b0);
      to_dut_pipe[(pipe_at + LONGEST - 1 - i) % LONGEST] = seal_flit(320'b0);
      to_far_binding[(pipe_at + LONGEST - 1 - i) % LONGEST] = 0;
      to_dut_binding[(pipe_at + LONGEST - 1 - i) % LONGEST] = 0;
    end
    if (cycles > channel_latency)
      channel_latency = cycles;
  endfunction

  function automatic bit [319:0] corrupt(bit [319:0] f);
    int position;
    position = $urandom_range(0, 319);
    f[position] = ~f[position];
    return f;
  endfunction

  always @(posedge lclk) begin
    bit [319:0] from_dut;
    bit [319:0] to_dut;
    bit [319:0] arriving;
    bit [24:0] arriving_binding;
    bit [319:0] at_pins;
    bit acked_before;
    int read_at;
    from_dut = phy_tx_flit;
    read_at = (pipe_at + LONGEST - channel_latency) % LONGEST;
    arriving = to_far_pipe[read_at];
    arriving_binding = to_far_binding[read_at];
    if (lrst_high_cycles > 0 && flit_good(from_dut)
        && ($urandom_range(0, 999) < corrupt_to_far_permille
            || (f_ack(from_dut) && $urandom_range(0, 999) < drop_ack_permille)
            || (f_nak(from_dut) && $urandom_range(0, 999) < drop_nak_permille))) begin
      from_dut = corrupt(from_dut);
      injected_to_far++;
    end

    // link starts of the dut lost on the wire, and the dut's acknowledgments of the far link start
    // a link start can still leave in the first cycles of a link reset, so these losses do not wait for its end
    if (flit_good(from_dut) && is_link_start(from_dut) && (lose_every_start || starts_to_lose > 0)) begin
      from_dut = corrupt(from_dut);
      starts_lost++;
      if (starts_to_lose > 0)
        starts_to_lose--;
    end else if (zero_echo_starts_to_lose > 0 && flit_good(from_dut) && is_link_start(from_dut)
                 && start_echo(from_dut) == 0) begin
      from_dut = corrupt(from_dut);
      starts_lost++;
      zero_echo_starts_to_lose--;
    end else if (lrst_high_cycles > 0 && drop_zero_acks_to_far && flit_good(from_dut) && f_ack(from_dut)
                 && !f_nak(from_dut) && f_ack_seq(from_dut) == 0) begin
      from_dut = corrupt(from_dut);
      zero_acks_dropped++;
    end
    to_far_pipe[pipe_at] = from_dut;
    to_far_binding[pipe_at] = 25'(cycle);
    far.pause_tx = inject_start || hold_far_tx;
    acked_before = far.start_acked;
    to_dut = far.step(arriving);
    if (far.start_acked && !acked_before) begin
      far_stream_opened(longint'(arriving_binding));
      if (streams_watched)
        board.lock(TO_CORE, watched_what);
    end

    // a link start, the far end's current one unless another word is given, takes the place of an idle flit
    if (inject_start && far.link_open && f_valid(to_dut) == 0) begin
      to_dut[63:0] = inject_word != 0 ? inject_word : far.start_word();
      to_dut[296] = 1;
      to_dut[300] = 1;
      if (inject_fields)
        to_dut[319:304] = inject_fields_value;
      to_dut = seal_flit(to_dut);
      inject_start = 0;
      starts_injected++;
    end

    // an acknowledgment of an older stream right behind the far link start that the dut binds to, so
    // that it arrives before the dut's own new link start has gone out
    if (stale_ack_due && f_valid(to_dut) == 0 && !f_ack(to_dut)) begin
      to_dut[304] = 1;
      to_dut[313:306] = 8'h40;
      to_dut = seal_flit(to_dut);
      stale_ack_due = 0;
      stale_acks_injected++;
    end
    if (inject_stale_ack && is_link_start(to_dut) && start_echo(to_dut) == m_own_session && start_far_stream(to_dut) == 0) begin
      stale_ack_due = 1;
      inject_stale_ack = 0;
    end
    if (inject_nak && far.rx_running && f_valid(to_dut) == 0 && !f_ack(to_dut)) begin
      to_dut[304] = 1;
      to_dut[305] = 1;
      to_dut[313:306] = inject_nak_seq;
      to_dut = seal_flit(to_dut);
      inject_nak = 0;
      naks_injected++;
    end

    // an acknowledgment that the far end's model did not make, whose point its window check then takes
    if (inject_ack && far.rx_running && f_valid(to_dut) == 0 && !f_ack(to_dut)) begin
      to_dut[304] = 1;
      to_dut[313:306] = inject_ack_seq;
      to_dut = seal_flit(to_dut);
      far.ack_point = inject_ack_seq + 8'd1;
      inject_ack = 0;
      acks_injected++;
    end
    if (drop_start_ack && m_running && t_started && !t_start_acked && f_ack(to_dut) && f_ack_seq(to_dut) == 0
        && !f_nak(to_dut)) begin
      to_dut = corrupt(to_dut);
      drop_start_ack = 0;
      start_acks_dropped++;
    end else if (far.link_open && ($urandom_range(0, 999) < corrupt_to_dut_permille
                          || (f_ack(to_dut) && $urandom_range(0, 999) < drop_ack_permille))) begin
      to_dut = corrupt(to_dut);
      injected_to_dut++;
      if (f_ack(to_dut))
        acks_dropped++;
    end

    // A link start that reaches the pins within a few cycles of the link exit or of the end of the guard may
    // be taken or not, since the receiver leaves reset through the synchronizer. The lane spoils it and the far
    // end's timer repeats it.
    at_pins = to_dut_pipe[read_at];
    if ((guard_unsure(cycle + 1) || (lrst_n === 1'b1 && lrst_high_cycles < 4)) && flit_good(at_pins) && is_link_start(at_pins)) begin
      at_pins = corrupt(at_pins);
      starts_spoiled++;
    end
    phy_rx_flit <= at_pins;
    rx_binding <= to_dut_binding[read_at];
    to_dut_pipe[pipe_at] = to_dut;
    to_dut_binding[pipe_at] = far_binding();
    pipe_at = (pipe_at + 1) % LONGEST;
  end

  // flits at the pins for a debug window (+trace=CYCLE)
  longint trace_from;

  function automatic string flit_text(bit [319:0] f);
    string text;
    text = $sformatf("seq %3d v%b c%b ack %0d nak %0d n %3d g%0d xon %b %s |", f_seq(f), f_valid(f), f_ctrl(f),
                     f_ack(f), f_nak(f), f_ack_seq(f), f_group(f), f_xon(f), flit_good(f) ? "good" : "BAD ");
    for (int s = 0; s < 4; s++)
      text = {text, $sformatf(" %h", f[64*s +: 64])};
    return text;
  endfunction

  always @(posedge lclk)
    if (trace_from > 0 && cycle >= trace_from && cycle < trace_from + 80) begin
      $display("%0d rx %s", cycle, flit_text(phy_rx_flit));
      $display("%0d tx %s", cycle, flit_text(phy_tx_flit));
    end

  // mirror of the dut receiver at its pins
  bit [7:0] m_expected;
  bit [7:0] m_bound_session;
  bit [7:0] m_bound_echo;
  bit [7:0] m_bound_stream;
  bit [7:0] m_own_session;
  bit [7:0] m_tx_echo;
  bit m_leaving_reset;
  bit reg_reset_marked;
  bit rrst_low_before;
  bit rrst_spans_exit;
  longint link_exit_at;
  int m_crc_errors;
  int m_seq_errors;
  int m_naks_received;
  int m_restarts;
  int m_restarts_all;

  // last cycle in which the bench counted an event of each error counter, by register address
  longint counted_at [bit [7:0]];
  longint m_running_since;
  longint m_stopped_at;
  bit [7:0] due_echo [$];
  longint due_at [$];
  int duplicate_starts;
  longint duplicate_start_at;
  longint accept_at [256];
  longint duplicate_at;
  longint bound_at;
  bit [7:0] ack_upto;
  int dut_ack_batch;
  int dut_ack_time;
  bit check_ack_rate;
  int acks_checked;
  longint ack_least_wait;
  int t_sequenced;

  // dut transmitter at its pins
  bit t_restart_pending;
  bit [7:0] t_stream;
  bit [263:0] t_store [256];
  int t_starts;
  int t_start_replays;
  bit start_after_reset_due;
  bit [7:0] t_next;
  bit [7:0] t_oldest;
  bit [7:0] t_session;
  int t_naks_sent;
  int t_new_flits;
  int t_max_outstanding;
  bit measuring_replay;
  bit [7:0] replay_seq;
  longint replay_from;
  int worst_replay;
  int replay_samples;
  longint ack_progress_at;
  longint first_replay_at;
  int t_acks_sent;
  int t_far_stream_starts;
  int t_refilled_replays;
  bit [7:0] t_first_far_stream;
  int far_stream_lag_least;
  int far_stream_lag_most;

  // flits freed by acknowledgments, by the cycle of the acknowledgment at the receive pins, and the
  // flits replayed after a mark before the first new flit
  longint t_freed_at [256];
  int t_replays_sent;
  int freed_replay_worst;
  int late_replays;
  longint start_repeats [$];
  bit replay_watch;
  bit [255:0] replay_watch_seen;
  longint replay_watch_new_at;

  bit [7:0] last_nak_seq;
  longint last_nak_accepted;
  longint m_accepted;
  longint last_nak_at;
  int nak_repeats;
  longint nak_interval_min;
  longint nak_interval_max;

  // far stream numbers that the receiver ran with, by cycle, and far link starts that it must ignore
  bit [7:0] m_far_stream_history [16];
  bit [24:0] m_binding_ring [512];
  bit [24:0] rx_binding;

  // LINK_GUARD as written and at the last exit; a flit at the receive pins before guard_end is ignored
  localparam int GUARD_OFFSET = 0;
  localparam int GUARD_BAND = 3;
  bit dut_release_1_3;
  int guard_value;
  int guard_at_exit;
  bit guard_armed;
  longint guard_end;
  int starts_in_guard;
  int latest_in_guard;
  int starts_spoiled;
  bit check_ack_streams;
  int ack_stream_checks;
  bit streams_watched;
  string watched_what;
  int ignored_starts;
  int ignored_in_run;
  int ignored_pending;
  int ignored_for_session;
  int fields_before_start;
  longint before_start_at;
  int start_gap_least;

  // Receive queue occupancy as the pins show it. A row is allocated by the first word of a segment in a
  // flit that the receiver accepts and freed when its segment is at the core receive port. The calendar
  // register, flit select and two CRC stages follow the queue count, so a flit at phy_tx_flit shows an
  // allocation 8 to 10 cycles after its flit was at phy_rx_flit (10 being the interface's limit from a
  // flit at the receive pins to the link fields it causes) and a read 3 to 5 cycles after its segment was
  // at the core port, whose count falls a cycle before the segment gets there. Each channel is followed as
  // the set of states that the hysteresis allows over those ranges, and every calendar group that leaves
  // must show a state of that set.
  localparam int CAL_IN_MIN = 8;
  localparam int CAL_IN_MAX = 10;
  localparam int CAL_OUT_MIN = 3;
  localparam int CAL_OUT_MAX = 5;
  localparam int CAL_RING = 64;

  // A restart at the receive pins shows as cleared queues within the same 10 cycles, and a segment at the
  // core port within CAL_STALE cycles of it was read before it, since a row of the new stream takes the
  // whole receive path. The reset flit can still leave in the first CAL_WAKE cycles after lrst_n rises.
  // A threshold takes effect by the acknowledge of its write and shows CAL_SETTLE cycles later.
  localparam int CAL_CLEAR = 10;
  localparam int CAL_STALE = 6;
  localparam int CAL_WAKE = 4;
  localparam int CAL_SETTLE = 8;

  int q_allocated [16];
  int q_delivered [16];
  bit q_open;
  int q_channel;
  int q_words;
  longint q_cleared_at;
  int cal_in [CAL_RING][16];
  int cal_out [CAL_RING][16];
  bit cal_cleared [CAL_RING];
  bit cal_flit [CAL_RING];
  bit [1:0] cal_group [CAL_RING];
  bit [3:0] cal_bits [CAL_RING];
  int cal_off [CAL_RING];
  int cal_on [CAL_RING];
  bit cal_unsure [CAL_RING];
  int cal_in_base [16];
  int cal_out_base [16];
  int cal_in_old [16];
  int cal_out_old [16];
  longint cal_clear_end;
  bit [1:0] cal_state [16];
  int xoff_now;
  int xon_now;
  bit thresholds_writing;
  longint thresholds_settle;
  int cal_judged;
  int cal_judged_fresh;
  int cal_failures;

  // calendar groups at the transmit pins while a run watches one channel: flits of its group that show
  // it XOFF and XON, and flits whose group does not follow the one before in rotation
  bit cal_watch;
  int cal_watch_channel;
  int cal_watch_flits;
  int cal_watch_shown [2];
  int cal_watch_turns;
  bit [1:0] cal_watch_last;

  function automatic void queue_clear();
    cal_cleared[cycle % CAL_RING] = 1;
    q_cleared_at = cycle;
    q_open = 0;
    q_words = 0;
  endfunction

  function automatic void queue_arrivals(bit [319:0] f);
    for (int s = 0; s < 4; s++) begin
      bit [63:0] w;
      if (!f[296 + s])
        continue;
      w = f[64*s +: 64];
      if (f[300 + s]) begin
        if (w[63:61] == TYPE_BOUNDARY) begin
          q_open = w[53];
          q_channel = w[51:48];
          q_words = 0;
        end
      end else if (q_open) begin
        if (q_words == 4)
          q_words = 0;
        if (q_words == 0 && q_channel < CHANNELS)
          q_allocated[q_channel]++;
        q_words++;
      end
    end
  endfunction

  function automatic void queue_delivered(int c);
    if (lrst_n === 1'b1 && cycle - q_cleared_at > CAL_STALE)
      q_delivered[c]++;
  endfunction

  function automatic void thresholds_reset();
    xoff_now = 3 * ROWS / 4;
    xon_now = ROWS / 2;
    thresholds_writing = 0;
  endfunction

  function automatic string xon_name(bit on);
    if (on)
      return "XON";
    return "XOFF";
  endfunction

  // bit 0: XON possible, bit 1: XOFF possible. An XOFF channel returns to XON at XON_THRESH only below
  // XOFF_THRESH, since XOFF wins where the thresholds overlap.
  function automatic bit [1:0] cal_step(bit [1:0] state, int lo, int hi, int off, int on);
    bit [1:0] next;
    int back;
    next = 0;
    back = on < off - 1 ? on : off - 1;
    if (state[0] && lo < off)
      next[0] = 1;
    if (state[0] && hi >= off)
      next[1] = 1;
    if (state[1] && lo <= back)
      next[0] = 1;
    if (state[1] && hi > back)
      next[1] = 1;
    return next;
  endfunction

  always @(negedge lclk) begin
    longint stamp;
    int j, lo [16], hi [16];
    stamp = cycle - 1;
    if (stamp >= 0 && !finished) begin
      j = stamp % CAL_RING;
      for (int c = 0; c < 16; c++) begin
        cal_in[j][c] = q_allocated[c];
        cal_out[j][c] = q_delivered[c];
      end
      cal_off[j] = xoff_now;
      cal_on[j] = xon_now;
      cal_unsure[j] = thresholds_writing || stamp <= thresholds_settle;
      if (stamp >= CAL_IN_MAX) begin
        if (cal_cleared[j]) begin
          if (stamp > cal_clear_end)
            for (int c = 0; c < 16; c++) begin
              cal_in_old[c] = cal_in_base[c];
              cal_out_old[c] = cal_out_base[c];
            end
          for (int c = 0; c < 16; c++) begin
            cal_in_base[c] = cal_in[j][c];
            cal_out_base[c] = cal_out[j][c];
          end
          cal_clear_end = stamp + CAL_CLEAR;
        end
        for (int c = 0; c < 16; c++) begin
          int in_least, in_most, out_least, out_most;
          in_least = cal_in[(stamp - CAL_IN_MAX) % CAL_RING][c];
          in_most = cal_in[(stamp - CAL_IN_MIN) % CAL_RING][c];
          out_least = cal_out[(stamp - CAL_OUT_MAX) % CAL_RING][c];
          out_most = cal_out[(stamp - CAL_OUT_MIN) % CAL_RING][c];
          lo[c] = (in_least - cal_in_base[c]) - (out_most - cal_out_base[c]);
          hi[c] = (in_most - cal_in_base[c]) - (out_least - cal_out_base[c]);
          if (stamp <= cal_clear_end) begin
            int old_hi;
            old_hi = (in_most - cal_in_old[c]) - (out_least - cal_out_old[c]);
            lo[c] = 0;
            if (old_hi > hi[c])
              hi[c] = old_hi;
          end
          if (lo[c] < 0)
            lo[c] = 0;
          if (hi[c] < lo[c])
            hi[c] = lo[c];
          if (c >= CHANNELS)
            cal_state[c] = 2'b10;
          else if (cal_unsure[j])
            cal_state[c] = 2'b11;
          else
            cal_state[c] = cal_step(cal_state[c], lo[c], hi[c], cal_off[j], cal_on[j]);
        end
        if (cal_flit[j]) begin
          cal_judged++;
          if (stamp <= cal_clear_end + 32 && cal_state[4 * cal_group[j]] != 2'b11 && cal_state[4 * cal_group[j] + 1] != 2'b11
              && cal_state[4 * cal_group[j] + 2] != 2'b11 && cal_state[4 * cal_group[j] + 3] != 2'b11)
            cal_judged_fresh++;
          for (int i = 0; i < 4; i++) begin
            int c;
            bit shown;
            c = 4 * cal_group[j] + i;
            shown = cal_bits[j][i];
            if (shown ? !cal_state[c][0] : !cal_state[c][1]) begin
              cal_failures++;
              if (cal_failures <= 5)
                fail($sformatf("calendar group %0d at phy_tx_flit in cycle %0d shows channel %0d %s, but with %0d to %0d rows in its queue, XOFF_THRESH %0d and XON_THRESH %0d it must be %s",
                               cal_group[j], stamp, c, xon_name(shown), lo[c], hi[c], cal_off[j], cal_on[j],
                               xon_name(!shown)));
            end
          end
        end
      end
      cal_cleared[(stamp + 1) % CAL_RING] = 0;
      cal_flit[(stamp + 1) % CAL_RING] = 0;
    end
  end

  function automatic void dut_tx_window(bit nak, bit [7:0] n);
    bit [7:0] previous;
    if (!t_started || t_restart_pending)
      return;
    previous = t_oldest;
    if (!nak && 8'(n + 1 - t_oldest) <= 8'(t_next - t_oldest))
      t_oldest = n + 1;
    if (nak && 8'(n - t_oldest) <= 8'(t_next - t_oldest))
      t_oldest = n;
    if (t_oldest != previous) begin
      for (bit [7:0] s = previous; s != t_oldest; s++)
        t_freed_at[s] = cycle;
      ack_progress_at = cycle;
      if (!t_start_acked) begin
        dut_stream_opened();
        if (streams_watched)
          board.lock(TO_FAR, watched_what);
      end
      t_start_acked = 1;
    end
  endfunction

  function automatic void mirror_link_fields(bit [319:0] f);
    if (!f_ack(f))
      return;
    if (!t_started || t_restart_pending) begin
      fields_before_start++;
      before_start_at = cycle;
    end
    if (f_nak(f)) begin
      m_naks_received++;
      counted_at[ADDR_NAKS_RECEIVED] = cycle;
      if (t_started && !measuring_replay && f_ack_seq(f) != t_next
          && 8'(f_ack_seq(f) - t_oldest) <= 8'(t_next - t_oldest)) begin
        measuring_replay = 1;
        replay_seq = f_ack_seq(f);
        replay_from = cycle;
      end
    end
    dut_tx_window(f_nak(f), f_ack_seq(f));
  endfunction

  // the receiver binds only a stream made for its own session, and the transmitter restarts when the
  // far session moved or when the far receiver waits in START while the own stream is open. A far
  // stream number other than 0 must name the own stream, and only 0 is taken while a transmitter restart
  // is pending, so a link start sent while the far receiver ran with an older stream is ignored.
  function automatic void mirror_link_start(bit [319:0] f);
    bit [7:0] s, e, n, r;
    bit transmit_restart;
    s = start_session(f);
    e = start_echo(f);
    n = start_stream(f);
    r = start_far_stream(f);
    if (r != 0 && (!t_started || t_restart_pending || r != t_stream)) begin
      ignored_starts++;
      if (t_started && t_restart_pending) begin
        ignored_pending++;
        before_start_at = cycle;
      end
      if (m_running)
        ignored_in_run++;
      else if (e == m_own_session)
        ignored_for_session++;
      return;
    end
    if (m_running && s == m_bound_session && e == m_bound_echo && n == m_bound_stream) begin
      duplicate_starts++;
      duplicate_start_at = cycle;
      duplicate_at = cycle;
      mirror_link_fields(f);
      return;
    end
    transmit_restart = s != m_tx_echo || ((e == 0 || r == 0) && t_start_acked && !t_restart_pending);
    m_restarts_all++;
    queue_clear();
    for (int c = 0; c < CHANNELS; c++)
      far.freed_at[c].delete();
    if (m_running) begin
      m_restarts++;
      counted_at[ADDR_LINK_RESTARTS] = cycle;
      m_stopped_at = cycle;
    end
    m_running = e == m_own_session;
    if (m_running) begin
      m_bound_session = s;
      m_bound_echo = e;
      m_bound_stream = n;
      m_expected = 1;
      m_running_since = cycle;
      accept_at[0] = cycle;
      bound_at = cycle;
      ack_upto = 8'hFF;
    end
    if (transmit_restart) begin
      m_tx_echo = s;
      t_restart_pending = 1;
      measuring_replay = 0;
      due_echo.push_back(s);
      due_at.push_back(cycle);
    end else if (m_running)
      mirror_link_fields(f);
  endfunction

  function automatic bit guard_unsure(longint pin_cycle);
    return guard_armed && guard_at_exit > 0 && pin_cycle >= guard_end - GUARD_BAND && pin_cycle <= guard_end + GUARD_BAND;
  endfunction

  function automatic bit [24:0] far_binding();
    return {far.rx_running, far.dut_session, far.dut_echo, far.dut_stream};
  endfunction

  // the acknowledgment that opens a stream must come from a receiver that runs with that stream; the dut's
  // binding may be up to ten cycles older than the acknowledgment at its pins, as for the far stream number
  function automatic void far_stream_opened(longint sent);
    bit [24:0] name;
    bit found;
    if (!check_ack_streams)
      return;
    ack_stream_checks++;
    name = {1'b1, far.session, far.tx_echo, far.stream};
    found = 0;
    for (int k = 0; k <= 10; k++)
      if (m_binding_ring[(sent - k) % 512] == name)
        found = 1;
    if (!found)
      fail($sformatf("the far end opened its stream %0d/%0d/%0d on an acknowledgment that the dut sent in cycle %0d while bound to far stream %0d/%0d/%0d",
                     far.session, far.tx_echo, far.stream, sent, m_binding_ring[sent % 512][23:16],
                     m_binding_ring[sent % 512][15:8], m_binding_ring[sent % 512][7:0]));
  endfunction

  function automatic void dut_stream_opened();
    bit [24:0] name;
    string state;
    if (!check_ack_streams)
      return;
    ack_stream_checks++;
    name = {1'b1, t_session, t_store[0][15:8], t_stream};
    state = rx_binding[24] ? "" : " in START";
    if (rx_binding != name)
      fail($sformatf("the dut opened its stream %0d/%0d/%0d on an acknowledgment that the far end sent while bound to dut stream %0d/%0d/%0d%s",
                     t_session, t_store[0][15:8], t_stream, rx_binding[23:16], rx_binding[15:8], rx_binding[7:0], state));
  endfunction

  always @(posedge lclk) begin
    bit [319:0] f;
    f = phy_rx_flit;
    if (rrst_n !== 1'b1)
      guard_value = GUARD_RESET;
    if (lrst_n !== 1'b1) begin
      if (lrst_low_cycles == 0)
        queue_clear();
      thresholds_reset();
      if (m_running)
        m_stopped_at = cycle;
      guard_armed = 0;
      m_running = 0;
      m_tx_echo = 0;
      m_leaving_reset = 1;
      if (rrst_n !== 1'b1)
        reg_reset_marked = 1;
    end else begin
      if (m_leaving_reset) begin
        m_own_session = reg_reset_marked ? 8'h01 : next_session(m_own_session);
        reg_reset_marked = 0;
        m_leaving_reset = 0;
        link_exit_at = cycle;
        rrst_spans_exit = rrst_n !== 1'b1 && rrst_low_before;
        guard_at_exit = dut_release_1_3 ? 0 : guard_value;
        guard_end = cycle + guard_at_exit + GUARD_OFFSET;
        guard_armed = 1;
      end

      // Both reset synchronizers take exactly two cycles in simulation, so a pin released k cycles
      // after lrst_n leaves its synchronizer k cycles after the link reset. A register-domain reset
      // held over the exit therefore belongs to it up to two cycles after lrst_n, and counts for the
      // next exit from three on.
      if (rrst_n !== 1'b1 && !rrst_spans_exit)
        reg_reset_marked = 1;
      if (rrst_n === 1'b1 && rrst_spans_exit) begin
        if (cycle - link_exit_at >= 3)
          reg_reset_marked = 1;
        rrst_spans_exit = 0;
      end

      if (guard_at_exit > 0 && cycle < guard_end) begin
        if (flit_good(f) && is_link_start(f)) begin
          starts_in_guard++;
          latest_in_guard = cycle - link_exit_at;
        end
      end else if (!flit_good(f)) begin
        if (m_running) begin
          m_crc_errors++;
          counted_at[ADDR_CRC_ERRORS] = cycle;
        end
      end else if (is_link_start(f))
        mirror_link_start(f);
      else if (m_running) begin
        mirror_link_fields(f);
        if (f_valid(f) != 0) begin
          if (f_seq(f) == m_expected) begin
            accept_at[m_expected] = cycle;
            m_expected++;
            m_accepted++;
            queue_arrivals(f);
          end else if (8'(f_seq(f) - m_expected) < 128) begin
            m_seq_errors++;
            counted_at[ADDR_SEQ_ERRORS] = cycle;
          end else
            duplicate_at = cycle;
        end
      end
    end
    rrst_low_before = rrst_n !== 1'b1;
    m_far_stream_history[cycle % 16] = m_running ? m_bound_stream : 8'h00;
    m_binding_ring[cycle % 512] = {m_running, m_bound_session, m_bound_echo, m_bound_stream};
  end

  // the first start after a link reset opens stream 0 with echo 0, each later one follows a due
  // transmitter restart with the next stream number and that far start's session as echo; restarts
  // that fall due before the start leaves may merge into one start
  function automatic void check_new_start(bit [319:0] f);
    bit [7:0] s, e, n, base, echo_due;
    int steps, least;
    s = start_session(f);
    e = start_echo(f);
    n = start_stream(f);
    if (f[60:32] != 0)
      fail($sformatf("dut link start word %h has reserved bits set", f[63:0]));
    if (start_after_reset_due) begin
      // after a wrong session the mirror takes the dut's, so that the bring-up is still judged
      if (s != m_own_session)
        fail($sformatf("dut link start after a link reset carries session %0d, expected %0d", s, m_own_session));
      m_own_session = s;
      base = 0;
      least = 0;
      start_after_reset_due = 0;
    end else begin
      if (s != t_session)
        fail($sformatf("dut link start changed the session from %0d to %0d without a link reset", t_session, s));
      base = t_stream;
      least = 1;
    end
    steps = 8'(n - base);
    if (least == 1 && due_echo.size() == 0) begin
      fail($sformatf("dut restarted its transmitter with no link reset and no far link start calling for it (stream %0d, echo %0d)",
                     n, e));
      return;
    end
    if (steps < least || steps > due_echo.size()) begin
      fail($sformatf("dut link start carries stream %0d, expected %0d to %0d", n, 8'(base + least),
                     8'(base + due_echo.size())));
      due_echo.delete();
      due_at.delete();
      return;
    end
    echo_due = 0;
    repeat (steps) begin
      echo_due = due_echo.pop_front();
      restart_delay = cycle - due_at.pop_front();
    end
    if (e != echo_due)
      fail($sformatf("dut link start stream %0d echoes %0d, expected %0d", n, e, echo_due));
  endfunction

  // The far stream number is filled in at flit select from the receiver's state, which follows a flit at
  // the receive pins three edges later, and a flit leaves flit select two edges before it is at the
  // transmit pins. The number must therefore be one that the receiver ran with 1 to 10 cycles before,
  // 10 being the interface's limit from a flit at the receive pins to the link fields it causes.
  localparam int FAR_STREAM_LAG = 10;

  function automatic void check_far_stream(bit [319:0] f);
    bit [7:0] r;
    int lag, age;
    r = start_far_stream(f);
    lag = 0;
    for (int k = 1; k <= FAR_STREAM_LAG && lag == 0; k++)
      if (m_far_stream_history[(cycle - k) % 16] == r)
        lag = k;
    if (lag == 0) begin
      fail($sformatf("dut link start %h carries far stream number %0d, but its receiver ran with %0d to %0d in the last %0d cycles",
                     f[63:0], r, m_far_stream_history[(cycle - 1) % 16], m_far_stream_history[(cycle - FAR_STREAM_LAG) % 16],
                     FAR_STREAM_LAG));
      return;
    end

    // bounds of the delay seen: an older number gives a lower bound, a number taken recently an upper one
    age = lag;
    while (age < FAR_STREAM_LAG && m_far_stream_history[(cycle - age - 1) % 16] == r)
      age++;
    if (lag > far_stream_lag_least)
      far_stream_lag_least = lag;
    if (lag == 1 && age < FAR_STREAM_LAG && age < far_stream_lag_most)
      far_stream_lag_most = age;
  endfunction

  // an acknowledgment that covers new flits is due after ACK_BATCH of them or ACK_TIME cycles after the
  // first; a duplicate or a new binding asks for one at once
  localparam int ACK_PIPELINE = 4;

  function automatic void check_ack_due(bit [7:0] n);
    bit [7:0] covered;
    longint waited;
    covered = n - ack_upto;
    if (!check_ack_rate || !m_running || covered == 0 || covered >= 128)
      return;
    if (cycle - duplicate_at <= 16 || cycle - bound_at <= 16)
      return;
    acks_checked++;
    if (covered >= (dut_ack_batch < 1 ? 1 : dut_ack_batch))
      return;
    waited = cycle - accept_at[8'(ack_upto + 1)];
    if (waited < ack_least_wait)
      ack_least_wait = waited;
    if (waited < (dut_ack_time < 1 ? 1 : dut_ack_time) + ACK_PIPELINE)
      fail($sformatf("dut acknowledged %0d flits up to %0d only %0d cycles after the first reached its pins, ACK_BATCH %0d and ACK_TIME %0d",
                     covered, n, waited, dut_ack_batch, dut_ack_time));
  endfunction

  // An acknowledgment is taken at the stage that takes a NAK, so a flit that it freed can still leave as a
  // replay only while the reads under way drain, within the replay loop's REPLAY_LIMIT cycles of the
  // acknowledgment at the receive pins.
  function automatic void check_freed_replay(bit [7:0] n);
    int lag;
    if (8'(n - t_oldest) < 8'(t_next - t_oldest) || t_freed_at[n] == 0)
      return;
    lag = cycle - t_freed_at[n];
    if (lag > freed_replay_worst)
      freed_replay_worst = lag;
    if (lag > REPLAY_LIMIT) begin
      late_replays++;
      if (late_replays <= 5)
        fail($sformatf("dut replayed flit %0d %0d cycles after the acknowledgment that freed it was at the receive pins, more than the replay loop's %0d",
                       n, lag, REPLAY_LIMIT));
    end
  endfunction

  always @(posedge lclk) begin
    bit [319:0] f;
    f = phy_tx_flit;
    if (lrst_n !== 1'b1) begin
      t_started = 0;
      t_start_acked = 0;
      t_restart_pending = 0;
      start_after_reset_due = 1;
      due_echo.delete();
      due_at.delete();
      duplicate_start_at = 0;
      measuring_replay = 0;
      if (link_held && $isunknown(phy_tx_flit))
        fail("phy_tx_flit is unknown during link reset");
      else if (link_held && lrst_low_cycles >= 8 && f != seal_flit(320'b0))
        fail("phy_tx_flit is not the idle reset flit during link reset");
    end else if (link_reset_seen) begin
      if (flit_good(f) && !(lrst_high_cycles < CAL_WAKE && f == seal_flit(320'b0))) begin
        cal_flit[cycle % CAL_RING] = 1;
        cal_group[cycle % CAL_RING] = f_group(f);
        cal_bits[cycle % CAL_RING] = f_xon(f);
        if (cal_watch) begin
          if (cal_watch_flits > 0 && f_group(f) != cal_watch_last + 2'd1)
            cal_watch_turns++;
          cal_watch_last = f_group(f);
          cal_watch_flits++;
          if (f_group(f) == cal_watch_channel / 4)
            cal_watch_shown[f_xon(f)[cal_watch_channel % 4]]++;
        end
      end
      if ($isunknown(phy_tx_flit))
        fail("phy_tx_flit is unknown after reset");
      else if (!flit_good(f))
        fail($sformatf("dut sent a flit with a bad CRC (sideband %h)", f[319:256]));
      else begin
        if (f_nak(f)) begin
          t_naks_sent++;
          counted_at[ADDR_NAKS_SENT] = cycle;
          if (f_ack_seq(f) == last_nak_seq && m_accepted == last_nak_accepted && last_nak_at > 0) begin
            nak_repeats++;
            if (cycle - last_nak_at < nak_interval_min)
              nak_interval_min = cycle - last_nak_at;
            if (cycle - last_nak_at > nak_interval_max)
              nak_interval_max = cycle - last_nak_at;
          end
          last_nak_seq = f_ack_seq(f);
          last_nak_accepted = m_accepted;
          last_nak_at = cycle;
        end
        if (f_ack(f))
          t_acks_sent++;
        if ((f_ack(f) || f_nak(f)) && !m_running && cycle - m_stopped_at > 12)
          fail("dut sent acknowledgment fields while its receiver is bound to no far stream made for its session");
        if (f_nak(f) && !f_ack(f))
          fail("dut sent a NAK without acknowledgment valid");
        if (f_ack(f) && f_nak(f))
          ack_upto = f_ack_seq(f) - 1;
        else if (f_ack(f)) begin
          check_ack_due(f_ack_seq(f));
          ack_upto = f_ack_seq(f);
        end
        if (f_valid(f) != 0)
          t_sequenced++;
        if (is_link_start(f)) begin
          check_far_stream(f);
          if (start_far_stream(f) != 0)
            t_far_stream_starts++;
          if (!t_started || start_name(f[63:0]) != t_store[0][63:0]) begin
            check_new_start(f);
            t_session = start_session(f);
            t_stream = start_stream(f);
            t_started = 1;
            t_start_acked = 0;
            t_restart_pending = 0;
            t_starts++;
            t_next = 1;
            t_oldest = 0;
            measuring_replay = 0;
            board.mark_at_risk(TO_FAR);
            t_store[0] = {f[303:296], f[255:64], start_name(f[63:0])};
            for (int i = 0; i < 256; i++)
              t_freed_at[i] = 0;
            t_first_far_stream = start_far_stream(f);
            if (before_start_at > 0 && cycle - before_start_at < start_gap_least)
              start_gap_least = cycle - before_start_at;
            before_start_at = 0;
          end else if ({f[303:296], f[255:64], start_name(f[63:0])} != t_store[0])
            fail($sformatf("dut repeated its link start with other contents (%h, first sent %h)", f[63:0],
                           t_store[0][63:0]));
          else begin
            t_start_replays++;
            if (start_far_stream(f) != t_first_far_stream)
              t_refilled_replays++;
            start_repeats.push_back(cycle);
            check_freed_replay(f_seq(f));
          end
        end else if (f_valid(f) != 0) begin
          if (!t_started)
            fail("dut sent a sequenced flit before its link start");
          else if (f_seq(f) == t_next) begin
            if (!t_start_acked)
              fail($sformatf("dut sent new flit %0d (words %b, control %b) before its link start was acknowledged",
                             f_seq(f), f_valid(f), f_ctrl(f)));
            if (8'(f_seq(f) - t_oldest) >= 128)
              fail($sformatf("dut sent flit %0d with %0d outstanding", f_seq(f), 8'(f_seq(f) - t_oldest)));
            if (8'(f_seq(f) - t_oldest) + 1 > t_max_outstanding)
              t_max_outstanding = 8'(f_seq(f) - t_oldest) + 1;
            t_store[f_seq(f)] = {f[303:296], f[255:0]};
            t_next++;
            t_new_flits++;
            if (replay_watch && replay_watch_new_at == 0)
              replay_watch_new_at = cycle;
          end else if (8'(t_next - f_seq(f)) <= 128) begin
            if (first_replay_at == 0)
              first_replay_at = cycle;
            if ({f[303:296], f[255:0]} != t_store[f_seq(f)])
              fail($sformatf("dut replayed flit %0d with other words or control bits", f_seq(f)));
            t_replays_sent++;
            if (replay_watch && replay_watch_new_at == 0)
              replay_watch_seen[f_seq(f)] = 1;
            check_freed_replay(f_seq(f));
          end else
            fail($sformatf("dut sent flit %0d while the next new one is %0d", f_seq(f), t_next));
        end else if (f_seq(f) != 0 || f[255:0] != 0)
          fail("dut idle flit carries a sequence number or data");
        if (measuring_replay && f_valid(f) != 0 && f_seq(f) == replay_seq) begin
          measuring_replay = 0;
          replay_samples++;
          if (cycle - replay_from > worst_replay)
            worst_replay = cycle - replay_from;
        end
      end
      if (start_after_reset_due && lrst_high_cycles > 32) begin
        fail("no link start within 32 cycles after lrst_n rose");
        start_after_reset_due = 0;
      end
      if (due_at.size() > 0 && cycle - due_at[0] > 32) begin
        fail($sformatf("no link start within 32 cycles after the far link start of session %0d that restarts the transmitter",
                       due_echo[0]));
        due_echo.delete();
        due_at.delete();
      end
      if (duplicate_start_at > 0 && cycle - duplicate_start_at > 10) begin
        fail("no acknowledgment within 10 cycles after a duplicate link start");
        duplicate_start_at = 0;
      end
      if (duplicate_start_at > 0 && f_ack(f))
        duplicate_start_at = 0;
      if (measuring_replay && cycle - replay_from > 40) begin
        fail($sformatf("no replay of flit %0d within 40 cycles of its NAK", replay_seq));
        measuring_replay = 0;
        worst_replay = 99;
      end
    end
  end

  // core transmit side
  segment_t offered;
  bit offering;
  bit core_enable;
  bit core_ignore_xon;
  int core_gap_permille;
  int core_last_channel;
  int core_rr;
  int core_taken;
  int core_taken_on [CHANNELS];
  segment_t stray_core [$];
  int stray_taken;

  function automatic int core_pick(bit [15:0] xon);
    if (core_source.pending[core_last_channel].size() > 0
        && !core_source.pending[core_last_channel][0].start
        && (xon[core_last_channel] || core_ignore_xon))
      return core_last_channel;
    for (int k = 0; k < CHANNELS; k++) begin
      int c;
      c = (core_rr + k) % CHANNELS;
      if (core_source.pending[c].size() > 0 && (xon[c] || core_ignore_xon)) begin
        core_rr = c + 1;
        return c;
      end
    end
    return -1;
  endfunction

  always @(posedge lclk) begin
    int c;
    if (offering && core_tx_valid === 1'b1 && core_tx_ready === 1'b1) begin
      if (link_held || link_waking)
        fail("a core transmit transfer completed while the link domain is in reset");
      else if (lrst_n === 1'b1 && !t_start_acked)
        fail("a core transmit transfer completed before the dut's link start was acknowledged");
      if (offered.channel >= CHANNELS)
        stray_taken++;
      else begin
        board.push(TO_FAR, offered);
        if (lrst_n !== 1'b1)
          board.mark_at_risk(TO_FAR);
        core_taken_on[offered.channel]++;
      end
      offering = 0;
      core_taken++;
    end
    if (link_reset_seen && lrst_n === 1'b1 && lrst_high_cycles > 2 && $isunknown({core_tx_ready, core_tx_xon}))
      fail("core_tx_ready or core_tx_xon is unknown after reset");
    if (link_held && core_tx_ready !== 1'b0)
      fail("core_tx_ready is not low while the link domain is in reset");
    if (link_held && lrst_low_cycles >= 8 && core_tx_xon !== 16'h0)
      fail("core_tx_xon is not zero while the link domain is in reset");
    if (lrst_n === 1'b1 && lrst_high_cycles > 2 && (core_tx_xon & ~ALL_XON) != 0)
      fail($sformatf("core_tx_xon is %h, XON for a channel the dut does not have", core_tx_xon));
    if (!offering && core_enable && stray_core.size() > 0 && $urandom_range(0, 3) == 0) begin
      offered = stray_core.pop_front();
      offering = 1;
    end
    if (offering && !core_ignore_xon && offered.channel < CHANNELS && core_tx_xon[offered.channel] !== 1'b1) begin
      core_source.pending[offered.channel].push_front(offered);
      offering = 0;
    end
    if (!offering && core_enable && $urandom_range(0, 999) >= core_gap_permille) begin
      c = core_pick(core_tx_xon);
      if (c >= 0) begin
        offered = core_source.pending[c].pop_front();
        offering = 1;
        core_last_channel = c;
      end
    end
    core_tx_valid <= offering;
    core_tx_data <= offering ? offered.data : random_data();
    core_tx_channel <= offered.channel;
    core_tx_start <= offered.start;
    core_tx_end <= offered.last;
    core_tx_bytes <= offered.bytes;
  end

  // core receive side
  bit [15:0] rx_hold;
  int rx_stall_permille;
  bit [2:0] ready_history [CHANNELS];
  int rx_delivered [CHANNELS];
  longint rx_bytes;

  always @(posedge lclk) begin
    bit [15:0] next_ready;
    next_ready = 16'hFFFF;
    if (link_held && core_rx_valid !== 1'b0)
      fail("core_rx_valid is not low while the link domain is in reset");
    if (link_reset_seen && lrst_n === 1'b1 && lrst_high_cycles > 2 && $isunknown(core_rx_valid))
      fail("core_rx_valid is unknown after reset");
    if (core_rx_valid === 1'b1 && !link_held && link_reset_seen) begin
      segment_t s;
      int count;
      count = core_rx_bytes == 0 ? 32 : core_rx_bytes;
      if ($isunknown({core_rx_channel, core_rx_start, core_rx_end, core_rx_bytes})
          || $isunknown(core_rx_data[8*count-1 -: 8]) || $isunknown(core_rx_data[7:0]))
        fail("core receive segment has unknown fields or data");
      s.data = core_rx_data;
      s.channel = core_rx_channel;
      s.start = core_rx_start;
      s.last = core_rx_end;
      s.bytes = core_rx_bytes;
      if (s.channel >= CHANNELS)
        fail($sformatf("a segment was delivered on channel %0d, which the dut does not have", s.channel));
      else begin
        if (!(core_rx_ready[s.channel] || ready_history[s.channel] != 0))
          fail($sformatf("segment on channel %0d arrived more than two cycles after core_rx_ready fell", s.channel));
        board.check(TO_CORE, s);
        far.row_freed(s.channel);
        queue_delivered(s.channel);
        rx_delivered[s.channel]++;
      end
      rx_bytes += count;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ready_history[c] = {ready_history[c][1:0], core_rx_ready[c] === 1'b1};
      if (rx_hold[c])
        next_ready[c] = 0;
      else if (rx_stall_permille > 0)
        next_ready[c] = $urandom_range(0, 999) >= rx_stall_permille;
      else
        next_ready[c] = 1;
    end
    core_rx_ready <= next_ready;
  end

  // register port host and checks
  bit reg_prev_ack;
  bit reg_prev_req;
  int rrst_high_rclk;
  int rrst_low_rclk;
  int reg_accesses;
  longint ack_seen_at;

  always @(posedge rclk) begin
    if (rrst_n !== 1'b1) begin
      rrst_high_rclk <= 0;
      rrst_low_rclk <= rrst_low_rclk + 1;
    end else begin
      rrst_high_rclk <= rrst_high_rclk + 1;
      rrst_low_rclk <= 0;
    end
    if (rrst_n === 1'b1 && rrst_high_rclk >= 1) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown after reset");
      if (reg_prev_ack && reg_ack === 1'b0 && reg_prev_req)
        fail("reg_ack fell while reg_req was still high");
      if (!reg_prev_ack && reg_ack === 1'b1 && !reg_prev_req)
        fail("reg_ack rose with no request");
    end
    if (rrst_n !== 1'b1 && rrst_low_rclk >= 4 && reg_ack !== 1'b0)
      fail("reg_ack is not low during the register reset");
    reg_prev_ack <= reg_ack === 1'b1;
    reg_prev_req <= reg_req === 1'b1;
  end

  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit ok);
    int waited;
    ok = 0;
    rdata = 0;
    @(posedge rclk);
    if (write && (addr == ADDR_XOFF || addr == ADDR_XON))
      thresholds_writing = 1;
    reg_req <= 1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge rclk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 3000 && rrst_n === 1'b1);
    if (rrst_n !== 1'b1) begin
      reg_req <= 0;
      return;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register access to %h got no acknowledge", addr));
      reg_req <= 0;
      return;
    end
    ack_seen_at = cycle;
    rdata = reg_rdata;
    if (write)
      case (addr)
        ADDR_ACK_BATCH: dut_ack_batch = wdata[6:0];
        ADDR_ACK_TIME: dut_ack_time = wdata[7:0];
        ADDR_CREDIT_BATCH: far.dut_credit_batch = wdata[2:0];
        ADDR_CREDIT_TIME: far.dut_credit_time = wdata[7:0];
        ADDR_LINK_GUARD: guard_value = wdata[9:0];
        ADDR_XOFF: xoff_now = wdata[6:0];
        ADDR_XON: xon_now = wdata[6:0];
        default: ;
      endcase
    if (write && (addr == ADDR_XOFF || addr == ADDR_XON)) begin
      thresholds_writing = 0;
      thresholds_settle = cycle + CAL_SETTLE;
    end
    if (!write && $isunknown(reg_rdata))
      fail($sformatf("register read of %h returned unknown bits", addr));
    repeat ($urandom_range(0, 3)) begin
      @(posedge rclk);
      if (reg_ack !== 1'b1 || reg_rdata !== rdata)
        break;
    end
    reg_req <= 0;
    waited = 0;
    do begin
      @(posedge rclk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 3000 && rrst_n === 1'b1);
    if (reg_ack !== 1'b0 && rrst_n === 1'b1)
      fail($sformatf("reg_ack stayed high after the request to %h fell", addr));
    reg_accesses++;
    ok = 1;
  endtask

  task automatic reg_write_word(input bit [7:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    bit ok;
    reg_access(1, addr, value, unused, ok);
  endtask

  task automatic reg_expect(input bit [7:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    bit ok;
    reg_access(0, addr, 0, data, ok);
    if (ok && data !== value)
      fail($sformatf("%s: register %h read %h, expected %h", what, addr, data, value));
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    bit ok;
    reg_access(0, addr, 0, data, ok);
  endtask

  // resets
  longint lrst_fall_at;

  // A credit word still in the channel when the link reset falls left before the rows freed since then,
  // whose times the far end no longer holds, so such words are not timed.
  function automatic void link_reset_begins();
    far.quiet(400);
    far.credit_timed_from = now + channel_latency + 8;
    dut_ack_batch = 16;
    dut_ack_time = 8;
    far.dut_credit_batch = 7;
    far.dut_credit_time = 16;
    far.dut_burst_limit = 8;
    for (int c = 0; c < CHANNELS; c++)
      far.freed_at[c].delete();
    board.mark_at_risk(TO_FAR);
    board.mark_at_risk(TO_CORE);
    core_source.abandon_partial();
    m_crc_errors = 0;
    m_seq_errors = 0;
    t_naks_sent = 0;
    m_naks_received = 0;
    m_restarts = 0;
    m_restarts_all = 0;
  endfunction

  task automatic pulse_lrst(int cycles);
    real skew;
    @(posedge lclk);
    skew = period_ns * ($urandom_range(5, 40) / 100.0);
    #(skew);
    lrst_n = 0;
    lrst_fall_at = cycle;
    link_reset_begins();
    repeat (cycles) @(posedge lclk);
    #(skew + 0.01);
    lrst_n = 1;
  endtask

  task automatic pulse_rrst(int cycles);
    real skew;
    @(posedge rclk);
    skew = $urandom_range(5, 180) / 100.0;
    #(skew);
    rrst_n = 0;
    repeat (cycles) @(posedge rclk);
    #(skew + 0.01);
    rrst_n = 1;
  endtask

  task automatic pulse_both(int lcycles);
    real skew;
    @(posedge rclk);
    skew = $urandom_range(5, 180) / 100.0;
    #(skew);
    lrst_n = 0;
    rrst_n = 0;
    link_reset_begins();
    #(lcycles * period_ns > 16.0 ? lcycles * period_ns : 16.0);
    #0.01;
    lrst_n = 1;
    rrst_n = 1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge lclk);
  endtask

  task automatic wait_link_up(string what);
    int waited;
    waited = 0;
    while (!(far.rx_running && m_running && t_started && t_start_acked && far.link_open && far.start_acked)
           && waited < 3000) begin
      @(posedge lclk);
      waited++;
    end
    if (waited >= 3000)
      fail($sformatf("link did not come up after %s", what));
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((board.waiting(TO_FAR) > 0 || board.waiting(TO_CORE) > 0 || core_source.total() > 0
            || far_source.total() > 0 || offering) && waited < limit) begin
      @(posedge lclk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain: %0d segments to the far end and %0d to the core outstanding",
                     board.waiting(TO_FAR) + core_source.total(), board.waiting(TO_CORE) + far_source.total()));
  endtask

  task automatic power_on();
    lrst_n = 0;
    rrst_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    core_tx_valid = 0;
    core_tx_data = 0;
    core_tx_channel = 0;
    core_tx_start = 0;
    core_tx_end = 0;
    core_tx_bytes = 0;
    core_rx_ready = 16'hFFFF;
    phy_rx_flit = 0;
    reg_reset_marked = 1;
    far.hard_reset(1000000);
    repeat (24) @(posedge lclk);
    #0.3;
    rrst_n = 1;
    repeat (6) @(posedge rclk);
    #0.2;
    lrst_n = 1;
    link_reset_seen = 1;
    far.reset_left = 2;
    wait_link_up("power-on reset");
  endtask

  // traffic generation
  function automatic void add_traffic(packet_source source, int packets, int min_bytes, int max_bytes, bit [15:0] channels);
    int c;
    for (int i = 0; i < packets; i++) begin
      do
        c = $urandom_range(0, CHANNELS - 1);
      while (!channels[c]);
      source.add_packet(c, $urandom_range(min_bytes, max_bytes));
    end
  endfunction

  function automatic void add_round_robin(packet_source source, int per_channel, int bytes);
    for (int i = 0; i < per_channel; i++)
      for (int c = 0; c < CHANNELS; c++)
        source.add_packet(c, bytes);
  endfunction

  // The dut counts an event a few cycles after it passes the pins, and the read takes its value some
  // cycles after the request, so a counter read stands only if nothing that it counts passed the pins
  // from COUNT_SETTLE cycles before the request until the bench compares. Each read fails otherwise.
  localparam int COUNT_SETTLE = 32;

  task automatic read_counter(input bit [7:0] addr, output bit [31:0] value, input string what);
    longint begun;
    begun = cycle;
    reg_read(addr, value);
    if (counted_at.exists(addr) && counted_at[addr] + COUNT_SETTLE >= begun)
      fail($sformatf("%s: the bench counted an event of register %h in cycle %0d, within the read that began in cycle %0d",
                     what, addr, counted_at[addr], begun));
  endtask

  // A far end with a NAK pending repeats it until an in-sequence flit arrives, and one that finds a bad
  // flit sends a NAK at once, which can happen on an idle link while acknowledgments to it are dropped.
  // Its acknowledgments and NAKs are therefore held while the counters are read.
  task automatic check_counters(string what, bit exact);
    bit [31:0] value;
    bit held;
    held = far.hold_acks;
`ifndef BENCH_BAD_UNHELD
    far.hold_acks = 1;
`endif
    wait_cycles(channel_latency + COUNT_SETTLE + 8);
    reg_expect(ADDR_PROTOCOL_ERRORS, 0, what);
    read_counter(ADDR_CRC_ERRORS, value, what);
    if (exact && value != (m_crc_errors > 16'hFFFF ? 16'hFFFF : m_crc_errors))
      fail($sformatf("%s: CRC_ERRORS %0d, %0d bad flits reached the running receiver", what, value, m_crc_errors));
    read_counter(ADDR_SEQ_ERRORS, value, what);
    if (exact && value != m_seq_errors)
      fail($sformatf("%s: SEQ_ERRORS %0d, expected %0d", what, value, m_seq_errors));
    read_counter(ADDR_NAKS_SENT, value, what);
    if (exact && value != t_naks_sent)
      fail($sformatf("%s: NAKS_SENT %0d, %0d NAKs seen at the transmit pins", what, value, t_naks_sent));
    read_counter(ADDR_NAKS_RECEIVED, value, what);
    if (exact && value != m_naks_received)
      fail($sformatf("%s: NAKS_RECEIVED %0d, %0d NAKs reached the receiver", what, value, m_naks_received));
    reg_read(ADDR_REPLAYS, value);
    if (exact && m_naks_received > 0 && value == 0)
      fail($sformatf("%s: REPLAYS is 0 after %0d NAKs", what, m_naks_received));
    read_counter(ADDR_LINK_RESTARTS, value, what);
    if (exact && value != m_restarts)
      fail($sformatf("%s: LINK_RESTARTS %0d, expected %0d restarts of a running receiver (%0d new far streams in all)",
                     what, value, m_restarts, m_restarts_all));
    far.hold_acks = held;
  endtask

  task automatic check_idle_state(string what);
    wait_cycles(400);
    for (int c = 0; c < CHANNELS; c++)
      if (far.credit[c] != ROWS)
        fail($sformatf("%s: far end holds %0d of %0d credits on channel %0d", what, far.credit[c], ROWS, c));
    if (core_tx_xon !== ALL_XON)
      fail($sformatf("%s: core_tx_xon is %h with every queue empty", what, core_tx_xon));
    if (far.dut_xon !== ALL_XON)
      fail($sformatf("%s: dut calendar shows %h with every queue empty", what, far.dut_xon));
  endtask

  // runs
  int min_segments;
  int part_far;
  int part_core;
  string next_test;

  `include "tb_runs.svh"

  // a run of two tests judges each against its own segment count
  function automatic void close_part();
    int checked;
    board.final_check();
    checked = board.matched[TO_FAR] - part_far + board.matched[TO_CORE] - part_core;
    if (checked < min_segments)
      fail($sformatf("%s: only %0d segments were checked, fewer than %0d", test_name, checked, min_segments));
    $display("%s: %0d segments checked at the far end, %0d at the core receive port, %0d lost to resets, %0d register accesses, %0d cycles",
             test_name, board.matched[TO_FAR] - part_far, board.matched[TO_CORE] - part_core, board.lost[TO_FAR] + board.lost[TO_CORE],
             reg_accesses, cycle);
    $display("%s: %0d acknowledgments checked against the batching rule (least wait %0d cycles), %0d credit words against the return rule (least age %0d cycles)",
             test_name, acks_checked, ack_least_wait, far.credit_words_checked, far.credit_word_least_age);
    $display("%s: %0d flits judged against the calendar rule with %0d failures, %0d freed flits replayed too late",
             test_name, cal_judged, cal_failures, late_replays);
  endfunction

  task automatic finish(string reason);
    if (finished)
      return;
    finished = 1;
    close_part();
    if (far.release_1_2)
      $display("%s: the far end of release 1.2 sent %0d link starts and the dut %0d with a far stream number",
               test_name, far.starts_sent, t_far_stream_starts);
    if (reason != "")
      fail(reason);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, first: %s", error_count, first_error);
    $finish;
  endtask

  // every bench variable is set here, because gate-level runs start them at random values
  function automatic void clear_bench_state();
    error_count = 0;
    error_shown = 0;
    first_error = "";
    now = 0;
    crc_table_fill();
    cycle = 0;
    finished = 0;
    lrst_low_cycles = 0;
    lrst_high_cycles = 0;
    link_reset_seen = 0;
    channel_latency = lane;
    pipe_at = 0;
    restart_delay = 0;
    for (int i = 0; i < LONGEST; i++) begin
      to_far_pipe[i] = seal_flit(320'b0);
      to_dut_pipe[i] = seal_flit(320'b0);
      to_far_binding[i] = 0;
      to_dut_binding[i] = 0;
    end
    for (int i = 0; i < 512; i++)
      m_binding_ring[i] = 0;
    rx_binding = 0;
    guard_value = GUARD_RESET;
    guard_at_exit = 0;
    guard_armed = 0;
    guard_end = 0;
    starts_in_guard = 0;
    latest_in_guard = 0;
    starts_spoiled = 0;
    check_ack_streams = 0;
    ack_stream_checks = 0;
    streams_watched = 0;
    watched_what = "";
    corrupt_to_dut_permille = 0;
    corrupt_to_far_permille = 0;
    drop_ack_permille = 0;
    drop_nak_permille = 0;
    injected_to_dut = 0;
    injected_to_far = 0;
    acks_dropped = 0;
    inject_start = 0;
    inject_word = 0;
    inject_fields = 0;
    inject_fields_value = 0;
    hold_far_tx = 0;
    starts_injected = 0;
    drop_start_ack = 0;
    start_acks_dropped = 0;
    inject_nak = 0;
    inject_nak_seq = 0;
    naks_injected = 0;
    inject_ack = 0;
    inject_ack_seq = 0;
    acks_injected = 0;
    for (int i = 0; i < 256; i++)
      t_freed_at[i] = 0;
    t_replays_sent = 0;
    freed_replay_worst = 0;
    late_replays = 0;
    start_repeats.delete();
    replay_watch = 0;
    replay_watch_seen = 0;
    replay_watch_new_at = 0;
    for (int c = 0; c < 16; c++) begin
      q_allocated[c] = 0;
      q_delivered[c] = 0;
      cal_in_base[c] = 0;
      cal_out_base[c] = 0;
      cal_in_old[c] = 0;
      cal_out_old[c] = 0;
      cal_state[c] = 2'b11;
    end
    q_open = 0;
    q_channel = 0;
    q_words = 0;
    q_cleared_at = 0;
    for (int i = 0; i < CAL_RING; i++) begin
      for (int c = 0; c < 16; c++) begin
        cal_in[i][c] = 0;
        cal_out[i][c] = 0;
      end
      cal_cleared[i] = 0;
      cal_flit[i] = 0;
      cal_group[i] = 0;
      cal_bits[i] = 0;
      cal_off[i] = 0;
      cal_on[i] = 0;
      cal_unsure[i] = 1;
    end
    cal_clear_end = 0;
    thresholds_reset();
    thresholds_settle = 0;
    cal_judged = 0;
    cal_judged_fresh = 0;
    cal_failures = 0;
    cal_watch = 0;
    cal_watch_channel = 0;
    cal_watch_flits = 0;
    cal_watch_shown[0] = 0;
    cal_watch_shown[1] = 0;
    cal_watch_turns = 0;
    cal_watch_last = 0;
    starts_to_lose = 0;
    zero_echo_starts_to_lose = 0;
    lose_every_start = 0;
    starts_lost = 0;
    drop_zero_acks_to_far = 0;
    zero_acks_dropped = 0;
    inject_stale_ack = 0;
    stale_ack_due = 0;
    stale_acks_injected = 0;
    t_acks_sent = 0;
    t_far_stream_starts = 0;
    t_refilled_replays = 0;
    t_first_far_stream = 0;
    far_stream_lag_least = 0;
    far_stream_lag_most = FAR_STREAM_LAG;
    for (int i = 0; i < 16; i++)
      m_far_stream_history[i] = 0;
    ignored_starts = 0;
    ignored_in_run = 0;
    ignored_pending = 0;
    ignored_for_session = 0;
    fields_before_start = 0;
    before_start_at = 0;
    start_gap_least = 1000;
    for (int i = 0; i < 256; i++)
      accept_at[i] = 0;
    duplicate_at = 0;
    bound_at = 0;
    ack_upto = 0;
    dut_ack_batch = 16;
    dut_ack_time = 8;
    check_ack_rate = 1;
    acks_checked = 0;
    ack_least_wait = 1000000;
    t_sequenced = 0;
    m_running_since = 0;
    m_stopped_at = 0;
    due_echo.delete();
    due_at.delete();
    m_bound_session = 0;
    m_bound_echo = 0;
    m_bound_stream = 0;
    m_own_session = 0;
    m_tx_echo = 0;
    m_leaving_reset = 0;
    reg_reset_marked = 1;
    rrst_low_before = 1;
    rrst_spans_exit = 0;
    link_exit_at = 0;
    m_restarts_all = 0;
    t_restart_pending = 0;
    t_stream = 0;
    duplicate_starts = 0;
    duplicate_start_at = 0;
    t_start_acked = 0;
    t_starts = 0;
    t_start_replays = 0;
    for (int i = 0; i < 256; i++)
      t_store[i] = 0;
    start_after_reset_due = 0;
    m_running = 0;
    m_expected = 0;
    m_crc_errors = 0;
    m_seq_errors = 0;
    m_naks_received = 0;
    m_restarts = 0;
    counted_at.delete();
    t_started = 0;
    t_next = 0;
    t_oldest = 0;
    t_session = 0;
    t_naks_sent = 0;
    t_new_flits = 0;
    t_max_outstanding = 0;
    measuring_replay = 0;
    replay_seq = 0;
    replay_from = 0;
    worst_replay = 0;
    replay_samples = 0;
    ack_progress_at = 0;
    first_replay_at = 0;
    last_nak_seq = 0;
    last_nak_accepted = 0;
    m_accepted = 0;
    last_nak_at = 0;
    nak_repeats = 0;
    nak_interval_min = 1000000;
    nak_interval_max = 0;
    offered = 0;
    offering = 0;
    core_enable = 0;
    core_ignore_xon = 0;
    core_gap_permille = 0;
    core_last_channel = 0;
    core_rr = 0;
    core_taken = 0;
    stray_core.delete();
    stray_taken = 0;
    rx_hold = 0;
    rx_stall_permille = 0;
    rx_bytes = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_history[c] = 3'b111;
      rx_delivered[c] = 0;
      core_taken_on[c] = 0;
    end
    reg_prev_ack = 0;
    reg_prev_req = 0;
    rrst_high_rclk = 0;
    rrst_low_rclk = 0;
    reg_accesses = 0;
    ack_seen_at = 0;
    lrst_fall_at = 0;
    min_segments = 100;
    part_far = 0;
    part_core = 0;
  endfunction

  // the release of the dut sets its ID and whether it has the link guard
  function automatic bit [31:0] dut_id();
    return dut_release_1_3 ? 32'hD2DA0100 + CHANNELS : DUT_ID;
  endfunction

  initial begin
    int seed;
    int limit_ns;
    string far_release;
    string dut_release;
    if (!$value$plusargs("lane=%d", lane))
      lane = LATENCY;
    if (!$value$plusargs("guard=%d", lane_guard))
      lane_guard = -1;
    if (!$value$plusargs("dut=%s", dut_release))
      dut_release = "2.0";
    dut_release_1_3 = dut_release == "1.3";
    clear_bench_state();
    if (lane < 8 || lane > LONGEST - 1) begin
      fail($sformatf("lane latency %0d is outside the bench's range of 8 to %0d cycles", lane, LONGEST - 1));
      channel_latency = LATENCY;
    end
    if (dut_release != "2.0" && dut_release != "1.3")
      fail($sformatf("unknown dut release %s", dut_release));
    for (int i = 0; i < 8; i++) begin
      bit [319:0] sample;
      sample = {random_data(), random_data()};
      if (flit_crc(sample) != crc_serial({sample[319:288], sample[255:0]}))
        fail("the table CRC disagrees with the bit-serial CRC");
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("then=%s", next_test))
      next_test = "";
    if (!$value$plusargs("trace=%d", trace_from))
      trace_from = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    board = new;
    core_source = new;
    far_source = new;
    far = new(board, far_source);
    if (!$value$plusargs("far=%s", far_release))
      far_release = "1.3";
    if (far_release == "1.2")
      far.release_1_2 = 1;
    else if (far_release != "1.3")
      fail($sformatf("unknown far-end release %s", far_release));
    limit_ns = run_limit_ns(test_name) + (next_test != "" ? run_limit_ns(next_test) : 0);
    fork
      begin
        #(limit_ns * 1.0);
        finish("watchdog: the run did not end in time");
      end
    join_none
    power_on();
    run_test(test_name);

    // a second test goes on from the drained link of the first
    if (next_test != "") begin
      close_part();
      test_name = next_test;
      part_far = board.matched[TO_FAR];
      part_core = board.matched[TO_CORE];
      run_test(test_name);
    end
    finish("");
  end

endmodule
