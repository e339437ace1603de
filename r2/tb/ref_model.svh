class ref_model;

  segment_t expected [2][CHANNELS][$];
  longint stamp [2][CHANNELS][$];
  int at_risk [2][CHANNELS];
  int pushed [2];
  int matched [2];
  int lost [2];
  int risk_marks [2];
  longint bytes_matched [2];
  longint worst_latency [2];

  // once a direction's stream has opened for good, no restart may put its segments at risk again
  bit locked [2];
  string lock_what [2];

  function new();
    for (int dir = 0; dir < 2; dir++) begin
      pushed[dir] = 0;
      matched[dir] = 0;
      lost[dir] = 0;
      risk_marks[dir] = 0;
      bytes_matched[dir] = 0;
      worst_latency[dir] = 0;
      locked[dir] = 0;
      lock_what[dir] = "";
      for (int c = 0; c < CHANNELS; c++)
        at_risk[dir][c] = 0;
    end
  endfunction

  function string name(int dir);
    return dir == TO_FAR ? "far end" : "core receive port";
  endfunction

  // non-end segments always carry 32 bytes, so their code is 0 whatever the sender drove
  function segment_t normalize(segment_t s);
    if (!s.last)
      s.bytes = 0;
    return s;
  endfunction

  function bit same(segment_t a, segment_t b);
    int count;
    if (a.channel != b.channel || a.start != b.start || a.last != b.last || a.bytes != b.bytes)
      return 0;
    count = a.bytes == 0 ? 32 : a.bytes;
    for (int k = 0; k < count; k++)
      if (a.data[8*k +: 8] != b.data[8*k +: 8])
        return 0;
    return 1;
  endfunction

  function void push(int dir, segment_t s);
    s = normalize(s);
    expected[dir][s.channel].push_back(s);
    stamp[dir][s.channel].push_back(now);
    pushed[dir]++;
  endfunction

  // every segment queued so far may be lost by a reset or a restart
  function void lock(int dir, string what);
    locked[dir] = 1;
    lock_what[dir] = what;
  endfunction

  function void mark_at_risk(int dir);
    if (locked[dir]) begin
      fail($sformatf("%s: a restart put %0d segments to the %s at risk after the stream that carries them opened", lock_what[dir],
                     waiting(dir), name(dir)));
      locked[dir] = 0;
    end
    risk_marks[dir]++;
    for (int c = 0; c < CHANNELS; c++)
      at_risk[dir][c] = expected[dir][c].size();
  endfunction

  function void check(int dir, segment_t s);
    int c;
    int found;
    longint latency;
    c = s.channel;
    found = -1;
    for (int i = 0; i < expected[dir][c].size(); i++) begin
      if (same(expected[dir][c][i], s)) begin
        found = i;
        break;
      end
      if (i >= at_risk[dir][c])
        break;
    end
    if (found < 0) begin
      if (expected[dir][c].size() == 0)
        fail($sformatf("%s: segment on channel %0d (start %0d end %0d bytes %0d) was never sent",
                       name(dir), c, s.start, s.last, s.bytes));
      else
        fail($sformatf("%s: channel %0d got start %0d end %0d bytes %0d data %h, expected start %0d end %0d bytes %0d data %h",
                       name(dir), c, s.start, s.last, s.bytes, s.data[63:0],
                       expected[dir][c][0].start, expected[dir][c][0].last,
                       expected[dir][c][0].bytes, expected[dir][c][0].data[63:0]));
      return;
    end
    for (int i = 0; i < found; i++) begin
      void'(expected[dir][c].pop_front());
      void'(stamp[dir][c].pop_front());
      lost[dir]++;
      at_risk[dir][c]--;
    end
    void'(expected[dir][c].pop_front());
    latency = now - stamp[dir][c].pop_front();
    if (at_risk[dir][c] > 0)
      at_risk[dir][c]--;
    else if (latency > worst_latency[dir])
      worst_latency[dir] = latency;
    matched[dir]++;
    bytes_matched[dir] += s.bytes == 0 ? 32 : s.bytes;
  endfunction

  // segments of a channel that still hold a row or are on their way to one
  function int waiting_on(int dir, int c);
    return expected[dir][c].size() - at_risk[dir][c];
  endfunction

  function int waiting(int dir);
    int total;
    total = 0;
    for (int c = 0; c < CHANNELS; c++)
      total += expected[dir][c].size() - at_risk[dir][c];
    return total;
  endfunction

  function void final_check();
    for (int dir = 0; dir < 2; dir++)
      for (int c = 0; c < CHANNELS; c++)
        if (expected[dir][c].size() > at_risk[dir][c])
          fail($sformatf("%s: %0d segments of channel %0d were never delivered",
                         name(dir), expected[dir][c].size() - at_risk[dir][c], c));
  endfunction

endclass
