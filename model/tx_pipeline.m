const
  SEQ_MOD: 4;
  STORE: 2;
  WINDOW: STORE;

  -- edges from the NAK at the receive pins to the replayed flit at the transmit pins
  LOOP_EDGES: 8;

  -- make model-bug sets this, so that a new flit is taken in the edge that issues a replay read
  PLANTED_BUG: false;

type
  seq_t: 0..SEQ_MOD-1;
  address_t: 0..STORE-1;
  outstanding_t: 0..WINDOW;
  field_t: enum { NO_FIELD, ACK, NAK };
  reply_t: enum { REPLY_NONE, REPLY_ACK, REPLY_NAK };

  link_field_t: record
    field: field_t;
    seq: seq_t;
  end;

  flit_t: record
    valid: boolean;
    replayed: boolean;
    seq: seq_t;
  end;

  -- the store keeps the sequence number of the flit it holds, and a check bit for liveness
  entry_t: record
    seq: seq_t;
    live: boolean;
  end;

  read_t: record
    valid: boolean;
    wanted: seq_t;
    seq: seq_t;
  end;

var
  -- receive side, edges 1 to 3
  rx_input: link_field_t;
  rx_crc: link_field_t;
  rx_fields: link_field_t;

  -- replay control and store
  next_seq: seq_t;
  oldest: seq_t;
  replaying: boolean;
  replay_seq: seq_t;
  store: array [address_t] of entry_t;
  macro_out: read_t;
  replay_data: read_t;

  -- transmit side, edges 6 to 8
  select: flit_t;
  crc_stage: flit_t;
  output: flit_t;

  -- far receiver
  far_expected: seq_t;
  far_nak_pending: boolean;
  far_ack_due: boolean;

  -- replay loop timing
  loop_count: 0..LOOP_EDGES;
  loop_seq: seq_t;

function outstanding(): outstanding_t;
begin
  return (next_seq + SEQ_MOD - oldest) % SEQ_MOD;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function address(s: seq_t): address_t;
begin
  return s % STORE;
end;

procedure clear_field(var f: link_field_t);
begin
  f.field := NO_FIELD;
  undefine f.seq;
end;

procedure clear_flit(var f: flit_t);
begin
  f.valid := false;
  undefine f.replayed;
  undefine f.seq;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.wanted;
  undefine r.seq;
end;

-- an acknowledgment during a replay moves the replay up past the flits it frees
procedure free_to(n: seq_t);
begin
  if replaying then
    if distance(replay_seq, oldest) < distance(n, oldest) then
      replay_seq := n;
    end;
  end;
  while oldest != n do
    store[address(oldest)].live := false;
    undefine store[address(oldest)].seq;
    oldest := (oldest + 1) % SEQ_MOD;
  end;
  if replaying & replay_seq = next_seq then
    replaying := false;
    undefine replay_seq;
  end;
end;

startstate
begin
  clear_field(rx_input);
  clear_field(rx_crc);
  clear_field(rx_fields);
  next_seq := 0;
  oldest := 0;
  replaying := false;
  undefine replay_seq;
  for a: address_t do
    store[a].live := false;
    undefine store[a].seq;
  end;
  clear_read(macro_out);
  clear_read(replay_data);
  clear_flit(select);
  clear_flit(crc_stage);
  clear_flit(output);
  far_expected := 0;
  far_nak_pending := false;
  far_ack_due := false;
  loop_count := 0;
  undefine loop_seq;
end;

-- one rule is one link-clock edge, and its parameters are the inputs of that cycle
ruleset offer: boolean; corrupt: boolean; reply: reply_t; timer: boolean do
  rule "edge"
    (reply = REPLY_ACK -> far_ack_due)
    & (reply = REPLY_NAK -> far_nak_pending)
    & (corrupt -> output.valid)
    & (timer -> outstanding() > 0)
  ==>
  var
    reply_field: link_field_t;
    read_issued: boolean;
    read_seq: seq_t;
    start: boolean;
    start_seq: seq_t;
    take_new: boolean;
    old_count: outstanding_t;
    d: seq_t;
  begin
    -- far end answers from its state at the start of the cycle
    switch reply
    case REPLY_NONE:
      clear_field(reply_field);
    case REPLY_ACK:
      reply_field.field := ACK;
      reply_field.seq := (far_expected + SEQ_MOD - 1) % SEQ_MOD;
      far_ack_due := false;
    case REPLY_NAK:
      reply_field.field := NAK;
      reply_field.seq := far_expected;
      far_ack_due := false;
    end;

    -- far end takes the flit at the transmit pins
    if output.valid then
      if corrupt then
        far_nak_pending := true;
      else
        d := distance(output.seq, far_expected);
        if d = 0 then
          far_expected := (far_expected + 1) % SEQ_MOD;
          far_nak_pending := false;
          far_ack_due := true;
        elsif d < SEQ_MOD / 2 then
          far_nak_pending := true;
        else
          far_ack_due := true;
        end;
      end;
    end;

    -- output register and second CRC stage
    output := crc_stage;
    crc_stage := select;

    -- replay loop timing
    if loop_count > 0 then
      loop_count := loop_count - 1;
      if loop_count = 0 then
        if !(output.valid & output.replayed & output.seq = loop_seq) then
          error "replayed flit not at the pins in the eighth cycle after the NAK";
        end;
        undefine loop_seq;
      end;
    end;

    -- acknowledgment, NAK and replay timer
    old_count := outstanding();
    start := false;
    switch rx_fields.field
    case ACK:
      if distance((rx_fields.seq + 1) % SEQ_MOD, oldest) > outstanding() then
        error "acknowledgment outside the window";
      end;
      free_to((rx_fields.seq + 1) % SEQ_MOD);
    case NAK:
      if distance(rx_fields.seq, oldest) > outstanding() then
        error "negative acknowledgment outside the window";
      end;
      free_to(rx_fields.seq);
      if rx_fields.seq != next_seq then
        start := true;
        start_seq := rx_fields.seq;
        loop_seq := rx_fields.seq;
        loop_count := LOOP_EDGES - 4;
      end;
    case NO_FIELD:
    end;
    if !start & timer & outstanding() > 0 then
      start := true;
      start_seq := oldest;
    end;

    -- replay read address, sampled by the macros at this edge
    read_issued := false;
    if start then
      read_issued := true;
      read_seq := start_seq;
    elsif replaying then
      read_issued := true;
      read_seq := replay_seq;
    end;
    if read_issued then
      replay_seq := (read_seq + 1) % SEQ_MOD;
      replaying := replay_seq != next_seq;
      if !replaying then
        undefine replay_seq;
      end;
    end;

    -- flit select, replay ahead of new flits
    take_new := offer & old_count < WINDOW & !replay_data.valid;
    if !PLANTED_BUG then
      take_new := take_new & !read_issued;
    end;
    if replay_data.valid then
      if replay_data.seq != replay_data.wanted then
        error "replay read returned another flit";
      end;
      select.valid := true;
      select.replayed := true;
      select.seq := replay_data.seq;
    elsif take_new then
      select.valid := true;
      select.replayed := false;
      select.seq := next_seq;
    else
      clear_flit(select);
    end;

    -- single-port store
    replay_data := macro_out;
    clear_read(macro_out);
    if read_issued & take_new then
      error "replay read and new-flit write in one edge";
    end;
    if read_issued then
      if !store[address(read_seq)].live then
        error "replay read of a freed entry";
      end;
      macro_out.valid := true;
      macro_out.wanted := read_seq;
      macro_out.seq := store[address(read_seq)].seq;
    end;
    if take_new then
      if store[address(next_seq)].live then
        error "new flit overwrote an unacknowledged flit";
      end;
      store[address(next_seq)].seq := next_seq;
      store[address(next_seq)].live := true;
      next_seq := (next_seq + 1) % SEQ_MOD;
    end;

    -- receive pipeline
    rx_fields := rx_crc;
    rx_crc := rx_input;
    rx_input := reply_field;
  end;
end;

invariant "outstanding count matches the live store entries"
  forall a: address_t do
    store[a].live = (distance(a, oldest % STORE) % STORE < outstanding())
  endforall;

invariant "live entries hold their own sequence numbers"
  forall a: address_t do
    store[a].live -> address(store[a].seq) = a & distance(store[a].seq, oldest) < outstanding()
  endforall;

invariant "far receiver is inside the window"
  distance(far_expected, oldest) <= outstanding();

liveness "pipeline can drain with every flit acknowledged"
  outstanding() = 0 & !replaying & !select.valid & !crc_stage.valid & !output.valid
  & !macro_out.valid & !replay_data.valid & !far_nak_pending;
