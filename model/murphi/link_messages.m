-- link protocol between two adapters over channels that drop and corrupt halves

const
  WINDOW: 2;
  SEQ_MOD: 4;
  CLASSES: 2;
  POOL_0: 2;
  POOL_1: 1;
  MAX_POOL: 2;
  COUNT_MOD: 3;
  TAGS: 3;
  XNUM_MOD: 2;
  CHANNEL_HALVES: 4;
  FAULTS: 2;
  RESETS: 1;
  MODE_WRITES: 2;
  DATA_FROM_BOTH: true;
  SIDE1_FLITS: 0;
  WITHHOLD_EVERY_CLASS: true;

  -- rule switches, true for the rules as they stand
  FRESH_H1: true;
  EXCHANGE_NUMBERS: true;
  RETRAIN_AFTER_RESET: true;
  DRAINED_HANDSHAKE: true;
  KEEPALIVE_IDLE: true;
  COMPLETE_BIT: true;
  RAW_FILTER: true;
  RAW_ANSWERS_BEFORE_DATA: true;
  COUNT_FROM_ACTIVE: true;
  OWN_RECEIVED: true;
  RESET_FOLLOWS: true;
  STALL_ANYTIME: false;
  EXCHANGE_TIMEOUT: true;
  REQUESTED_UNTIL_APPLIED: true;
  LOWER_MODE_WINS: true;

type
  Side: 0..1;
  Class: 0..CLASSES-1;
  Seq: 0..SEQ_MOD-1;
  Tag: 0..TAGS-1;
  XNum: 0..XNUM_MOD-1;
  Count: 0..COUNT_MOD-1;
  PoolCount: 0..MAX_POOL;
  Slot: 0..MAX_POOL-1;
  RbCount: 0..WINDOW;
  RbSlot: 0..WINDOW-1;
  HalfCount: 0..CHANNEL_HALVES;
  HalfSlot: 0..CHANNEL_HALVES-1;
  Kind: enum { DATA, IDLE, INIT, MODE_CHANGE };
  Mode: enum { RAW, RETRY };
  Phase: enum { DOWN, INITIALIZING, ACTIVE };
  NakState: enum { NAK_NONE, NAK_DUE, NAK_SENT };

  Token: record
    flit_class: Class;
    tag: Tag;
  end;

  Header1: record
    ack: Seq;
    nak: boolean;
    credit_class: Class;
    credit_count: Count;
  end;

  -- a raw flit travels as one entry with raw set
  Half: record
    first: boolean;
    raw: boolean;
    crc_ok: boolean;
    kind: Kind;
    seq: Seq;
    token: Token;
    mode: Mode;
    requested: boolean;
    fresh: boolean;
    xnum: XNum;
    far_xnum: XNum;
    received: boolean;
    complete: boolean;
    drained: boolean;
    h1: Header1;
  end;

  Channel: record
    count: HalfCount;
    half: array [HalfSlot] of Half;
  end;

  Entry: record
    token: Token;
    committed: boolean;
  end;

  Queue: record
    count: PoolCount;
    entry: array [Slot] of Entry;
  end;

  Adapter: record
    phase: Phase;
    mode: Mode;
    pending: boolean;
    pending_mode: Mode;
    writer: boolean;
    requested: boolean;
    fresh: boolean;
    mode_flit_due: boolean;
    drained_sent: boolean;
    far_drained: boolean;
    retrain: boolean;
    mismatch: boolean;
    xnum: XNum;
    far_xnum: XNum;
    far_xnum_valid: boolean;
    final_due: boolean;
    answer_due: boolean;
    raw_filter: boolean;
    raw_sent: boolean;
    ingress_valid: boolean;
    ingress: Token;
    seq_next: Seq;
    rb_count: RbCount;
    rb: array [RbSlot] of Token;
    rb_h1: array [RbSlot] of Header1;
    replaying: boolean;
    replay_index: RbCount;
    far_seen: array [Class] of Count;
    link_credit: array [Class] of PoolCount;
    credit_turn: Class;
    expected: Seq;
    first_present: boolean;
    framing_lost: boolean;
    first_passed: boolean;
    first_kind: Kind;
    first_accepted: boolean;
    first_class: Class;
    queue: array [Class] of Queue;
    delivered: array [Class] of Count;
    nak: NakState;
    north_busy: boolean;
    north_class: Class;
    north_aborted: boolean;
    north_credit: array [Class] of boolean;
    unsent_ack: boolean;
    unsent_count: array [Class] of boolean;
  end;

var
  adapter: array [Side] of Adapter;
  channel: array [Side] of Channel;
  link_up: boolean;
  faults_left: 0..FAULTS;
  resets_left: 0..RESETS;
  writes_left: 0..MODE_WRITES;
  stalls_left: 0..1;
  side1_left: 0..SIDE1_FLITS;
  stalled: array [Side] of array [Class] of boolean;

  -- flit bookkeeping, indexed by the sending end
  source_tag: array [Side] of array [Class] of Tag;
  expect_tag: array [Side] of array [Class] of Tag;
  orphan: array [Side] of array [Class] of array [Tag] of boolean;
  far_restarted: array [Side] of boolean;

-- common procedures

function other(e: Side): Side;
  var result: Side;
begin
  for f: Side do
    if f != e then
      result := f;
    end;
  end;
  return result;
end;

function pool(c: Class): PoolCount;
begin
  if c = 0 then
    return POOL_0;
  else
    return POOL_1;
  end;
end;

function seq_add(a: Seq; b: 0..SEQ_MOD): Seq;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: Seq; b: Seq): Seq;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function make_token(c: Class; t: Tag): Token;
  var token: Token;
begin
  token.flit_class := c;
  token.tag := t;
  return token;
end;

function drained(e: Side): boolean;
begin
  return !adapter[e].ingress_valid & adapter[e].rb_count = 0;
end;

function queues_empty(e: Side): boolean;
begin
  for c: Class do
    if adapter[e].queue[c].count > 0 then
      return false;
    end;
  end;
  return true;
end;

function held(e: Side; c: Class): PoolCount;
begin
  if adapter[e].ingress_valid & adapter[e].ingress.flit_class = c then
    return 1;
  end;
  return 0;
end;

-- flit bookkeeping

function in_window(d: Side; c: Class; t: Tag): boolean;
begin
  return (t + TAGS - expect_tag[d][c]) % TAGS < (source_tag[d][c] + TAGS - expect_tag[d][c]) % TAGS;
end;

function sender_copies(d: Side; token: Token): 0..3;
  var n: 0..3;
begin
  n := 0;
  if adapter[d].ingress_valid & adapter[d].ingress = token then
    n := n + 1;
  end;
  for i: RbSlot do
    if i < adapter[d].rb_count & adapter[d].rb[i] = token then
      n := n + 1;
    end;
  end;
  return n;
end;

function queue_copies(d: Side; token: Token; committed_only: boolean): 0..MAX_POOL;
  var n: 0..MAX_POOL;
begin
  n := 0;
  alias q: adapter[other(d)].queue[token.flit_class] do
    for s: Slot do
      if s < q.count & q.entry[s].token = token & (q.entry[s].committed | !committed_only) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_channel(d: Side; token: Token): boolean;
begin
  for i: HalfSlot do
    alias h: channel[d].half[i] do
      if i < channel[d].count & h.first & (h.raw | h.kind = DATA) & h.token = token then
        return true;
      end;
    end;
  end;
  return false;
end;

function present(d: Side; token: Token): boolean;
begin
  return sender_copies(d, token) > 0 | queue_copies(d, token, false) > 0 | in_channel(d, token);
end;

function in_play(d: Side; c: Class): 0..TAGS;
  var n: 0..TAGS;
  var t: Tag;
begin
  n := 0;
  t := expect_tag[d][c];
  while t != source_tag[d][c] do
    if present(d, make_token(c, t)) then
      n := n + 1;
    end;
    t := (t + 1) % TAGS;
  end;
  return n;
end;

-- a flit whose owner discarded it and of which no copy is left is gone for good
procedure settle(d: Side; c: Class);
begin
  while expect_tag[d][c] != source_tag[d][c] & orphan[d][c][expect_tag[d][c]] & !present(d, make_token(c, expect_tag[d][c])) do
    orphan[d][c][expect_tag[d][c]] := false;
    expect_tag[d][c] := (expect_tag[d][c] + 1) % TAGS;
  end;
end;

function shifted(t: Tag; shift: Tag): Tag;
begin
  return (t + TAGS - shift) % TAGS;
end;

-- tags only matter relative to the next one expected, so count them from it
procedure renumber(d: Side; c: Class);
  var shift: Tag;
  var flags: array [Tag] of boolean;
  var f: Side;
begin
  shift := expect_tag[d][c];
  if shift = 0 then
    return;
  end;
  f := other(d);
  alias a: adapter[d] do
    if a.ingress_valid & a.ingress.flit_class = c then
      a.ingress.tag := shifted(a.ingress.tag, shift);
    end;
    for i: RbSlot do
      if i < a.rb_count & a.rb[i].flit_class = c then
        a.rb[i].tag := shifted(a.rb[i].tag, shift);
      end;
    end;
  end;
  for i: HalfSlot do
    alias h: channel[d].half[i] do
      if i < channel[d].count & h.first & (h.raw | h.kind = DATA) & h.token.flit_class = c then
        h.token.tag := shifted(h.token.tag, shift);
      end;
    end;
  end;
  alias q: adapter[f].queue[c] do
    for s: Slot do
      if s < q.count then
        q.entry[s].token.tag := shifted(q.entry[s].token.tag, shift);
      end;
    end;
  end;
  for t: Tag do
    flags[shifted(t, shift)] := orphan[d][c][t];
  end;
  for t: Tag do
    orphan[d][c][t] := flags[t];
  end;
  source_tag[d][c] := shifted(source_tag[d][c], shift);
  expect_tag[d][c] := 0;
end;

procedure settle_all();
begin
  for d: Side do
    for c: Class do
      settle(d, c);
      renumber(d, c);
    end;
  end;
end;

procedure disown(d: Side; token: Token);
begin
  if in_window(d, token.flit_class, token.tag) then
    orphan[d][token.flit_class][token.tag] := true;
  end;
end;

procedure check_delivery(d: Side; token: Token);
begin
  settle(d, token.flit_class);
  if token.tag != expect_tag[d][token.flit_class] then
    error "flit delivered north out of order or twice";
  end;
  orphan[d][token.flit_class][token.tag] := false;
  expect_tag[d][token.flit_class] := (token.tag + 1) % TAGS;
end;

-- channels

function room(e: Side; n: 1..2): boolean;
begin
  return channel[e].count + n <= CHANNEL_HALVES;
end;

procedure push(e: Side; h: Half);
begin
  if channel[e].count = CHANNEL_HALVES then
    error "channel overflow";
  end;
  channel[e].half[channel[e].count] := h;
  channel[e].count := channel[e].count + 1;
end;

function pop(e: Side): Half;
  var h: Half;
begin
  h := channel[e].half[0];
  for i: HalfSlot do
    if i + 1 < channel[e].count then
      channel[e].half[i] := channel[e].half[i + 1];
    end;
  end;
  channel[e].count := channel[e].count - 1;
  undefine channel[e].half[channel[e].count];
  return h;
end;

procedure flush_channels();
  var h: Half;
begin
  for e: Side do
    while channel[e].count > 0 do
      h := pop(e);
      if h.raw then
        disown(e, h.token);
      end;
    end;
  end;
end;

-- transmit side

function current_h1(e: Side): Header1;
  var h1: Header1;
begin
  alias a: adapter[e] do
    h1.ack := seq_diff(a.expected, 1);
    h1.nak := a.nak = NAK_DUE;
    h1.credit_class := a.credit_turn;
    h1.credit_count := a.delivered[a.credit_turn];
  end;
  return h1;
end;

-- side effects of an H1 leaving
procedure h1_sent(e: Side; h1: Header1);
begin
  alias a: adapter[e] do
    if h1.nak & a.nak = NAK_DUE then
      a.nak := NAK_SENT;
    end;
    if !KEEPALIVE_IDLE then
      a.unsent_ack := false;
      a.unsent_count[h1.credit_class] := false;
    end;
    if DATA_FROM_BOTH | SIDE1_FLITS > 0 | e = 1 then
      a.credit_turn := (a.credit_turn + 1) % CLASSES;
    end;
  end;
end;

procedure send_flit(e: Side; h0: Half; h1: Header1; with_h1: boolean);
  var second: Half;
begin
  undefine second;
  second.first := false;
  second.raw := false;
  second.crc_ok := true;
  if with_h1 then
    second.h1 := h1;
  end;
  push(e, h0);
  push(e, second);
end;

function first_half(k: Kind): Half;
  var h: Half;
begin
  undefine h;
  h.first := true;
  h.raw := false;
  h.crc_ok := true;
  h.kind := k;
  return h;
end;

procedure send_init(e: Side);
  var h: Half;
  var h1: Header1;
begin
  alias a: adapter[e] do
    h := first_half(INIT);
    h.mode := a.mode;
    h.requested := a.requested;
    h.fresh := a.fresh;
    h.xnum := a.xnum;
    h.received := a.phase = ACTIVE | (a.far_xnum_valid & queues_empty(e));
    if h.received then
      h.far_xnum := a.far_xnum;
    end;
    h.complete := a.phase = ACTIVE;
    undefine h1;
    send_flit(e, h, h1, false);
  end;
end;

procedure send_data(e: Side; seq: Seq; token: Token; h1: Header1);
  var h: Half;
begin
  h := first_half(DATA);
  h.seq := seq;
  h.token := token;
  send_flit(e, h, h1, true);
  h1_sent(e, h1);
end;

-- receive side

procedure request_nak(e: Side);
begin
  alias a: adapter[e] do
    if a.phase = ACTIVE & a.mode = RETRY & a.nak = NAK_NONE then
      a.nak := NAK_DUE;
    end;
  end;
end;

procedure drop_tentative(e: Side);
begin
  alias a: adapter[e] do
    alias q: a.queue[a.first_class] do
      if q.count = 0 | q.entry[q.count - 1].committed then
        error "no tentative entry to drop";
      end;
      if q.count = 1 & a.north_busy & a.north_class = a.first_class then
        a.north_aborted := true;
      end;
      q.count := q.count - 1;
      undefine q.entry[q.count];
    end;
    a.first_accepted := false;
  end;
end;

procedure clear_first(e: Side);
begin
  alias a: adapter[e] do
    a.first_present := false;
    undefine a.first_passed;
    undefine a.first_kind;
    undefine a.first_accepted;
    undefine a.first_class;
  end;
end;

procedure free_acked(e: Side; count: RbCount);
begin
  alias a: adapter[e] do
    for i: RbSlot do
      if i + count < a.rb_count then
        a.rb[i] := a.rb[i + count];
        a.rb_h1[i] := a.rb_h1[i + count];
      end;
    end;
    a.rb_count := a.rb_count - count;
    for i: RbSlot do
      if i >= a.rb_count then
        undefine a.rb[i];
        undefine a.rb_h1[i];
      end;
    end;
    if a.replaying then
      if a.replay_index > count then
        a.replay_index := a.replay_index - count;
      else
        a.replay_index := 0;
      end;
      if a.replay_index >= a.rb_count then
        a.replaying := false;
        a.replay_index := 0;
      end;
    end;
  end;
end;

procedure take_h1(e: Side; h1: Header1);
  var oldest: Seq;
  var offset: Seq;
  var delta: Count;
begin
  alias a: adapter[e] do
    oldest := seq_diff(a.seq_next, a.rb_count);
    offset := seq_diff(h1.ack, oldest);
    if a.rb_count > 0 & offset < a.rb_count then
      free_acked(e, offset + 1);
    end;
    if h1.nak then
      oldest := seq_diff(a.seq_next, a.rb_count);
      if seq_add(h1.ack, 1) = oldest & a.rb_count > 0 then
        a.replaying := true;
        a.replay_index := 0;
      elsif seq_add(h1.ack, 1) != a.seq_next then
        error "NAK names a flit outside the window";
      end;
    end;
    delta := (h1.credit_count + COUNT_MOD - a.far_seen[h1.credit_class]) % COUNT_MOD;
    if a.link_credit[h1.credit_class] + delta > pool(h1.credit_class) then
      error "credit count passes the pool";
    end;
    a.link_credit[h1.credit_class] := a.link_credit[h1.credit_class] + delta;
    a.far_seen[h1.credit_class] := h1.credit_count;
  end;
end;

procedure become_active(e: Side; h: Half);
begin
  far_restarted[e] := false;
  alias a: adapter[e] do
    a.phase := ACTIVE;
    a.final_due := !(COMPLETE_BIT & h.complete);
    a.answer_due := false;
    a.fresh := false;
    if !(REQUESTED_UNTIL_APPLIED & a.pending) then
      a.requested := false;
    end;
    for c: Class do
      if a.mode = RETRY then
        a.link_credit[c] := a.link_credit[c] + (pool(c) - held(e, c));
      end;
      a.far_seen[c] := 0;
      if COUNT_FROM_ACTIVE then
        a.delivered[c] := 0;
      end;
    end;
    a.raw_filter := RAW_FILTER & a.mode = RAW;
    if a.pending & a.writer & a.mode = RETRY then
      a.mode_flit_due := true;
    end;
  end;
end;

procedure enter_init(e: Side);
begin
  alias a: adapter[e] do
    far_restarted[other(e)] := true;
    a.phase := INITIALIZING;
    a.mismatch := false;
    a.xnum := (a.xnum + 1) % XNUM_MOD;
    a.far_xnum_valid := false;
    undefine a.far_xnum;
    a.final_due := false;
    a.answer_due := false;
    a.raw_filter := false;
    a.raw_sent := false;
    a.mode_flit_due := false;
    a.drained_sent := false;
    a.far_drained := false;
    for i: RbSlot do
      if i < a.rb_count then
        disown(e, a.rb[i]);
      end;
      undefine a.rb[i];
      undefine a.rb_h1[i];
    end;
    a.rb_count := 0;
    a.replaying := false;
    a.replay_index := 0;
    a.seq_next := 0;
    for c: Class do
      a.link_credit[c] := 0;
      a.far_seen[c] := 0;
      if !COUNT_FROM_ACTIVE then
        a.delivered[c] := 0;
      end;
    end;
    a.credit_turn := 0;
    a.expected := 0;
    if a.first_present then
      if a.first_accepted then
        drop_tentative(e);
      end;
      a.first_passed := false;
    end;
    a.nak := NAK_NONE;
  end;
end;

procedure reset_adapter(e: Side);
begin
  alias a: adapter[e] do
    if a.ingress_valid then
      disown(e, a.ingress);
    end;
    for i: RbSlot do
      if i < a.rb_count then
        disown(e, a.rb[i]);
      end;
    end;
    for c: Class do
      for s: Slot do
        if s < a.queue[c].count then
          disown(other(e), a.queue[c].entry[s].token);
        end;
      end;
    end;
    a.phase := DOWN;
    a.mode := RETRY;
    a.pending := false;
    undefine a.pending_mode;
    a.writer := false;
    a.requested := false;
    a.fresh := true;
    a.mode_flit_due := false;
    a.drained_sent := false;
    a.far_drained := false;
    a.retrain := RETRAIN_AFTER_RESET & link_up;
    a.mismatch := false;
    a.xnum := 0;
    a.far_xnum_valid := false;
    undefine a.far_xnum;
    a.final_due := false;
    a.answer_due := false;
    a.raw_filter := false;
    a.raw_sent := false;
    a.ingress_valid := false;
    undefine a.ingress;
    a.seq_next := 0;
    a.rb_count := 0;
    undefine a.rb;
    undefine a.rb_h1;
    a.replaying := false;
    a.replay_index := 0;
    for c: Class do
      a.far_seen[c] := 0;
      a.delivered[c] := 0;
      a.queue[c].count := 0;
      undefine a.queue[c].entry;
      a.north_credit[c] := false;
    end;
    a.credit_turn := 0;
    a.expected := 0;
    clear_first(e);
    a.framing_lost := true;
    a.nak := NAK_NONE;
    a.north_busy := false;
    undefine a.north_class;
    undefine a.north_aborted;
    if !KEEPALIVE_IDLE then
      a.unsent_ack := false;
      for c: Class do
        a.unsent_count[c] := false;
      end;
    end;
  end;
end;

procedure link_down();
begin
  link_up := false;
  flush_channels();
  for e: Side do
    alias a: adapter[e] do
      a.phase := DOWN;
      a.retrain := false;
      if a.first_present then
        if a.first_accepted then
          drop_tentative(e);
        end;
        clear_first(e);
      end;
    end;
  end;
end;

-- mode agreement of the init exchange
procedure init_flit_in_init(e: Side; h: Half);
  var mine_wins: boolean;
  var theirs_wins: boolean;
begin
  alias a: adapter[e] do
    a.far_xnum := h.xnum;
    a.far_xnum_valid := true;
    if REQUESTED_UNTIL_APPLIED & h.mode = a.mode & !a.pending then
      a.requested := false;
    end;
    if h.mode != a.mode then
      theirs_wins := (h.requested & !a.requested) | (RESET_FOLLOWS & !h.requested & !a.requested & a.fresh & !h.fresh)
                     | (LOWER_MODE_WINS & h.requested & a.requested & h.mode = RAW);
      mine_wins := (a.requested & !h.requested) | (RESET_FOLLOWS & !h.requested & !a.requested & h.fresh & !a.fresh)
                   | (LOWER_MODE_WINS & h.requested & a.requested & a.mode = RAW);
      if theirs_wins then
        a.mode := h.mode;
        a.fresh := false;
      elsif !mine_wins then
        a.mismatch := true;
      end;
    end;
    if !a.mismatch & h.mode = a.mode & h.received & h.far_xnum = a.xnum & (!OWN_RECEIVED | queues_empty(e)) then
      become_active(e, h);
    end;
  end;
end;

procedure init_flit_while_active(e: Side; h: Half);
begin
  alias a: adapter[e] do
    if EXCHANGE_NUMBERS & h.xnum = a.far_xnum then
      if (!h.complete | !COMPLETE_BIT) & !(RAW_ANSWERS_BEFORE_DATA & a.raw_sent) then
        if h.complete then
          error "an active end answers an init flit from an active end, so init flits circulate";
        end;
        a.answer_due := true;
      end;
    else
      if !far_restarted[e] then
        error "init flit still in flight taken as a far-end restart";
      end;
      enter_init(e);
      init_flit_in_init(e, h);
    end;
  end;
end;

procedure mode_flit_while_active(e: Side; h: Half);
begin
  alias a: adapter[e] do
    if h.mode = a.mode then
      error "mode flit requests the current mode";
    end;
    if !a.pending then
      a.pending := true;
      a.pending_mode := h.mode;
      a.writer := false;
      a.requested := true;
    elsif a.pending_mode != h.mode then
      error "conflicting mode requests";
    end;
    if h.drained then
      a.far_drained := true;
    end;
  end;
end;

procedure data_first_half(e: Side; h: Half);
  var behind: Seq;
begin
  alias a: adapter[e] do
    behind := seq_diff(a.expected, h.seq);
    if h.seq = a.expected then
      alias q: a.queue[h.token.flit_class] do
        if q.count >= pool(h.token.flit_class) then
          error "class queue overflow";
        end;
        q.entry[q.count].token := h.token;
        q.entry[q.count].committed := false;
        q.count := q.count + 1;
      end;
      a.first_accepted := true;
      a.first_class := h.token.flit_class;
    elsif behind >= 1 & behind <= SEQ_MOD / 2 then
      -- duplicate from a replay
    else
      request_nak(e);
    end;
  end;
end;

procedure receive_raw(e: Side; h: Half);
begin
  alias a: adapter[e] do
    if a.phase = ACTIVE & a.mode = RAW then
      a.raw_filter := false;
      alias q: a.queue[h.token.flit_class] do
        if q.count >= pool(h.token.flit_class) then
          error "raw flit finds its class queue full";
        end;
        q.entry[q.count].token := h.token;
        q.entry[q.count].committed := true;
        q.count := q.count + 1;
      end;
    elsif a.phase = ACTIVE & a.mode = RETRY then
      error "raw flit reaches an active retry-mode receiver";
    else
      disown(other(e), h.token);
    end;
  end;
end;

procedure receive(e: Side; h: Half);
begin
  alias a: adapter[e] do
    if h.raw then
      receive_raw(e, h);
      return;
    end;
    -- a raw receiver past its filter takes every link flit as data
    if a.phase = ACTIVE & a.mode = RAW & (!a.raw_filter | !h.crc_ok | (h.first & h.kind != INIT)) then
      error "link flit delivered north as raw data";
    end;
    if h.first then
      if a.first_present then
        error "first half arrives while a second half is awaited";
      end;
      a.first_present := true;
      a.framing_lost := false;
      a.first_passed := h.crc_ok & a.phase != DOWN;
      a.first_kind := h.kind;
      a.first_accepted := false;
      if !h.crc_ok then
        request_nak(e);
        return;
      end;
      if a.phase = DOWN then
        return;
      end;
      if a.phase = INITIALIZING then
        if h.kind = INIT then
          init_flit_in_init(e, h);
        end;
      elsif a.mode = RAW then
        init_flit_while_active(e, h);
      else
        switch h.kind
        case DATA:
          data_first_half(e, h);
        case IDLE:
        case MODE_CHANGE:
          mode_flit_while_active(e, h);
        case INIT:
          init_flit_while_active(e, h);
        end;
      end;
    else
      if !a.first_present then
        if !a.framing_lost then
          error "second half without its first half";
        end;
        return;
      end;
      if a.first_accepted then
        if h.crc_ok then
          alias q: a.queue[a.first_class] do
            q.entry[q.count - 1].committed := true;
          end;
          a.expected := seq_add(a.expected, 1);
          a.nak := NAK_NONE;
          if !KEEPALIVE_IDLE then
            a.unsent_ack := true;
          end;
        else
          drop_tentative(e);
        end;
      end;
      if !h.crc_ok then
        request_nak(e);
      elsif a.first_passed & a.phase = ACTIVE & a.mode = RETRY & a.first_kind != INIT then
        take_h1(e, h.h1);
      end;
      clear_first(e);
    end;
  end;
end;

procedure finish_north(e: Side);
begin
  alias a: adapter[e] do
    if !a.north_aborted then
      alias q: a.queue[a.north_class] do
        check_delivery(other(e), q.entry[0].token);
        for s: Slot do
          if s + 1 < q.count then
            q.entry[s] := q.entry[s + 1];
          end;
        end;
        q.count := q.count - 1;
        undefine q.entry[q.count];
      end;
      if a.mode = RETRY then
        a.delivered[a.north_class] := (a.delivered[a.north_class] + 1) % COUNT_MOD;
        if !KEEPALIVE_IDLE then
          a.unsent_count[a.north_class] := true;
        end;
      end;
    end;
    a.north_busy := false;
    undefine a.north_class;
    undefine a.north_aborted;
  end;
  settle_all();
end;

-- start

startstate
begin
  for e: Side do
    for c: Class do
      source_tag[e][c] := 0;
      expect_tag[e][c] := 0;
      for t: Tag do
        orphan[e][c][t] := false;
      end;
      stalled[e][c] := false;
    end;
    far_restarted[e] := false;
  end;
  undefine channel;
  for e: Side do
    channel[e].count := 0;
  end;
  link_up := false;
  faults_left := FAULTS;
  resets_left := RESETS;
  writes_left := MODE_WRITES;
  stalls_left := 1;
  side1_left := SIDE1_FLITS;
  undefine adapter;
  for e: Side do
    for c: Class do
      adapter[e].link_credit[c] := 0;
      adapter[e].queue[c].count := 0;
    end;
    adapter[e].ingress_valid := false;
    adapter[e].rb_count := 0;
    reset_adapter(e);
  end;
end;

-- protocol layers and software

ruleset e: Side; c: Class do
  rule "offer a flit"
    (DATA_FROM_BOTH | e = 0 | side1_left > 0) & !adapter[e].ingress_valid & !adapter[e].pending
    & (adapter[e].mode = RETRY -> adapter[e].link_credit[c] > 0)
    & (adapter[e].mode = RAW -> (source_tag[e][c] + TAGS - expect_tag[e][c]) % TAGS < pool(c))
  ==>
  begin
    if (source_tag[e][c] + 1) % TAGS = expect_tag[e][c] then
      error "tag space too small";
    end;
    if !DATA_FROM_BOTH & e = 1 then
      side1_left := side1_left - 1;
    end;
    adapter[e].ingress_valid := true;
    adapter[e].ingress := make_token(c, source_tag[e][c]);
    source_tag[e][c] := (source_tag[e][c] + 1) % TAGS;
    if adapter[e].mode = RETRY then
      adapter[e].link_credit[c] := adapter[e].link_credit[c] - 1;
    end;
  end;

  rule "return a north credit"
    !adapter[e].north_credit[c] & !stalled[e][c]
  ==>
  begin
    adapter[e].north_credit[c] := true;
  end;

  rule "withhold north credits for good"
    (CLASSES > 1 | STALL_ANYTIME) & stalls_left > 0 & (WITHHOLD_EVERY_CLASS | c = 0)
    & (STALL_ANYTIME
       | (resets_left = 0 & writes_left = 0
          & forall f: Side do adapter[f].phase = ACTIVE & !adapter[f].pending & !adapter[f].retrain end))
  ==>
  begin
    stalls_left := 0;
    stalled[e][c] := true;
  end;

  -- with WITHHOLD_EVERY_CLASS off, only class 0 ever waits for a north credit
  rule "start north"
    !adapter[e].north_busy & adapter[e].queue[c].count > 0 & adapter[e].north_credit[c]
  ==>
  begin
    adapter[e].north_busy := true;
    adapter[e].north_class := c;
    adapter[e].north_aborted := false;
    if WITHHOLD_EVERY_CLASS | c = 0 then
      adapter[e].north_credit[c] := false;
    end;
    if adapter[e].queue[c].entry[0].committed then
      finish_north(e);
    end;
  end;
end;

ruleset e: Side do
  rule "write mode"
    writes_left > 0 & adapter[e].phase != DOWN & !adapter[e].pending
  ==>
  begin
    writes_left := writes_left - 1;
    alias a: adapter[e] do
      a.pending := true;
      if a.mode = RAW then
        a.pending_mode := RETRY;
      else
        a.pending_mode := RAW;
        a.mode_flit_due := true;
      end;
      a.writer := true;
      a.requested := true;
      a.fresh := false;
      if a.phase = INITIALIZING then
        a.mode_flit_due := false;
        a.retrain := true;
      end;
    end;
  end;

  rule "reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    reset_adapter(e);
    settle_all();
  end;

  rule "end north"
    adapter[e].north_busy
    & (adapter[e].north_aborted | adapter[e].queue[adapter[e].north_class].entry[0].committed)
  ==>
  begin
    finish_north(e);
  end;

  -- link control

  rule "enter init"
    adapter[e].phase = DOWN & link_up & !adapter[e].retrain
  ==>
  begin
    alias a: adapter[e] do
      if a.pending then
        a.mode := a.pending_mode;
        a.pending := false;
        undefine a.pending_mode;
        a.writer := false;
      end;
    end;
    enter_init(e);
    settle_all();
  end;

  -- the 4096-cycle time-out outlasts any exchange that is not held up by a loss or by
  -- class queues that wait for north credits, so it is offered only then
  rule "exchange timeout"
    EXCHANGE_TIMEOUT & adapter[e].phase = INITIALIZING & link_up & !adapter[e].retrain & !adapter[e].mismatch
    & (faults_left < FAULTS | !queues_empty(e) | !queues_empty(other(e)))
  ==>
  begin
    adapter[e].retrain := true;
  end;

  rule "raw writer retrains"
    adapter[e].phase = ACTIVE & adapter[e].mode = RAW & adapter[e].pending & adapter[e].writer
    & !adapter[e].ingress_valid & !adapter[e].retrain
  ==>
  begin
    adapter[e].retrain := true;
  end;

  rule "retry writer retrains"
    adapter[e].phase = ACTIVE & adapter[e].mode = RETRY & adapter[e].pending & adapter[e].writer
    & drained(e) & (adapter[e].far_drained | !DRAINED_HANDSHAKE) & !adapter[e].retrain
  ==>
  begin
    if adapter[other(e)].phase = ACTIVE & !drained(other(e)) then
      error "mode change retrains while the far end still holds flits";
    end;
    adapter[e].retrain := true;
  end;

  -- both timers run far longer than a round trip, so they fire only with nothing in flight
  rule "replay timer"
    faults_left < FAULTS & channel[e].count = 0 & channel[other(e)].count = 0 & adapter[e].phase = ACTIVE & adapter[e].mode = RETRY & adapter[e].rb_count > 0 & !adapter[e].replaying
  ==>
  begin
    adapter[e].replaying := true;
    adapter[e].replay_index := 0;
  end;

  rule "nak timer"
    adapter[e].nak = NAK_SENT & channel[e].count = 0 & channel[other(e)].count = 0
  ==>
  begin
    adapter[e].nak := NAK_DUE;
  end;

  -- framer

  rule "send init flit"
    adapter[e].phase = INITIALIZING & room(e, 2)
  ==>
  begin
    send_init(e);
  end;

  rule "send final init flit"
    adapter[e].phase = ACTIVE & adapter[e].final_due & room(e, 2)
  ==>
  begin
    send_init(e);
    adapter[e].final_due := false;
  end;

  rule "send init answer"
    adapter[e].phase = ACTIVE & !adapter[e].final_due & adapter[e].answer_due & room(e, 2)
  ==>
  begin
    send_init(e);
    adapter[e].answer_due := false;
  end;

  rule "send mode flit"
    adapter[e].phase = ACTIVE & adapter[e].mode = RETRY & !adapter[e].final_due & adapter[e].pending
    & (adapter[e].writer | drained(e))
    & (adapter[e].mode_flit_due | (drained(e) & !adapter[e].drained_sent) | channel[e].count = 0)
    & room(e, 2)
  ==>
  var h: Half;
  var h1: Header1;
  begin
    h := first_half(MODE_CHANGE);
    h.mode := adapter[e].pending_mode;
    h.drained := drained(e);
    h1 := current_h1(e);
    send_flit(e, h, h1, true);
    h1_sent(e, h1);
    adapter[e].mode_flit_due := false;
    adapter[e].drained_sent := h.drained;
  end;

  rule "send replayed flit"
    adapter[e].phase = ACTIVE & adapter[e].mode = RETRY & !adapter[e].final_due & adapter[e].replaying & room(e, 2)
  ==>
  var h1: Header1;
  begin
    alias a: adapter[e] do
      if FRESH_H1 then
        h1 := current_h1(e);
      else
        h1 := a.rb_h1[a.replay_index];
      end;
      send_data(e, seq_add(seq_diff(a.seq_next, a.rb_count), a.replay_index), a.rb[a.replay_index], h1);
      a.replay_index := a.replay_index + 1;
      if a.replay_index = a.rb_count then
        a.replaying := false;
        a.replay_index := 0;
      end;
    end;
  end;

  rule "send new flit"
    adapter[e].phase = ACTIVE & adapter[e].mode = RETRY & !adapter[e].final_due & !adapter[e].replaying
    & adapter[e].ingress_valid & adapter[e].rb_count < WINDOW & room(e, 2)
  ==>
  var h1: Header1;
  begin
    alias a: adapter[e] do
      h1 := current_h1(e);
      a.rb[a.rb_count] := a.ingress;
      if !FRESH_H1 then
        a.rb_h1[a.rb_count] := h1;
      end;
      a.rb_count := a.rb_count + 1;
      send_data(e, a.seq_next, a.ingress, h1);
      a.seq_next := seq_add(a.seq_next, 1);
      a.ingress_valid := false;
      undefine a.ingress;
    end;
  end;

  rule "send idle flit"
    adapter[e].phase = ACTIVE & adapter[e].mode = RETRY & !adapter[e].final_due & !adapter[e].answer_due
    & !adapter[e].replaying & !adapter[e].mode_flit_due
    & !(adapter[e].ingress_valid & adapter[e].rb_count < WINDOW)
    & (KEEPALIVE_IDLE | adapter[e].unsent_ack | exists c: Class do adapter[e].unsent_count[c] end)
    & channel[e].count = 0
  ==>
  var h1: Header1;
  begin
    h1 := current_h1(e);
    send_flit(e, first_half(IDLE), h1, true);
    h1_sent(e, h1);
  end;

  rule "send raw flit"
    adapter[e].phase = ACTIVE & adapter[e].mode = RAW & !adapter[e].final_due & adapter[e].ingress_valid & room(e, 1)
    & !(RAW_ANSWERS_BEFORE_DATA & adapter[e].answer_due)
  ==>
  var h: Half;
  begin
    undefine h;
    h.first := true;
    h.raw := true;
    h.crc_ok := true;
    h.token := adapter[e].ingress;
    push(e, h);
    disown(e, h.token);
    adapter[e].raw_sent := true;
    adapter[e].ingress_valid := false;
    undefine adapter[e].ingress;
  end;

  -- channel from the far end

  rule "receive half"
    channel[other(e)].count > 0
  ==>
  begin
    receive(e, pop(other(e)));
    settle_all();
  end;

  rule "receive corrupted half"
    faults_left > 0 & channel[other(e)].count > 0 & !channel[other(e)].half[0].raw
  ==>
  var h: Half;
  begin
    faults_left := faults_left - 1;
    h := pop(other(e));
    h.crc_ok := false;
    receive(e, h);
    settle_all();
  end;

  -- a half lost inside a link flit arrives as a failed half, so only whole link flits vanish
  rule "drop link flit"
    faults_left > 0 & channel[other(e)].count >= 2 & channel[other(e)].half[0].first & !channel[other(e)].half[0].raw
  ==>
  var h: Half;
  begin
    faults_left := faults_left - 1;
    h := pop(other(e));
    h := pop(other(e));
    settle_all();
  end;
end;

-- PHY

rule "link falls"
  link_up & exists e: Side do adapter[e].retrain end
==>
begin
  link_down();
  settle_all();
end;

rule "link rises"
  !link_up & forall e: Side do !adapter[e].retrain end
==>
begin
  link_up := true;
end;

-- safety

-- every flit is in exactly one place, and credits with queued flits never exceed the pool
function ledger_ok(d: Side): boolean;
  var f: Side;
  var t: Tag;
  var token: Token;
  var senders: 0..3;
  var queued: 0..MAX_POOL;
  var committed: 0..MAX_POOL;
  var live: 0..TAGS;
begin
  f := other(d);
  if adapter[d].ingress_valid then
    if !in_window(d, adapter[d].ingress.flit_class, adapter[d].ingress.tag) then
      return false;
    end;
  end;
  for c: Class do
    alias q: adapter[f].queue[c] do
      for s: Slot do
        if s < q.count then
          if !in_window(d, c, q.entry[s].token.tag) then
            return false;
          end;
        end;
      end;
      live := 0;
      t := expect_tag[d][c];
      while t != source_tag[d][c] do
        token := make_token(c, t);
        senders := sender_copies(d, token);
        queued := 0;
        committed := 0;
        for s: Slot do
          if s < q.count & q.entry[s].token.tag = t then
            queued := queued + 1;
            if q.entry[s].committed then
              committed := committed + 1;
            end;
          end;
        end;
        if senders > 1 | queued > 1 then
          return false;
        end;
        if queued > 0 & adapter[d].ingress_valid & adapter[d].ingress = token then
          return false;
        end;
        if !orphan[d][c][t] & senders = 0 & committed = 0 then
          return false;
        end;
        if senders > 0 | queued > 0 | in_channel(d, token) then
          live := live + 1;
        end;
        t := (t + 1) % TAGS;
      end;
    end;
    if adapter[d].link_credit[c] + live > pool(c) then
      return false;
    end;
  end;
  return true;
end;

invariant "every flit is in exactly one place, and credits cover the class queues"
  forall d: Side do ledger_ok(d) end;

-- liveness, an AG EF property

function settled(): boolean;
begin
  for e: Side do
    alias a: adapter[e] do
      if a.phase != ACTIVE | a.answer_due | a.final_due | a.pending then
        return false;
      end;
      for i: HalfSlot do
        if i < channel[e].count & channel[e].half[i].first & !channel[e].half[i].raw & channel[e].half[i].kind = INIT then
          return false;
        end;
      end;
      for c: Class do
        if !stalled[other(e)][c] then
          if in_play(e, c) > 0 | (a.mode = RETRY & a.link_credit[c] != pool(c)) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

liveness "the link settles with every flit delivered and every credit home" settled();
