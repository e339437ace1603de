class far_end;

  typedef struct packed {
    bit stray;
    bit ctrl;
    bit [1:0] lane;
    bit [63:0] value;
  } word_t;

  ref_model board;
  packet_source source;

  // settings
  int burst_limit = 8;
  int dut_burst_limit = 8;
  int ack_batch = 16;
  int ack_time = 8;
  int nak_time = 96;
  int replay_time = 256;
  int credit_batch = 7;
  int credit_time = 16;
  int xoff_thresh = 3 * ROWS / 4;
  int xon_thresh = ROWS / 2;
  int start_delay = 6;
  bit hold_acks;
  bit scatter_credits;
  bit wait_start_ack;
  bit track_rows;
  bit pause_tx;
  longint quiet_until;
  bit [CHANNELS-1:0] stall;
  int dut_credit_batch = 7;
  int dut_credit_time = 16;
  bit check_credit_due;

  // a far adapter of release 1.2 sends far stream number 0 and takes every link start
  bit release_1_2;

  // transmitter
  bit [7:0] session = 8'h40;
  bit session_restart;
  bit [7:0] tx_echo;
  bit [7:0] stream;
  bit in_reset;
  int reset_left;
  bit start_pending;
  int start_wait;
  bit link_open;
  bit start_acked;
  bit [7:0] next_seq;
  bit [7:0] oldest;
  bit [255:0] store_data [256];
  bit [3:0] store_valid [256];
  bit [3:0] store_ctrl [256];
  longint sent_at [256];
  bit start_at [256];
  longint worst_ack_latency;
  bit replaying;
  bit [7:0] replay_ptr;
  int replay_timer;
  word_t words [$];
  int credit [CHANNELS];
  bit burst_open;
  int burst_channel;
  int burst_segments;
  segment_t last_taken;
  segment_t current;
  int words_left;
  int word_index;
  int tx_rr;

  // receiver
  bit rx_running;
  bit [7:0] expected;
  bit [7:0] dut_session;
  bit [7:0] dut_echo;
  bit [7:0] dut_stream;
  bit nak_pending;
  int nak_timer;
  bit send_nak;
  bit send_ack_now;
  int unacked;
  int ack_timer;
  bit [7:0] ack_point;
  bit rx_open;
  int rx_channel;
  bit rx_first;
  int rx_words;
  int rx_burst_segments;
  bit rx_dropping;
  segment_t rx_segment;
  int queue_count [CHANNELS];
  int occupancy [CHANNELS];
  bit xon [CHANNELS];
  bit [3:0] group_changed;
  int group_rotate;
  int ret_pending [CHANNELS];
  int ret_timer;
  bit [15:0] dut_xon;
  int drain_rr;

  // counts
  longint words_accepted;
  longint flits_accepted;
  int crc_errors;
  int seq_errors;
  int duplicates;
  int naks_sent;
  int naks_received;
  int replays;
  int restarts;
  int restarts_run;
  int restarts_tx;
  int link_starts_seen;
  int starts_ignored;
  int starts_sent;
  int stale_acks;
  bit [7:0] last_echo_sent;
  longint rows_by_boundary;
  longint rows_by_credit;
  longint own_rows_by_boundary;
  longint own_rows_by_credit;
  int max_since_ack;
  int credit_words_sent;
  int credit_mid_segment;
  int credit_before_boundary;
  int credit_slot [4];
  int dut_boundary_slot [4];
  int dut_credit_slot [4];
  int dut_credit_mid_segment;
  int own_boundary_slot [4];
  int dut_partial_flits;
  int dut_short_segments;
  int segments_completed;

  // segments for a channel at or above CHANNELS, sent as bursts of their own
  segment_t stray [$];
  int stray_data_flits;
  int stray_segments;

  // rows read at the dut core port and not yet returned, by the cycle of their delivery, and the cycle
  // in which rows last began to wait when none was waiting
  longint freed_at [CHANNELS][$];
  longint waiting_since;
  longint credit_timed_from;
  int credit_words_checked;
  longint credit_word_least_age;

  function new(ref_model board_in, packet_source source_in);
    board = board_in;
    source = source_in;
    hold_acks = 0;
    release_1_2 = 0;
    scatter_credits = 1;
    wait_start_ack = 1;
    track_rows = 1;
    pause_tx = 0;
    quiet_until = 0;
    stall = 0;
    session = 8'h40;
    session_restart = 0;
    tx_echo = 0;
    stream = 0;
    in_reset = 0;
    reset_left = 0;
    start_pending = 0;
    start_wait = 0;
    start_acked = 0;
    replay_ptr = 0;
    burst_channel = 0;
    burst_segments = 0;
    last_taken = 0;
    current = 0;
    word_index = 0;
    tx_rr = 0;
    dut_session = 0;
    dut_echo = 0;
    dut_stream = 0;
    nak_timer = 0;
    ack_point = 0;
    rx_channel = 0;
    rx_first = 0;
    rx_burst_segments = 0;
    rx_dropping = 0;
    rx_segment = 0;
    group_rotate = 0;
    drain_rr = 0;
    words_accepted = 0;
    flits_accepted = 0;
    crc_errors = 0;
    seq_errors = 0;
    duplicates = 0;
    naks_sent = 0;
    naks_received = 0;
    replays = 0;
    restarts = 0;
    restarts_run = 0;
    restarts_tx = 0;
    link_starts_seen = 0;
    starts_ignored = 0;
    starts_sent = 0;
    stale_acks = 0;
    last_echo_sent = 0;
    rows_by_boundary = 0;
    rows_by_credit = 0;
    own_rows_by_boundary = 0;
    own_rows_by_credit = 0;
    max_since_ack = 0;
    credit_words_sent = 0;
    credit_mid_segment = 0;
    credit_before_boundary = 0;
    dut_credit_mid_segment = 0;
    dut_partial_flits = 0;
    dut_short_segments = 0;
    segments_completed = 0;
    stray_data_flits = 0;
    stray_segments = 0;
    check_credit_due = 1;
    waiting_since = 0;
    credit_timed_from = 0;
    credit_words_checked = 0;
    credit_word_least_age = 1000000;
    for (int s = 0; s < 4; s++) begin
      credit_slot[s] = 0;
      dut_boundary_slot[s] = 0;
      dut_credit_slot[s] = 0;
      own_boundary_slot[s] = 0;
    end
    worst_ack_latency = 0;
    for (int i = 0; i < 256; i++) begin
      sent_at[i] = 0;
      start_at[i] = 0;
      store_data[i] = 0;
      store_valid[i] = 0;
      store_ctrl[i] = 0;
    end
    clear_tx();
    clear_rx();
  endfunction

  function int limit();
    if (burst_limit < 1)
      return 1;
    return burst_limit > 8 ? 8 : burst_limit;
  endfunction

  function int dut_limit();
    if (dut_burst_limit < 1)
      return 1;
    return dut_burst_limit > 8 ? 8 : dut_burst_limit;
  endfunction

  function int outstanding();
    return 8'(next_seq - oldest);
  endfunction

  function bit data_open();
    return link_open && (start_acked || !wait_start_ack);
  endfunction

  function void hard_reset(int cycles);
    in_reset = 1;
    reset_left = cycles;
    start_pending = 0;
    clear_tx();
    clear_rx();
  endfunction

  // acknowledgments of the old session can still arrive after a restart of either end
  function void quiet(int cycles);
    if (now + cycles > quiet_until)
      quiet_until = now + cycles;
  endfunction

  function void clear_tx();
    next_seq = 0;
    oldest = 0;
    replaying = 0;
    replay_timer = 0;
    words.delete();
    link_open = 0;
    start_acked = 0;
    burst_open = 0;
    words_left = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      credit[c] = ROWS;
      freed_at[c].delete();
    end
    source.abandon_partial();
    board.mark_at_risk(TO_CORE);
    quiet(300);
  endfunction

  virtual function void clear_rx();
    for (int c = 0; c < CHANNELS; c++) begin
      queue_count[c] = 0;
      occupancy[c] = 0;
      ret_pending[c] = 0;
      xon[c] = 1;
    end
    group_changed = 4'hF;
    ret_timer = 0;
    dut_xon = 0;
    rx_running = 0;
    expected = 0;
    nak_pending = 0;
    send_nak = 0;
    send_ack_now = 0;
    unacked = 0;
    ack_timer = 0;
    rx_open = 0;
    rx_words = 0;
    quiet(300);
  endfunction

  // leaving link reset: a register reset since the last exit restarts the session at 1
  function void begin_link(int wait_cycles);
    session = session_restart ? 8'h01 : next_session(session);
    session_restart = 0;
    tx_echo = 0;
    stream = 0;
    start_acked = 0;
    start_pending = 1;
    start_wait = wait_cycles;
  endfunction

  function void restart_tx(bit [7:0] far_session);
    restarts_tx++;
    clear_tx();
    tx_echo = far_session;
    stream++;
    start_pending = 1;
    start_wait = 0;
  endfunction

  // the dut stream that the receiver runs with, filled in at every send of the link start
  function bit [7:0] far_stream();
    return release_1_2 || !rx_running ? 8'h00 : dut_stream;
  endfunction

  function bit [63:0] start_word();
    return link_start_word(stream, tx_echo, session, far_stream());
  endfunction

  function void take_start(bit [319:0] f);
    dut_session = start_session(f);
    dut_echo = start_echo(f);
    dut_stream = start_stream(f);
    expected = 1;
    rx_running = 1;
    nak_pending = 0;
    unacked = 1;
    ack_timer = 0;
    ack_point = 0;
  endfunction

  // receive side

  function void schedule_nak();
    if (!nak_pending) begin
      send_nak = 1;
      nak_pending = 1;
      nak_timer = -1;
    end
  endfunction

  function void take_ack(bit nak, bit [7:0] n);
    int window;
    window = outstanding();
    if (!nak) begin
      if (8'(n + 1 - oldest) <= window) begin
        if (n + 8'd1 != oldest) begin
          replay_timer = 0;
          start_acked = 1;
        end
        for (bit [7:0] s = oldest; s != n + 8'd1; s++)
          if (!start_at[s] && now - sent_at[s] > worst_ack_latency)
            worst_ack_latency = now - sent_at[s];
        oldest = n + 1;
      end else if (now < quiet_until)
        stale_acks++;
      else
        fail($sformatf("dut acknowledged %0d outside the window %0d..%0d", n, oldest, next_seq));
    end else begin
      naks_received++;
      if (8'(n - oldest) <= window) begin
        if (n != oldest)
          start_acked = 1;
        oldest = n;
        replay_timer = 0;
        if (next_seq != oldest) begin
          replaying = 1;
          replay_ptr = n;
          replays++;
        end
      end else if (now < quiet_until)
        stale_acks++;
      else
        fail($sformatf("dut sent NAK %0d outside the window %0d..%0d", n, oldest, next_seq));
    end
  endfunction

  virtual function void finish_segment(bit last, bit [4:0] bytes);
    if (!rx_dropping) begin
      rx_segment.channel = rx_channel;
      rx_segment.start = rx_first;
      rx_segment.last = last;
      rx_segment.bytes = bytes;
      board.check(TO_FAR, rx_segment);
      queue_count[rx_channel]++;
      segments_completed++;
      if (last && bytes != 0)
        dut_short_segments++;
    end
    rx_first = 0;
    rx_words = 0;
  endfunction

  // rows come back only for segments that the far core has read, so the credit plus the segments
  // still on their way to the dut's core never exceeds ROWS
  function void take_counts(bit [47:0] counts, bit in_boundary);
    for (int c = CHANNELS; c < 16; c++)
      if (counts[3*c +: 3] != 0)
        fail($sformatf("dut returned %0d rows on channel %0d, which it does not have", counts[3*c +: 3], c));
    for (int c = 0; c < CHANNELS; c++) begin
      int n;
      n = counts[3*c +: 3];
      if (n == 0)
        continue;
      credit[c] += n;
      repeat (n)
        if (freed_at[c].size() > 0)
          void'(freed_at[c].pop_front());
      if (in_boundary)
        rows_by_boundary += n;
      else
        rows_by_credit += n;
      if (credit[c] > ROWS)
        fail($sformatf("dut returned too many credits on channel %0d (%0d)", c, credit[c]));
      else if (track_rows && credit[c] + board.waiting_on(TO_CORE, c) > ROWS)
        fail($sformatf("dut returned a row of channel %0d before its core read it (credit %0d, %0d segments undelivered)",
                       c, credit[c], board.waiting_on(TO_CORE, c)));
    end
  endfunction

  function void take_boundary(bit [63:0] w);
    bit close, close_end, open, open_start;
    bit [4:0] close_bytes;
    close = w[60];
    close_end = w[59];
    close_bytes = w[58:54];
    open = w[53];
    open_start = w[52];
    if (!close && !open)
      fail("dut sent a boundary word that neither closes nor opens");
    if (!close_end && close_bytes != 0)
      fail($sformatf("dut boundary word %h has close_bytes without close_end", w));
    if (close) begin
      if (!rx_open)
        fail("dut closed a burst that was not open");
      else if (rx_words == 0)
        fail("dut closed a burst that holds no data word");
      else begin
        if (close_end && rx_words != words_of(close_bytes))
          fail($sformatf("dut closed a packet with %0d words and byte code %0d", rx_words, close_bytes));
        if (!close_end && rx_words != 4)
          fail($sformatf("dut closed a burst mid-packet after a short segment (%0d words)", rx_words));
        finish_segment(close_end, close_end ? close_bytes : 5'd0);
      end
      rx_open = 0;
    end else if (rx_open)
      fail("dut opened a burst without closing the open one");
    if (open) begin
      rx_open = 1;
      rx_channel = w[51:48];
      rx_first = open_start;
      rx_words = 0;
      rx_burst_segments = 0;
    end
    take_counts(w[47:0], 1);
  endfunction

  function void row_freed(int c);
    int waiting;
    waiting = 0;
    for (int k = 0; k < CHANNELS; k++)
      waiting += freed_at[k].size();
    if (waiting == 0)
      waiting_since = now;
    freed_at[c].push_back(now);
  endfunction

  // a standalone credit word is due once a channel has CREDIT_BATCH rows pending or CREDIT_TIME cycles
  // after the first unreturned row. A return capped at 7 rows leaves rows waiting, and which of them
  // count as first is not settled, so the time runs from the start of an unbroken waiting period. The
  // rows are timed from their delivery at the core port, which follows their release in the dut, and the
  // word still crosses a channel of at least 8 cycles.
  function void check_credit_word(bit [47:0] counts);
    int most;
    longint oldest;
    most = 0;
    oldest = waiting_since;
    for (int c = 0; c < CHANNELS; c++)
      if (counts[3*c +: 3] > most)
        most = counts[3*c +: 3];
    credit_words_checked++;
    if (most == 0) begin
      fail("dut sent a credit word that returns no row");
      return;
    end
    if (most >= (dut_credit_batch < 1 ? 1 : dut_credit_batch) || now < credit_timed_from)
      return;
    if (now - oldest < credit_word_least_age)
      credit_word_least_age = now - oldest;
    if (now - oldest < (dut_credit_time < 1 ? 1 : dut_credit_time) + 8)
      fail($sformatf("dut sent a credit word with at most %0d rows per channel %0d cycles after the oldest unreturned row was read, CREDIT_BATCH %0d and CREDIT_TIME %0d",
                     most, now - oldest, dut_credit_batch, dut_credit_time));
  endfunction

  function void take_credit(bit [63:0] w);
    if (w[60:48] != 0)
      fail($sformatf("dut credit word %h has reserved bits set", w));
    if (check_credit_due)
      check_credit_word(w[47:0]);
    take_counts(w[47:0], 0);
  endfunction

  function void take_data(bit [63:0] w, ref bit [3:0] lanes);
    if (!rx_open) begin
      fail("dut sent a data word with no open burst");
      return;
    end
    if (rx_words == 4)
      finish_segment(0, 0);
    if (rx_words == 0) begin
      rx_burst_segments++;
      if (rx_burst_segments > dut_limit())
        fail($sformatf("dut burst on channel %0d exceeds the limit of %0d", rx_channel, dut_limit()));
      rx_dropping = rx_channel >= CHANNELS || occupancy[rx_channel] >= ROWS;
      if (rx_channel >= CHANNELS)
        fail($sformatf("dut sent a segment on channel %0d, which it does not have", rx_channel));
      else if (rx_dropping)
        fail($sformatf("dut sent a segment on channel %0d without a credit", rx_channel));
      else
        occupancy[rx_channel]++;
      rx_segment.data = 0;
    end
    if (lanes[rx_words])
      fail($sformatf("dut flit carries two words for lane %0d", rx_words));
    lanes[rx_words] = 1;
    rx_segment.data[64*rx_words +: 64] = w;
    rx_words++;
  endfunction

  function void accept(bit [319:0] f);
    bit [3:0] valid, ctrl, lanes;
    valid = f_valid(f);
    ctrl = f_ctrl(f);
    lanes = 0;
    if (valid != 4'b0001 && valid != 4'b0011 && valid != 4'b0111 && valid != 4'b1111)
      fail($sformatf("dut flit %0d has word valid %b, not packed from slot 0", f_seq(f), valid));
    if (valid != 4'b1111)
      dut_partial_flits++;
    for (int s = 0; s < 4; s++) begin
      bit mid;
      if (!valid[s]) begin
        if (f[64*s +: 64] != 0)
          fail($sformatf("dut flit %0d has data in empty slot %0d", f_seq(f), s));
        continue;
      end
      if (ctrl[s]) begin
        case (f[64*s+61 +: 3])
          TYPE_BOUNDARY: begin
            dut_boundary_slot[s]++;
            take_boundary(f[64*s +: 64]);
          end
          TYPE_CREDIT: begin
            dut_credit_slot[s]++;
            if (rx_open && rx_words > 0 && rx_words < 4)
              dut_credit_mid_segment++;
            take_credit(f[64*s +: 64]);
          end
          TYPE_LINK_START: fail("dut sent a link start word out of place");
          default: fail($sformatf("dut sent control word type %0d", f[64*s+61 +: 3]));
        endcase
      end else
        take_data(f[64*s +: 64], lanes);
    end
    words_accepted += $countones(valid);
    flits_accepted++;
    expected++;
    nak_pending = 0;
    unacked++;
    if (8'(expected - ack_point) > max_since_ack)
      max_since_ack = 8'(expected - ack_point);
    if (8'(expected - ack_point) > 128)
      fail("dut sent more than 128 flits beyond the last acknowledgment");
  endfunction

  function void take_link_fields(bit [319:0] f);
    if (f_ack(f))
      take_ack(f_nak(f), f_ack_seq(f));
    for (int i = 0; i < 4; i++) begin
      dut_xon[4*f_group(f) + i] = f_xon(f)[i];
      if (f_xon(f)[i] && 4*f_group(f) + i >= CHANNELS)
        fail($sformatf("dut calendar shows XON for channel %0d, which it does not have", 4*f_group(f) + i));
    end
  endfunction

  // a stream is bound only when it was made for the current session, and the transmitter restarts
  // when the far session changed or when the far receiver waits in START for an acknowledged stream
  function void take_link_start(bit [319:0] f);
    bit [7:0] s, e, n;
    bit transmit_restart;
    s = start_session(f);
    e = start_echo(f);
    n = start_stream(f);
    link_starts_seen++;

    // a link start sent while the dut ran with another stream of this end, or one sent before a pending
    // restart of this end's transmitter could be known, is ignored
    if (!release_1_2 && start_far_stream(f) != 0 && (start_pending || start_far_stream(f) != stream)) begin
      starts_ignored++;
      return;
    end
    if (rx_running && s == dut_session && e == dut_echo && n == dut_stream) begin
      duplicates++;
      send_ack_now = 1;
      take_link_fields(f);
      return;
    end
    transmit_restart = s != tx_echo || ((e == 0 || (!release_1_2 && start_far_stream(f) == 0)) && start_acked);
    restarts++;
    if (rx_running)
      restarts_run++;
    clear_rx();
    if (e == session)
      take_start(f);
    if (transmit_restart)
      restart_tx(s);
    else if (rx_running)
      take_link_fields(f);
  endfunction

  function void receive(bit [319:0] f);
    bit good;
    if (in_reset)
      return;
    good = flit_good(f);
    if (!good) begin
      if (rx_running) begin
        crc_errors++;
        schedule_nak();
      end
      return;
    end
    if (is_link_start(f)) begin
      take_link_start(f);
      return;
    end
    if (!rx_running)
      return;
    take_link_fields(f);
    if (f_valid(f) == 0) begin
      if (f_seq(f) != 0 || f[255:0] != 0)
        fail("dut idle flit carries a sequence number or data");
      return;
    end
    case (1'b1)
      f_seq(f) == expected: accept(f);
      8'(f_seq(f) - expected) < 128: begin
        seq_errors++;
        schedule_nak();
      end
      default: begin
        duplicates++;
        send_ack_now = 1;
      end
    endcase
  endfunction

  // far core and credit return

  virtual function void drain();
    for (int k = 0; k < CHANNELS; k++) begin
      int c;
      c = (drain_rr + k) % CHANNELS;
      if (queue_count[c] > 0 && !stall[c]) begin
        queue_count[c]--;
        occupancy[c]--;
        ret_pending[c]++;
        drain_rr = c + 1;
        break;
      end
    end
  endfunction

  function void update_xon();
    for (int c = 0; c < CHANNELS; c++) begin
      if (xon[c] && occupancy[c] >= xoff_thresh) begin
        xon[c] = 0;
        group_changed[c / 4] = 1;
      end else if (!xon[c] && occupancy[c] <= xon_thresh) begin
        xon[c] = 1;
        group_changed[c / 4] = 1;
      end
    end
  endfunction

  function bit [47:0] take_returns();
    bit [47:0] counts;
    counts = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int n;
      n = ret_pending[c] > 7 ? 7 : ret_pending[c];
      counts[3*c +: 3] = n;
      ret_pending[c] -= n;
    end
    return counts;
  endfunction

  // every boundary word carries the pending returns, zero counts included
  function void push_boundary(bit close, bit close_end, bit [4:0] close_bytes, bit open, bit open_start,
                              bit [3:0] channel);
    bit [47:0] counts;
    counts = take_returns();
    for (int c = 0; c < CHANNELS; c++)
      own_rows_by_boundary += counts[3*c +: 3];
    push_word(1, 0, boundary_word(close, close_end, close_bytes, open, open_start, channel, counts));
  endfunction

  function void return_credits();
    bit due;
    bit any;
    bit [63:0] w;
    int position;
    if (!link_open)
      return;
    due = 0;
    any = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (ret_pending[c] > 0)
        any = 1;
      if (ret_pending[c] >= (credit_batch < 1 ? 1 : credit_batch))
        due = 1;
    end
    if (any)
      ret_timer++;
    else
      ret_timer = 0;
    if (!(due || (any && ret_timer >= (credit_time < 1 ? 1 : credit_time))))
      return;
    w = credit_word(take_returns());
    for (int c = 0; c < CHANNELS; c++)
      own_rows_by_credit += w[3*c +: 3];
    ret_timer = 0;
    position = scatter_credits ? $urandom_range(0, words.size()) : words.size();
    if (position < words.size()) begin
      if (!words[position].ctrl && words[position].lane != 0)
        credit_mid_segment++;
      if (words[position].ctrl && words[position].value[63:61] == TYPE_BOUNDARY)
        credit_before_boundary++;
    end
    words.insert(position, {1'b0, 1'b1, 2'b00, w});
    credit_words_sent++;
  endfunction

  // packer

  function void push_word(bit ctrl, bit [1:0] lane, bit [63:0] value, bit is_stray = 0);
    words.push_back({is_stray, ctrl, lane, value});
  endfunction

  // a stray segment goes out alone between bursts, with no credit counts in its boundary words
  function void push_stray();
    segment_t s;
    s = stray.pop_front();
    push_word(1, 0, boundary_word(0, 0, 0, 1, s.start, s.channel, 48'h0), 1);
    for (int w = 0; w < (s.last ? words_of(s.bytes) : 4); w++)
      push_word(0, w, s.data[64*w +: 64], 1);
    push_word(1, 0, boundary_word(1, s.last, s.last ? s.bytes : 5'd0, 0, 0, 0, 48'h0), 1);
  endfunction

  virtual function void take(int c);
    segment_t s;
    s = source.pending[c].pop_front();
    credit[c]--;
    board.push(TO_CORE, s);
    current = s;
    last_taken = s;
    words_left = s.last ? words_of(s.bytes) : 4;
    word_index = 0;
    burst_segments++;
  endfunction

  function int pick_channel();
    if (burst_open && !last_taken.last && credit[burst_channel] > 0
        && source.pending[burst_channel].size() > 0 && !source.pending[burst_channel][0].start)
      return burst_channel;
    for (int k = 0; k < CHANNELS; k++) begin
      int c;
      c = (tx_rr + k) % CHANNELS;
      if (credit[c] > 0 && source.pending[c].size() > 0) begin
        tx_rr = c + 1;
        return c;
      end
    end
    return -1;
  endfunction

  function bit next_segment();
    int c;
    bit [4:0] close_bytes;
    close_bytes = burst_open && last_taken.last ? last_taken.bytes : 5'd0;
    if (burst_open && !last_taken.last && burst_segments < limit() && credit[burst_channel] > 0
        && source.pending[burst_channel].size() > 0 && !source.pending[burst_channel][0].start) begin
      take(burst_channel);
      return 1;
    end
    c = pick_channel();
    if (c >= 0) begin
      push_boundary(burst_open, burst_open && last_taken.last, close_bytes, 1, source.pending[c][0].start, c);
      burst_open = 1;
      burst_channel = c;
      burst_segments = 0;
      take(c);
      return 1;
    end
    if (burst_open) begin
      push_boundary(1, last_taken.last, close_bytes, 0, 0, 0);
      burst_open = 0;
    end
    return 0;
  endfunction

  function void fill();
    while (words.size() < 12) begin
      if (words_left > 0) begin
        push_word(0, word_index, current.data[64*word_index +: 64]);
        word_index++;
        words_left--;
      end else if (!burst_open && stray.size() > 0)
        push_stray();
      else if (!next_segment())
        break;
    end
  endfunction

  function bit [319:0] transmit();
    bit [319:0] f;
    f = 0;
    if (in_reset)
      return seal_flit(f);
    if (replaying) begin
      f[255:0] = store_data[replay_ptr];
      f[299:296] = store_valid[replay_ptr];
      f[303:300] = store_ctrl[replay_ptr];
      f[295:288] = replay_ptr;
      if (is_link_start(f))
        f[31:24] = far_stream();
      replay_ptr++;
      if (replay_ptr == next_seq)
        replaying = 0;
    end else if (start_pending) begin
      if (start_wait > 0)
        start_wait--;
      else begin
        last_echo_sent = tx_echo;
        f[63:0] = start_word();
        starts_sent++;
        f[296] = 1;
        f[300] = 1;
        store_data[0] = f[255:0];
        sent_at[0] = now;
        start_at[0] = 1;
        store_valid[0] = 4'b0001;
        store_ctrl[0] = 4'b0001;
        next_seq = 1;
        oldest = 0;
        start_pending = 0;
        link_open = 1;
      end
    end else if (data_open() && !pause_tx && outstanding() < 128 && words.size() > 0) begin
      bit [3:0] lanes;
      bit stray_data;
      int n;
      lanes = 0;
      n = 0;
      stray_data = 0;
      while (n < 4 && words.size() > 0) begin
        word_t w;
        w = words[0];
        if (!w.ctrl && lanes[w.lane])
          break;
        if (!w.ctrl)
          lanes[w.lane] = 1;
        else if (w.value[63:61] == TYPE_CREDIT)
          credit_slot[n]++;
        else
          own_boundary_slot[n]++;
        f[64*n +: 64] = w.value;
        f[296 + n] = 1;
        f[300 + n] = w.ctrl;
        stray_data |= w.stray && !w.ctrl;
        stray_segments += w.stray && !w.ctrl && w.lane == 0;
        void'(words.pop_front());
        n++;
      end
      stray_data_flits += stray_data;
      f[295:288] = next_seq;
      sent_at[next_seq] = now;
      start_at[next_seq] = 0;
      store_data[next_seq] = f[255:0];
      store_valid[next_seq] = f[299:296];
      store_ctrl[next_seq] = f[303:300];
      next_seq++;
    end

    // link fields
    if (rx_running && !hold_acks) begin
      if (send_nak) begin
        f[304] = 1;
        f[305] = 1;
        f[313:306] = expected;
        send_nak = 0;
        send_ack_now = 0;
        unacked = 0;
        ack_timer = 0;
        ack_point = expected;
        naks_sent++;
      end else if (send_ack_now || (unacked > 0 && (unacked >= (ack_batch < 1 ? 1 : ack_batch)
                                                    || ack_timer >= (ack_time < 1 ? 1 : ack_time)))) begin
        f[304] = 1;
        f[313:306] = expected - 1;
        send_ack_now = 0;
        unacked = 0;
        ack_timer = 0;
        ack_point = expected;
      end
    end
    begin
      int g;
      g = -1;
      for (int i = 0; i < 4; i++)
        if (g < 0 && group_changed[i])
          g = i;
      if (g < 0) begin
        g = group_rotate;
        group_rotate = (group_rotate + 1) % 4;
      end
      group_changed[g] = 0;
      f[315:314] = g;
      for (int i = 0; i < 4; i++)
        f[316 + i] = 4*g + i < CHANNELS ? xon[4*g + i] : 1'b0;
    end
    return seal_flit(f);
  endfunction

  function void timers();
    if (nak_pending) begin
      nak_timer++;
      if (nak_timer >= nak_time) begin
        send_nak = 1;
        nak_timer = 0;
      end
    end
    if (unacked > 0)
      ack_timer++;
    if (outstanding() > 0 && !replaying) begin
      replay_timer++;
      if (replay_timer >= replay_time) begin
        replaying = 1;
        replay_ptr = oldest;
        replay_timer = 0;
        replays++;
      end
    end else
      replay_timer = 0;
  endfunction

  function bit [319:0] step(bit [319:0] from_dut);
    if (in_reset) begin
      if (reset_left > 0)
        reset_left--;
      else begin
        in_reset = 0;
        begin_link(start_delay);
      end
      return seal_flit(320'b0);
    end
    receive(from_dut);
    drain();
    update_xon();
    return_credits();
    if (data_open())
      fill();
    timers();
    return transmit();
  endfunction

endclass
