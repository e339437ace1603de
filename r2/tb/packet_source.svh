class packet_source;

  segment_t pending [CHANNELS][$];
  int packets;

  function new();
    packets = 0;
  endfunction

  function void add_packet(int channel, int bytes);
    int count;
    count = (bytes + 31) / 32;
    for (int i = 0; i < count; i++) begin
      segment_t s;
      s.data = random_data();
      s.channel = channel;
      s.start = i == 0;
      s.last = i == count - 1;
      s.bytes = s.last ? bytes % 32 : $urandom_range(0, 31);
      pending[channel].push_back(s);
    end
    packets++;
  endfunction

  function int total();
    int sum;
    sum = 0;
    for (int c = 0; c < CHANNELS; c++)
      sum += pending[c].size();
    return sum;
  endfunction

  // after a reset the sender starts over with whole packets
  function void abandon_partial();
    for (int c = 0; c < CHANNELS; c++)
      while (pending[c].size() > 0 && !pending[c][0].start)
        void'(pending[c].pop_front());
  endfunction

  function void clear();
    for (int c = 0; c < CHANNELS; c++)
      pending[c].delete();
  endfunction

endclass
