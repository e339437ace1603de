const
  SEQ_MOD: 4;
  WINDOW: 2;
  DEPTH: 1;
  ROWS: 2;
  TAGS: 4;
  RESETS: 1;
  FAULTS: 1;

  -- register-domain resets after power-on, of either end
  REGISTER_RESETS: 0;

  -- power-on: 0 leaves the register domains out of reset, 1 releases both resets of an end in
  -- one cycle as one chip reset does, 2 releases them in any order
  POWER_ON: 0;

  -- data flows from side 0 only, so side 1 sends credit returns and acknowledgments
  DATA_SIDES: 1;

  -- sessions wrap from SESSIONS to 1 as 255 does in the adapter, and an end leaves reset once
  -- more than it is reset, so 1 + RESETS never wraps
  SESSIONS: 1 + RESETS;

  -- true is the session rule of release 1.2, where a link exit consumes a register-domain reset
  -- released in the same cycle, and false that of releases 1.0 and 1.1, where the restart request
  -- stays set after such a release and the next link exit alone restarts at 1 again
  COMBINED_RELEASE_CONSUMED: true;

  -- false lets a reused session through, to see what the far end makes of it
  CHECK_SESSION_REUSE: true;

  -- false sends no link start and so no flit, which leaves only the resets and the sessions
  TRAFFIC: true;

  -- false checks only what the ends deliver (data order, data for a full queue, restarts and
  -- liveness): link fields and credit words are taken as the adapter takes them, a link field
  -- before the link start or outside the window is ignored where the adapter counts a protocol
  -- error, a credit count can pass the queue size, and the three invariants are off
  STREAM_CHECKS: true;

  -- transmit restarts of one end since its own reset, more is reported as a restart loop
  STREAM_LIMIT: 1 + RESETS;

  -- false is the link start rule as written, true restarts the transmitter on a far receiver in
  -- START only once its own link start was acknowledged
  OPEN_ECHO_RESTART: true;

  -- true is the link start rule of release 1.3: every link start flit carries, as sent, the
  -- number of the far stream its sender's receiver runs with (0 in START), and a receiver ignores
  -- a link start that names another of its own streams. false is the rule of releases 1.0 to 1.2
  FAR_NUMBER: true;

  -- true is the link guard of release 2.0: after every link exit the receiver ignores every flit
  -- until the guard ends, which it may only once no far flit old for it is on the wire (below).
  -- false is the rule of release 1.3, a guard of 0 cycles
  LINK_GUARD: true;

  -- make model-bug sets this: 1 lets a NAK free the flit it names, 2 binds the receiver to a
  -- stream made for another session, 3 ends the link guard while an old far flit is on the wire,
  -- 4 ends it while a flit that the end sent before its exit is on the wire
  PLANTED_BUG: 0;

type
  side_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  outstanding_t: 0..WINDOW;
  session_t: 0..SESSIONS;
  epoch_t: 0..1 + RESETS;
  stream_t: 0..STREAM_LIMIT;
  tag_t: 0..TAGS-1;
  rows_t: 0..ROWS;
  credit_t: 0..2 * ROWS;
  depth_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;

  word_kind_t: enum { LINK_START, DATA, CREDIT };

  -- names a transmit stream: LS(session, echo, number). epoch counts the link exits of the sender,
  -- for checking only, because a reused session can repeat the name of an older stream
  stream_id_t: record
    session: session_t;
    echo: session_t;
    number: stream_t;
    epoch: epoch_t;
  end;

  -- the stream of a data word and the stream a credit word returns rows of are kept for
  -- checking only, as is the tag of a data word
  word_t: record
    kind: word_kind_t;
    stream: stream_id_t;
    tag: tag_t;
    rows: rows_t;
  end;

  field_t: enum { NO_FIELD, ACK, NAK };

  -- field_stream (checking only) is the stream the sending receiver was bound to
  flit_t: record
    sequenced: boolean;
    seq: seq_t;
    word: word_t;
    field: field_t;
    field_seq: seq_t;
    field_stream: stream_id_t;
    field_taken: boolean;
    far_number: stream_t;

    -- old for the receiver: sent before the receiver's latest link exit, or while the receiver
    -- still had a flit from before that exit on the way to the sender
    old: boolean;

    -- checking only: the link exits of the sender and of the receiver when the flit was sent
    source_epoch: epoch_t;
    target_epoch: epoch_t;
  end;

  tx_state_t: enum { TX_RESET, TX_START, TX_RUN };
  rx_state_t: enum { RX_RESET, RX_GUARD, RX_START, RX_RUN };

  end_t: record
    session: session_t;
    epoch: epoch_t;
    register_reset: boolean;
    restart_request: boolean;

    -- checking only: a register-domain reset was asserted since the last link exit, and the
    -- sessions used since the last restart at 1 that this allows
    restart_allowed: boolean;
    used: array [session_t] of boolean;

    tx: tx_state_t;
    tx_echo: session_t;
    stream: stream_t;
    open: boolean;
    next_seq: seq_t;
    oldest: seq_t;
    store: array [seq_t] of word_t;
    replaying: boolean;
    replay_seq: seq_t;
    credit: credit_t;
    next_tag: tag_t;

    rx: rx_state_t;
    bound: stream_id_t;
    expected: seq_t;

    -- checking only: a word was accepted since the receiver bound
    taken: boolean;
    nak_pending: boolean;
    nak_due: boolean;
    ack_due: boolean;
    queue: rows_t;
    returns: rows_t;
  end;

  -- what the receiver at one side has accepted, kept across its resets
  history_t: record
    stream: stream_id_t;
    tag: tag_t;
    dropped: boolean;
  end;

  lane_t: record
    count: depth_t;
    flits: array [slot_t] of flit_t;
  end;

var
  ends: array [side_t] of end_t;
  lanes: array [side_t] of lane_t;
  accepted: array [side_t] of history_t;
  resets: 0..RESETS;
  register_resets: 0..REGISTER_RESETS;
  faults: 0..FAULTS;

function other(s: side_t): side_t;
begin
  return 1 - s;
end;

function outstanding(s: side_t): outstanding_t;
begin
  return (ends[s].next_seq + SEQ_MOD - ends[s].oldest) % SEQ_MOD;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function quiet(): boolean;
begin
  return lanes[0].count = 0 & lanes[1].count = 0;
end;

function lane_full(s: side_t): boolean;
begin
  return lanes[s].count = DEPTH;
end;

-- what a receiver compares
function same_name(a: stream_id_t; b: stream_id_t): boolean;
begin
  return a.session = b.session & a.echo = b.echo & a.number = b.number;
end;

function same_stream(a: stream_id_t; b: stream_id_t): boolean;
begin
  return same_name(a, b) & a.epoch = b.epoch;
end;

function current_stream(s: side_t): stream_id_t;
var
  id: stream_id_t;
begin
  id.session := ends[s].session;
  id.echo := ends[s].tx_echo;
  id.number := ends[s].stream;
  id.epoch := ends[s].epoch;
  return id;
end;

-- streams of one sender are ordered by link exit, then by stream number
function older(a: stream_id_t; b: stream_id_t): boolean;
begin
  return a.epoch < b.epoch | (a.epoch = b.epoch & a.number < b.number);
end;

-- the far stream number a link start flit carries, taken when the flit is sent
function far_number(s: side_t): stream_t;
begin
  if ends[s].rx = RX_RUN then
    return ends[s].bound.number;
  end;
  return 0;
end;

-- lane helpers

-- lane s holds a flit that end s sent before its latest link exit
function sent_before_exit(s: side_t): boolean;
begin
  for i: slot_t do
    if i < lanes[s].count then
      if lanes[s].flits[i].source_epoch < ends[s].epoch then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the lane towards end r holds a flit old for r
function old_on_wire(r: side_t): boolean;
begin
  for i: slot_t do
    if i < lanes[other(r)].count then
      if lanes[other(r)].flits[i].old then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push(s: side_t; f: flit_t);
begin
  assert lanes[s].count < DEPTH "push into a full lane";
  lanes[s].flits[lanes[s].count] := f;
  lanes[s].flits[lanes[s].count].old := LINK_GUARD & sent_before_exit(other(s));
  lanes[s].flits[lanes[s].count].source_epoch := ends[s].epoch;
  lanes[s].flits[lanes[s].count].target_epoch := ends[other(s)].epoch;
  lanes[s].count := lanes[s].count + 1;
end;

procedure pop(s: side_t);
begin
  for i: slot_t do
    if i < DEPTH - 1 then
      lanes[s].flits[i] := lanes[s].flits[i + 1];
    end;
  end;
  undefine lanes[s].flits[DEPTH - 1];
  lanes[s].count := lanes[s].count - 1;
end;

-- link fields of an outgoing flit

procedure add_field(s: side_t; var f: flit_t; with_ack: boolean);
begin
  undefine f.field_seq;
  undefine f.field_stream;
  undefine f.field_taken;
  f.field := NO_FIELD;
  if ends[s].rx = RX_RUN then
    if ends[s].nak_due then
      f.field := NAK;
      f.field_seq := ends[s].expected;
      f.field_stream := ends[s].bound;
      f.field_taken := ends[s].taken;
      ends[s].nak_due := false;
      ends[s].ack_due := false;
    elsif ends[s].ack_due & with_ack then
      f.field := ACK;
      f.field_seq := (ends[s].expected + SEQ_MOD - 1) % SEQ_MOD;
      f.field_stream := ends[s].bound;
      f.field_taken := ends[s].taken;
      ends[s].ack_due := false;
    end;
  end;
end;

-- clearing either side of an end

procedure clear_transmitter(s: side_t);
begin
  ends[s].open := false;
  ends[s].next_seq := 0;
  ends[s].oldest := 0;
  undefine ends[s].store;
  ends[s].replaying := false;
  undefine ends[s].replay_seq;
  ends[s].credit := ROWS;
  ends[s].next_tag := 0;
end;

procedure clear_receiver(s: side_t);
begin
  undefine ends[s].bound;
  undefine ends[s].expected;
  ends[s].taken := false;
  ends[s].nak_pending := false;
  ends[s].nak_due := false;
  ends[s].ack_due := false;
  if ends[s].queue > 0 then
    accepted[s].dropped := true;
  end;
  ends[s].queue := 0;
  ends[s].returns := 0;
end;

procedure restart_tx(s: side_t; far_session: session_t);
begin
  if ends[s].stream = STREAM_LIMIT then
    error "transmitter restarted more often than the bound (restart loop)";
  end;
  clear_transmitter(s);
  ends[s].tx := TX_START;
  ends[s].tx_echo := far_session;
  ends[s].stream := ends[s].stream + 1;
end;

-- acknowledgment and negative acknowledgment at the transmitter

procedure free_to(s: side_t; n: seq_t);
var
  freed: seq_t;
begin
  freed := distance(n, ends[s].oldest);
  if freed > 0 then
    ends[s].open := true;
  end;
  if ends[s].replaying then
    if distance(ends[s].replay_seq, ends[s].oldest) < freed then
      ends[s].replay_seq := n;
    end;
  end;
  while ends[s].oldest != n do
    undefine ends[s].store[ends[s].oldest];
    ends[s].oldest := (ends[s].oldest + 1) % SEQ_MOD;
  end;
  if ends[s].replaying & ends[s].replay_seq = ends[s].next_seq then
    ends[s].replaying := false;
    undefine ends[s].replay_seq;
  end;
end;

procedure take_field(s: side_t; f: flit_t);
var
  n: seq_t;
  after: seq_t;
begin
  if f.field = NO_FIELD then
    return;
  end;

  -- under the rule of release 1.3 a field that a far receiver made for an older stream of this end
  -- is ignored before the own link start has gone out, and taken after it only when that stream
  -- has the current name and the receiver had accepted nothing since it bound, so that it held
  -- what it would hold bound to the current stream
  if ends[s].tx != TX_RUN then
    if STREAM_CHECKS & !(FAR_NUMBER & older(f.field_stream, current_stream(s))) then
      error "acknowledgment or NAK before the link start was sent";
    end;
    return;
  end;
  if STREAM_CHECKS & !same_stream(f.field_stream, current_stream(s))
     & !(FAR_NUMBER & same_name(f.field_stream, current_stream(s))
         & older(f.field_stream, current_stream(s)) & !f.field_taken) then
    error "acknowledgment or NAK of another stream taken";
  end;
  n := f.field_seq;
  if f.field = ACK then
    after := (n + 1) % SEQ_MOD;
    if distance(after, ends[s].oldest) > outstanding(s) then
      if STREAM_CHECKS then
        error "acknowledgment outside the window";
      end;
      return;
    end;
    free_to(s, after);
  else
    if distance(n, ends[s].oldest) > outstanding(s) then
      if STREAM_CHECKS then
        error "negative acknowledgment outside the window";
      end;
      return;
    end;
    if PLANTED_BUG = 1 & distance(n, ends[s].oldest) < outstanding(s) then
      free_to(s, (n + 1) % SEQ_MOD);
    else
      free_to(s, n);
    end;
    if outstanding(s) > 0 then
      ends[s].replaying := true;
      ends[s].replay_seq := n;
    end;
  end;
end;

-- accepted words

procedure accept_word(s: side_t; w: word_t);
begin
  switch w.kind
  case DATA:
    if older(w.stream, accepted[s].stream) then
      error "data of an old stream accepted";
    elsif same_stream(w.stream, accepted[s].stream) then
      if accepted[s].dropped then
        error "queued data was dropped while its stream went on";
      end;
      if w.tag != (accepted[s].tag + 1) % TAGS then
        error "data accepted out of order, lost or duplicated";
      end;
    elsif w.tag != 0 then
      error "data accepted without the start of its stream";
    end;
    accepted[s].stream := w.stream;
    accepted[s].tag := w.tag;
    accepted[s].dropped := false;
    if ends[s].queue = ROWS then
      error "data arrived for a full queue";
    end;
    ends[s].queue := ends[s].queue + 1;
  case CREDIT:
    if STREAM_CHECKS & !same_stream(w.stream, current_stream(s)) then
      error "credit return of another stream taken";
    end;
    if STREAM_CHECKS & ends[s].credit + w.rows > ROWS then
      error "credit return exceeds the queue size";
    end;
    if ends[s].credit + w.rows > 2 * ROWS then
      error "credit count exceeds twice the queue size";
    end;
    ends[s].credit := ends[s].credit + w.rows;
  case LINK_START:
    error "link start accepted as a sequenced word";
  end;
end;

-- a good link start flit LS(s, e, n), in START or in RUN

procedure receive_start(r: side_t; f: flit_t);
var
  w: word_t;
  restarted: boolean;
begin
  w := f.word;
  if f.seq != 0 then
    error "link start with a nonzero sequence number";
  end;

  -- made while the far receiver ran with another stream of this end, which may be one from
  -- before its reset
  if FAR_NUMBER & f.far_number != 0 & f.far_number != ends[r].stream then
    return;
  end;

  if ends[r].rx = RX_RUN & same_name(w.stream, ends[r].bound) then
    -- a reused name. The receiver holds what it would hold bound to the new stream only if it
    -- has accepted nothing since it bound, and then runs with the new stream from here
    if older(ends[r].bound, w.stream) then
      if STREAM_CHECKS & ends[r].taken then
        error "a new stream taken as a copy of an older stream of the same name";
      end;
      ends[r].bound := w.stream;
    end;
    ends[r].ack_due := true;
    take_field(r, f);
    return;
  end;

  clear_receiver(r);
  ends[r].rx := RX_START;
  if w.stream.echo = ends[r].session | PLANTED_BUG = 2 then
    ends[r].rx := RX_RUN;
    ends[r].bound := w.stream;
    ends[r].expected := 1;
    ends[r].ack_due := true;
  end;

  -- release 1.3: a far receiver in START runs with none of our streams, so an open stream that a
  -- new far stream made in START finds has no reader left, and the transmitter restarts
  restarted := false;
  if (w.stream.echo = 0 & (ends[r].open | !OPEN_ECHO_RESTART))
     | w.stream.session != ends[r].tx_echo
     | (FAR_NUMBER & f.far_number = 0 & ends[r].open) then
    restart_tx(r, w.stream.session);
    restarted := true;
  end;

  -- the fields of a start that restarts the transmitter belong to its old stream
  if ends[r].rx = RX_RUN & !restarted then
    take_field(r, f);
  end;
end;

-- receiving a good flit

procedure receive_good(r: side_t; f: flit_t);
var
  d: seq_t;
begin
  if ends[r].rx = RX_RESET | ends[r].rx = RX_GUARD then
    return;
  end;
  if f.sequenced & f.word.kind = LINK_START then
    receive_start(r, f);
    return;
  end;
  if ends[r].rx = RX_START then
    return;
  end;

  take_field(r, f);
  if f.sequenced then
    d := distance(f.seq, ends[r].expected);
    if d = 0 then
      accept_word(r, f.word);
      ends[r].taken := true;
      ends[r].expected := (ends[r].expected + 1) % SEQ_MOD;
      ends[r].nak_pending := false;
      ends[r].ack_due := true;
    elsif d < SEQ_MOD / 2 then
      if !ends[r].nak_pending then
        ends[r].nak_pending := true;
        ends[r].nak_due := true;
      end;
    else
      ends[r].ack_due := true;
    end;
  end;
end;

-- A wrap takes 255 link exits in the adapter, far longer than any flit stays on the wire, so
-- that no flit sent to or by the end while it last held session 1 is still in flight. Sessions
-- here wrap after SESSIONS exits, and a wrapping exit waits until such flits are gone.
function wrap_clear(s: side_t): boolean;
begin
  if ends[s].restart_request | ends[s].session != SESSIONS then
    return true;
  end;
  for i: slot_t do
    if i < lanes[other(s)].count then
      if lanes[other(s)].flits[i].target_epoch + SESSIONS < ends[s].epoch + 2 then
        return false;
      end;
    end;
    if i < lanes[s].count then
      if lanes[s].flits[i].source_epoch + SESSIONS < ends[s].epoch + 2 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- leaving a link reset, alone or with a register-domain reset released in the same cycle

procedure leave_link_reset(s: side_t; combined: boolean);
var
  next: session_t;
begin
  if ends[s].restart_request then
    next := 1;
  else
    next := ends[s].session % SESSIONS + 1;
  end;

  if ends[s].restart_allowed | (!ends[s].restart_request & ends[s].session = SESSIONS) then
    for i: session_t do
      ends[s].used[i] := false;
    end;
  end;
  if CHECK_SESSION_REUSE & ends[s].used[next] then
    error "session reused without a register-domain reset since the last exit or a wrap";
  end;
  ends[s].used[next] := true;

  -- a register-domain reset still asserted after the exit restarts the next session at 1
  if combined then
    ends[s].register_reset := false;
    ends[s].restart_request := !COMBINED_RELEASE_CONSUMED;
  else
    ends[s].restart_request := ends[s].register_reset;
  end;
  ends[s].restart_allowed := ends[s].register_reset;

  ends[s].session := next;
  ends[s].epoch := ends[s].epoch + 1;
  ends[s].tx := TX_START;
  ends[s].tx_echo := 0;
  ends[s].stream := 0;
  ends[s].rx := RX_START;
  clear_transmitter(s);
  clear_receiver(s);

  -- every far flit now on the wire was sent before this exit
  if LINK_GUARD then
    ends[s].rx := RX_GUARD;
    for i: slot_t do
      if i < lanes[other(s)].count then
        lanes[other(s)].flits[i].old := true;
      end;
    end;
  end;
end;

-- The guard lasts at least one round trip, which the model cannot count. It ends only once every
-- flit the end sent before its exit has reached the far end and every far flit sent before the far
-- end took them has arrived.
function guard_may_end(s: side_t): boolean;
begin
  return (!sent_before_exit(s) | PLANTED_BUG = 4) & (!old_on_wire(s) | PLANTED_BUG = 3);
end;

startstate
begin
  resets := 0;
  register_resets := 0;
  faults := 0;
  for s: side_t do
    ends[s].session := 0;
    ends[s].epoch := 0;
    ends[s].register_reset := POWER_ON > 0;
    ends[s].restart_request := POWER_ON > 0;
    ends[s].restart_allowed := POWER_ON > 0;
    for i: session_t do
      ends[s].used[i] := false;
    end;
    ends[s].tx := TX_RESET;
    ends[s].tx_echo := 0;
    ends[s].stream := 0;
    ends[s].rx := RX_RESET;
    ends[s].queue := 0;
    clear_transmitter(s);
    clear_receiver(s);
    lanes[s].count := 0;
    undefine lanes[s].flits;
    accepted[s].stream.session := 0;
    accepted[s].stream.echo := 0;
    accepted[s].stream.number := 0;
    accepted[s].stream.epoch := 0;
    accepted[s].tag := TAGS - 1;
    accepted[s].dropped := false;
  end;
end;

ruleset s: side_t do

  -- resets

  rule "leave link reset"
    ends[s].tx = TX_RESET & !(POWER_ON = 1 & ends[s].epoch = 0) & wrap_clear(s)
  ==>
  begin
    leave_link_reset(s, false);
  end;

  rule "leave link and register resets together"
    ends[s].tx = TX_RESET & ends[s].register_reset
  ==>
  begin
    leave_link_reset(s, true);
  end;

  rule "enter reset"
    ends[s].tx != TX_RESET & resets < RESETS
  ==>
  begin
    resets := resets + 1;
    ends[s].tx := TX_RESET;
    ends[s].rx := RX_RESET;
    clear_transmitter(s);
    clear_receiver(s);
  end;

  rule "enter register reset"
    !ends[s].register_reset & register_resets < REGISTER_RESETS
  ==>
  begin
    register_resets := register_resets + 1;
    ends[s].register_reset := true;
    ends[s].restart_request := true;
    ends[s].restart_allowed := true;
  end;

  rule "leave register reset"
    ends[s].register_reset & !(POWER_ON = 1 & ends[s].epoch = 0)
  ==>
  begin
    ends[s].register_reset := false;
  end;

  rule "link guard ends"
    ends[s].rx = RX_GUARD & guard_may_end(s)
  ==>
  begin
    ends[s].rx := RX_START;
  end;

  -- transmitter

  ruleset with_ack: boolean do
    rule "send link start"
      TRAFFIC & ends[s].tx = TX_START & !lane_full(s)
    ==>
    var
      f: flit_t;
    begin
      ends[s].store[0].kind := LINK_START;
      ends[s].store[0].stream := current_stream(s);
      ends[s].next_seq := 1;
      ends[s].tx := TX_RUN;
      f.sequenced := true;
      f.seq := 0;
      f.word := ends[s].store[0];
      f.far_number := far_number(s);
      add_field(s, f, with_ack);
      push(s, f);
    end;
  end;

  ruleset kind: word_kind_t; with_ack: boolean do
    rule "send new flit"
      ends[s].tx = TX_RUN & ends[s].open & !ends[s].replaying & outstanding(s) < WINDOW
      & !lane_full(s) & kind != LINK_START
      & (kind = DATA -> s < DATA_SIDES & ends[s].credit > 0)
      & (kind = CREDIT -> ends[s].returns > 0)
    ==>
    var
      f: flit_t;
      w: word_t;
    begin
      w.kind := kind;
      if kind = DATA then
        w.stream := current_stream(s);
        w.tag := ends[s].next_tag;
        ends[s].next_tag := (ends[s].next_tag + 1) % TAGS;
        ends[s].credit := ends[s].credit - 1;
      else
        w.stream := ends[s].bound;
        w.rows := ends[s].returns;
        ends[s].returns := 0;
      end;
      ends[s].store[ends[s].next_seq] := w;
      f.sequenced := true;
      f.seq := ends[s].next_seq;
      f.word := w;
      undefine f.far_number;
      ends[s].next_seq := (ends[s].next_seq + 1) % SEQ_MOD;
      add_field(s, f, with_ack);
      push(s, f);
    end;
  end;

  ruleset with_ack: boolean do
    rule "send replayed flit"
      ends[s].tx = TX_RUN & ends[s].replaying & !lane_full(s)
    ==>
    var
      f: flit_t;
    begin
      f.sequenced := true;
      f.seq := ends[s].replay_seq;
      f.word := ends[s].store[ends[s].replay_seq];
      if f.word.kind = LINK_START then
        f.far_number := far_number(s);
      else
        undefine f.far_number;
      end;
      ends[s].replay_seq := (ends[s].replay_seq + 1) % SEQ_MOD;
      if ends[s].replay_seq = ends[s].next_seq then
        ends[s].replaying := false;
        undefine ends[s].replay_seq;
      end;
      add_field(s, f, with_ack);
      push(s, f);
    end;
  end;

  rule "send idle flit with link field"
    ends[s].tx = TX_RUN & ends[s].rx = RX_RUN & (ends[s].nak_due | ends[s].ack_due) & !lane_full(s)
  ==>
  var
    f: flit_t;
  begin
    f.sequenced := false;
    undefine f.seq;
    undefine f.word;
    undefine f.far_number;
    add_field(s, f, true);
    push(s, f);
  end;

  -- both timers are longer than the round trip, so they expire only with no flit in flight
  rule "replay timer expires"
    ends[s].tx = TX_RUN & outstanding(s) > 0 & !ends[s].replaying & quiet()
  ==>
  begin
    ends[s].replaying := true;
    ends[s].replay_seq := ends[s].oldest;
  end;

  -- receiver

  rule "nak retry timer expires"
    ends[s].rx = RX_RUN & ends[s].nak_pending & !ends[s].nak_due & quiet()
  ==>
  begin
    ends[s].nak_due := true;
  end;

  rule "core reads a row"
    ends[s].queue > 0 & ends[s].returns < ROWS
  ==>
  begin
    ends[s].queue := ends[s].queue - 1;
    ends[s].returns := ends[s].returns + 1;
  end;

  -- lane from side s to the other side

  rule "flit arrives"
    lanes[s].count > 0
  ==>
  var
    f: flit_t;
  begin
    f := lanes[s].flits[0];
    pop(s);
    receive_good(other(s), f);
  end;

  rule "flit arrives corrupted"
    lanes[s].count > 0 & faults < FAULTS
  ==>
  var
    r: side_t;
  begin
    faults := faults + 1;
    pop(s);
    r := other(s);
    if ends[r].rx = RX_RUN & !ends[r].nak_pending then
      ends[r].nak_pending := true;
      ends[r].nak_due := true;
    end;
  end;

  rule "flit lost"
    lanes[s].count > 0 & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    pop(s);
  end;

end;

-- properties

-- the far receiver runs bound to the current stream of transmitter s, or to one of that name when
-- only outcomes are checked
function in_step(s: side_t): boolean;
var
  r: side_t;
begin
  r := other(s);
  if ends[s].tx != TX_RUN | ends[r].rx != RX_RUN then
    return false;
  end;
  if STREAM_CHECKS then
    return same_stream(ends[r].bound, current_stream(s));
  end;
  return same_name(ends[r].bound, current_stream(s));
end;

invariant "receiver expects a sequence number inside the far window"
  STREAM_CHECKS -> forall s: side_t do
    in_step(s) -> distance(ends[other(s)].expected, ends[s].oldest) <= outstanding(s)
  endforall;

-- credits for the queue at the far end: held, in unaccepted data, in the queue, waiting to be
-- returned, and in unaccepted credit words
function credits_in_loop(s: side_t): 0..4 * ROWS + 2 * WINDOW;
var
  r: side_t;
  total: 0..4 * ROWS + 2 * WINDOW;
  q: seq_t;
begin
  r := other(s);
  total := ends[s].credit + ends[r].queue + ends[r].returns;
  q := ends[r].expected;
  while q != ends[s].next_seq do
    if ends[s].store[q].kind = DATA then
      total := total + 1;
    end;
    q := (q + 1) % SEQ_MOD;
  end;
  q := ends[s].expected;
  while q != ends[r].next_seq do
    if ends[r].store[q].kind = CREDIT then
      total := total + ends[r].store[q].rows;
    end;
    q := (q + 1) % SEQ_MOD;
  end;
  return total;
end;

invariant "credits are conserved"
  STREAM_CHECKS -> forall s: side_t do
    (in_step(s) & in_step(other(s))) -> credits_in_loop(s) = ROWS
  endforall;

-- an open transmitter is never ahead of the stream its far receiver runs with
function opened_early(s: side_t): boolean;
var
  r: side_t;
begin
  r := other(s);
  return ends[s].open & ends[r].rx = RX_RUN & older(ends[r].bound, current_stream(s))
         & !(FAR_NUMBER & same_name(ends[r].bound, current_stream(s)) & !ends[r].taken);
end;

invariant "data is sent only after the far receiver took the current link start"
  STREAM_CHECKS -> forall s: side_t do
    !opened_early(s)
  endforall;

-- the guard meets an old far link start, or one made for an earlier use of the current session
function old_start_in_guard(s: side_t; session_returned: boolean): boolean;
var
  f: flit_t;
begin
  if ends[s].rx != RX_GUARD then
    return false;
  end;
  for i: slot_t do
    if i < lanes[other(s)].count then
      f := lanes[other(s)].flits[i];
      if f.old & f.sequenced & f.word.kind = LINK_START
         & (!session_returned | f.word.stream.echo = ends[s].session) then
        return true;
      end;
    end;
  end;
  return false;
end;

cover "old link start met by the link guard"
  (LINK_GUARD & TRAFFIC) -> exists s: side_t do old_start_in_guard(s, false) endexists;

cover "link start of an earlier use of the session met by the link guard"
  (LINK_GUARD & TRAFFIC & (REGISTER_RESETS > 0 | SESSIONS < 1 + RESETS))
  -> exists s: side_t do old_start_in_guard(s, true) endexists;

liveness "both ends can get back to RUN with nothing outstanding"
  TRAFFIC -> forall s: side_t do
    in_step(s) & outstanding(s) = 0
  endforall;
