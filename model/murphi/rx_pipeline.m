-- receive check pipeline in retry-68, cycle by cycle

const
  WINDOW: 2;
  SEQ_MOD: 4;
  FLIT_IDS: 4;
  QUEUE_FLITS: 5;
  POOL_FLITS: 2;
  INSTANCES: 4;
  FAULTS: 2;

  -- rule switches, true for the rules as they stand
  HALVES_IN_ORDER: true;
  RESUME_POINT: true;

type
  Seq: 0..SEQ_MOD-1;
  FlitId: 0..FLIT_IDS-1;
  Part: 0..2;
  PartCount: 0..3;
  BeatIndex: 0..7;
  Stage: 1..5;
  QueueCount: 0..QUEUE_FLITS;
  QueueSlot: 0..QUEUE_FLITS-1;
  RbCount: 0..WINDOW;
  RbSlot: 0..WINDOW-1;
  Start: enum { GAP, NEW_FLIT, NEXT_REPLAYED, IDLE_FLIT };
  Fate: enum { PENDING, ACCEPTED, DISCARDED };
  Instance: 0..INSTANCES-1;

  -- a link beat holds padding or one beat's worth of a 68-byte flit
  Content: record
    pad: boolean;
    flit: FlitId;
    part: Part;
  end;

  Layout: array [BeatIndex] of Content;

  -- a half is named by its link flit's instance bit and its index
  HalfRef: record
    instance: Instance;
    second: boolean;
  end;

  Beat: record
    valid: boolean;
    data: boolean;
    seq: Seq;
    index: BeatIndex;
    instance: Instance;
    content: Content;
    crc_ok: boolean;
    fate: Fate;
  end;

  Entry: record
    flit: FlitId;
    start_index: BeatIndex;
    start_instance: Instance;
    written: PartCount;
    half: array [Part] of HalfRef;
    pending: array [Part] of boolean;
    rejected: boolean;
  end;

var
  -- far transmitter
  oldest: Seq;
  next_seq: Seq;
  rb_count: RbCount;
  rb: array [RbSlot] of Layout;
  replay_index: RbCount;
  replaying: boolean;
  carry_valid: boolean;
  carry: Content;
  next_flit: FlitId;
  sending: boolean;
  send_data: boolean;
  send_seq: Seq;
  send_index: BeatIndex;
  send_layout: Layout;
  send_new: boolean;
  send_crc_ok: array [boolean] of boolean;
  send_has_flit: boolean;
  send_padding: boolean;
  instance: Instance;
  faults_left: 0..FAULTS;

  -- receive pipeline, registers 1 to 5
  stage: array [Stage] of Beat;

  -- receiver tables
  expected: Seq;
  resume_first: boolean;
  first_state: Fate;
  first_skipped: boolean;
  seq_candidate: boolean;
  current_instance: Instance;
  partial_valid: boolean;
  partial: Entry;
  saved_valid: boolean;
  saved: Entry;
  -- register 6, the extracted beat on its way to the queue or the bypass
  bypass_valid: boolean;
  bypass: Content;
  bypass_half: HalfRef;
  bypass_fate: Fate;
  bypass_start_index: BeatIndex;

  -- class queue behind register 7, and north output, register 8
  queue_count: QueueCount;
  queue: array [QueueSlot] of Entry;
  north_busy: boolean;
  north_sent: PartCount;
  north_aborted: boolean;
  north_credit: boolean;

  -- delivery bookkeeping
  expect_flit: FlitId;
  progress: boolean;

function seq_add(a: Seq; b: 0..SEQ_MOD): Seq;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: Seq; b: Seq): Seq;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function half_of(b: Beat): HalfRef;
  var h: HalfRef;
begin
  h.instance := b.instance;
  h.second := b.index >= 4;
  return h;
end;

-- far transmitter

function pad_beat(): Content;
  var c: Content;
begin
  undefine c;
  c.pad := true;
  return c;
end;

-- the packer places the next flit, or pads the rest of the link flit when none is held or
-- no credit is left; flit numbers count from the next one expected north, so next_flit is
-- the number of flits in play; a link flit always carries flit bytes
procedure place_beat(index: BeatIndex; pad: boolean);
  var c: Content;
begin
  if send_padding then
    c := pad_beat();
  elsif carry_valid then
    c := carry;
    if carry.part = 2 then
      carry_valid := false;
      undefine carry;
    else
      carry.part := carry.part + 1;
    end;
  elsif pad | next_flit >= POOL_FLITS then
    c := pad_beat();
    send_padding := true;
  else
    undefine c;
    c.pad := false;
    c.flit := next_flit;
    c.part := 0;
    carry_valid := true;
    carry := c;
    carry.part := 1;
    next_flit := (next_flit + 1) % FLIT_IDS;
  end;
  send_layout[index] := c;
  if !c.pad then
    send_has_flit := true;
  end;
end;

-- receiver

function in_queue(h: HalfRef; e: Entry): boolean;
begin
  for p: Part do
    if p < e.written & e.half[p] = h then
      return true;
    end;
  end;
  return false;
end;

-- a decided half settles the beats of it that are still in the pipeline and in the queue
procedure decide_half(h: HalfRef; accepted: boolean);
begin
  for s: Stage do
    if stage[s].valid & stage[s].data & stage[s].fate = PENDING & half_of(stage[s]) = h then
      if accepted then
        stage[s].fate := ACCEPTED;
      else
        stage[s].fate := DISCARDED;
      end;
    end;
  end;
  if bypass_valid & bypass_fate = PENDING & bypass_half = h then
    if accepted then
      bypass_fate := ACCEPTED;
    else
      bypass_fate := DISCARDED;
    end;
  end;
  for q: QueueSlot do
    if q < queue_count then
      for p: Part do
        if p < queue[q].written & queue[q].pending[p] & queue[q].half[p] = h then
          queue[q].pending[p] := false;
          if !accepted then
            queue[q].rejected := true;
          end;
        end;
      end;
    end;
  end;
  if partial_valid then
    for p: Part do
      if p < partial.written & partial.pending[p] & partial.half[p] = h then
        partial.pending[p] := false;
        if !accepted then
          partial.rejected := true;
        end;
      end;
    end;
  end;
end;

-- rejected flits leave the queue unless already on the north bus, and the unpacker
-- goes back to the partial flit as it stood after the last accepted half
procedure roll_back();
  var kept: QueueCount;
begin
  -- a flit still missing beats lost them with the half, so it is restarted from the saved copy
  for q: QueueSlot do
    if q < queue_count & queue[q].written < 3 then
      queue[q].rejected := true;
    end;
  end;
  kept := 0;
  for q: QueueSlot do
    if q < queue_count then
      if !queue[q].rejected | (q = 0 & north_busy) then
        queue[kept] := queue[q];
        kept := kept + 1;
      end;
    end;
  end;
  for q: QueueSlot do
    if q >= kept then
      undefine queue[q];
    end;
  end;
  queue_count := kept;
  if north_busy & queue[0].rejected then
    north_aborted := true;
  end;
  if RESUME_POINT & saved_valid then
    partial_valid := true;
    partial := saved;
    if queue_count = QUEUE_FLITS then
      error "class queue overflow";
    end;
    queue[queue_count] := saved;
    queue_count := queue_count + 1;
  else
    partial_valid := false;
    undefine partial;
  end;
end;

procedure save_partial();
begin
  saved_valid := partial_valid;
  if partial_valid then
    saved := partial;
  else
    undefine saved;
  end;
end;

-- register 3: sequence check on a first header, CRC compare on the last beat of a half
procedure check_stage();
  var h: HalfRef;
  var second_candidate: boolean;
begin
  alias b: stage[3] do
    if !b.valid | !b.data then
      return;
    end;
    h := half_of(b);
    if b.index = 0 then
      current_instance := b.instance;
      seq_candidate := b.seq = expected;
      first_skipped := seq_candidate & RESUME_POINT & resume_first;
      if seq_candidate then
        first_state := PENDING;
      else
        first_state := DISCARDED;
      end;
    end;
    if HALVES_IN_ORDER then
      second_candidate := first_state = ACCEPTED;
    else
      second_candidate := seq_candidate;
    end;
    -- beats of halves that cannot be accepted go no further
    if (b.index < 4 & (first_state = DISCARDED | first_skipped)) | (b.index >= 4 & !second_candidate) then
      b.fate := DISCARDED;
    end;
    if b.index = 3 & first_state = PENDING then
      if b.crc_ok then
        first_state := ACCEPTED;
        if !first_skipped then
          decide_half(h, true);
          resume_first := true;
          save_partial();
        end;
      else
        first_state := DISCARDED;
        decide_half(h, false);
        roll_back();
      end;
    end;
    if b.index = 7 & second_candidate then
      if b.crc_ok then
        decide_half(h, true);
        save_partial();
        if first_state = ACCEPTED then
          expected := seq_add(expected, 1);
          resume_first := false;
        end;
      else
        decide_half(h, false);
        roll_back();
      end;
    end;
  end;
end;

-- registers 5 to 6: the unpacker adds the beat to the partial flit; the saved copy follows
-- it over accepted beats only
procedure extract_stage();
begin
  bypass_valid := false;
  undefine bypass;
  undefine bypass_half;
  undefine bypass_fate;
  undefine bypass_start_index;
  alias b: stage[5] do
    if !b.valid | !b.data | b.fate = DISCARDED | b.content.pad then
      return;
    end;
    if b.content.part = 0 then
      if partial_valid then
        error "a flit starts while the unpacker holds a partial flit";
      end;
      partial_valid := true;
      undefine partial;
      partial.flit := b.content.flit;
      partial.start_index := b.index;
      partial.start_instance := b.instance;
      partial.written := 0;
      partial.rejected := false;
    elsif !partial_valid | partial.flit != b.content.flit | partial.written != b.content.part then
      error "a replay loses or repeats a byte of a flit";
    end;
    partial.half[partial.written] := half_of(b);
    partial.pending[partial.written] := b.fate = PENDING;
    partial.written := partial.written + 1;
    bypass_valid := true;
    bypass := b.content;
    bypass_half := half_of(b);
    bypass_fate := b.fate;
    bypass_start_index := partial.start_index;
    if b.content.part = 2 then
      partial_valid := false;
      undefine partial;
    end;
    if b.fate = ACCEPTED then
      save_partial();
    end;
  end;
end;

-- register 7: the beat joins its flit in the class queue
procedure write_stage();
begin
  if !bypass_valid then
    return;
  end;
  bypass_valid := false;
  if bypass.part = 0 then
    if queue_count = QUEUE_FLITS then
      error "class queue overflow";
    end;
    undefine queue[queue_count];
    queue[queue_count].flit := bypass.flit;
    queue[queue_count].start_index := bypass_start_index;
    queue[queue_count].start_instance := bypass_half.instance;
    queue[queue_count].written := 0;
    queue[queue_count].rejected := false;
    queue_count := queue_count + 1;
  end;
  alias e: queue[queue_count - 1] do
    if e.flit != bypass.flit | e.written != bypass.part then
      error "queue entry out of step with the unpacker";
    end;
    e.half[e.written] := bypass_half;
    e.pending[e.written] := bypass_fate = PENDING;
    e.written := e.written + 1;
  end;
  undefine bypass;
  undefine bypass_half;
  undefine bypass_fate;
  undefine bypass_start_index;
end;

-- a started flit presents one beat a cycle, so each later beat must already be no more than
-- one register behind the one before it
function beat_ready(e: Entry; p: Part): boolean;
begin
  if p < e.written then
    return true;
  end;
  if bypass_valid & bypass_fate != DISCARDED & bypass.flit = e.flit & bypass.part = p then
    return true;
  end;
  return p = 2 & stage[5].valid & stage[5].data & stage[5].fate != DISCARDED & !stage[5].content.pad
    & stage[5].content.flit = e.flit & stage[5].content.part = 2;
end;

function sure_to_follow(): boolean;
begin
  return beat_ready(queue[0], 1) & beat_ready(queue[0], 2);
end;

-- register 8: one north beat a cycle, decided on the halves known at the start of the cycle
procedure north_stage();
begin
  if !north_busy then
    if queue_count > 0 & north_credit & queue[0].written > 0 then
      if sure_to_follow() | queue[0].written = 3 then
        north_busy := true;
        north_sent := 0;
        north_aborted := queue[0].rejected;
        north_credit := false;
      end;
    end;
  end;
  if !north_busy then
    return;
  end;
  alias e: queue[0] do
    if e.rejected then
      north_aborted := true;
    end;
    if !north_aborted & north_sent >= e.written then
      error "north beat due before the unpacker has it";
    end;
    north_sent := north_sent + 1;
    if north_sent = 3 then
      if !north_aborted then
        for p: Part do
          if e.pending[p] then
            error "flit ends north without abort before its halves are accepted";
          end;
        end;
        if e.flit != expect_flit then
          error "flit delivered north out of order or twice";
        end;
        expect_flit := (expect_flit + 1) % FLIT_IDS;
        progress := !progress;
      end;
      for q: QueueSlot do
        if q + 1 < queue_count then
          queue[q] := queue[q + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      north_busy := false;
      north_sent := 0;
      north_aborted := false;
    end;
  end;
end;

-- flit numbers only matter relative to the next one expected north, so count them from it

function shifted(f: FlitId; shift: FlitId): FlitId;
begin
  return (f + FLIT_IDS - shift) % FLIT_IDS;
end;

procedure shift_content(var c: Content; shift: FlitId);
begin
  if !isundefined(c.pad) then
    if !c.pad then
      c.flit := shifted(c.flit, shift);
    end;
  end;
end;

procedure renumber();
  var shift: FlitId;
begin
  shift := expect_flit;
  if shift = 0 then
    return;
  end;
  for i: RbSlot do
    if i < rb_count then
      for j: BeatIndex do
        shift_content(rb[i][j], shift);
      end;
    end;
  end;
  if sending & send_data then
    for j: BeatIndex do
      shift_content(send_layout[j], shift);
    end;
  end;
  if carry_valid then
    carry.flit := shifted(carry.flit, shift);
  end;
  next_flit := shifted(next_flit, shift);
  for st: Stage do
    if stage[st].valid & stage[st].data then
      shift_content(stage[st].content, shift);
    end;
  end;
  if bypass_valid then
    shift_content(bypass, shift);
  end;
  if partial_valid then
    partial.flit := shifted(partial.flit, shift);
  end;
  if saved_valid then
    saved.flit := shifted(saved.flit, shift);
  end;
  for q: QueueSlot do
    if q < queue_count then
      queue[q].flit := shifted(queue[q].flit, shift);
    end;
  end;
  expect_flit := 0;
end;

-- one clock cycle

procedure clock(start: Start; pad: boolean; corrupt: boolean);
  var incoming: Beat;
  var slot: RbCount;
begin
  north_stage();
  write_stage();
  check_stage();
  extract_stage();
  for s: Stage do
    if s < 5 then
      stage[6 - s] := stage[5 - s];
    end;
  end;
  undefine incoming;
  incoming.valid := false;

  if !sending & start != GAP then
    sending := true;
    send_index := 0;
    send_new := false;
    send_has_flit := false;
    send_padding := false;
    if start = IDLE_FLIT then
      send_data := false;
    else
      send_data := true;
      instance := (instance + 1) % INSTANCES;
      if start = NEW_FLIT then
        send_seq := next_seq;
        send_new := true;
      else
        send_seq := seq_add(oldest, replay_index);
        send_layout := rb[replay_index];
        replay_index := replay_index + 1;
        if replay_index = rb_count then
          replaying := false;
          replay_index := 0;
        end;
      end;
    end;
  end;

  if sending then
    if send_index = 0 | send_index = 4 then
      send_crc_ok[send_index = 4] := !corrupt;
      if corrupt then
        faults_left := faults_left - 1;
      end;
    end;
    incoming.valid := true;
    incoming.data := send_data;
    incoming.index := send_index;
    incoming.instance := instance;
    incoming.crc_ok := send_crc_ok[send_index >= 4];
    if send_data then
      if send_new then
        place_beat(send_index, pad);
      end;
      incoming.seq := send_seq;
      incoming.content := send_layout[send_index];
      incoming.fate := PENDING;
    end;
    if send_index = 7 then
      sending := false;
      if send_new then
        if !send_has_flit then
          error "data link flit without flit bytes";
        end;
        rb[rb_count] := send_layout;
        rb_count := rb_count + 1;
        next_seq := seq_add(next_seq, 1);
      end;
      undefine send_layout;
      undefine send_seq;
      undefine send_data;
      undefine send_crc_ok;
      send_new := false;
      send_index := 0;
    else
      send_index := send_index + 1;
    end;
  end;
  stage[1] := incoming;
  renumber();
end;

startstate
begin
  oldest := 0;
  next_seq := 0;
  rb_count := 0;
  undefine rb;
  replay_index := 0;
  replaying := false;
  carry_valid := false;
  undefine carry;
  next_flit := 0;
  sending := false;
  undefine send_data;
  undefine send_seq;
  send_index := 0;
  undefine send_layout;
  send_new := false;
  undefine send_crc_ok;
  instance := 0;
  send_has_flit := false;
  send_padding := false;
  faults_left := FAULTS;
  for s: Stage do
    undefine stage[s];
    stage[s].valid := false;
  end;
  expected := 0;
  resume_first := false;
  first_state := DISCARDED;
  first_skipped := false;
  current_instance := 0;
  seq_candidate := false;
  partial_valid := false;
  undefine partial;
  saved_valid := false;
  undefine saved;
  bypass_valid := false;
  undefine bypass;
  undefine bypass_half;
  undefine bypass_fate;
  undefine bypass_start_index;
  queue_count := 0;
  undefine queue;
  north_busy := false;
  north_sent := 0;
  north_aborted := false;
  north_credit := false;
  expect_flit := 0;
  progress := false;
end;

-- choices of the far end in each cycle: a new link flit or a gap at a link flit boundary,
-- padding at a flit boundary of a new flit, and a corrupted half at its first beat
ruleset start: Start; pad: boolean; corrupt: boolean do
  rule "cycle"
    (sending -> start = GAP)
    & (start = NEW_FLIT -> !replaying & rb_count < WINDOW & (carry_valid | next_flit < POOL_FLITS))
    & (start = NEXT_REPLAYED -> replaying)
    & (pad -> sending & send_new & !send_padding & !carry_valid & send_has_flit & next_flit < POOL_FLITS)
    & (corrupt -> faults_left > 0 & ((sending & (send_index = 0 | send_index = 4)) | (!sending & start != GAP)))
  ==>
  begin
    clock(start, pad, corrupt);
  end;
end;

-- an acknowledgement reaches the far end; it only matters at the next link flit, so it is
-- taken between link flits, as is the start of a replay
rule "acknowledgement"
  !sending & rb_count > 0 & seq_diff(expected, oldest) > 0 & seq_diff(expected, oldest) <= rb_count
==>
begin
  for i: RbSlot do
    if i + 1 < rb_count then
      rb[i] := rb[i + 1];
    end;
  end;
  rb_count := rb_count - 1;
  undefine rb[rb_count];
  oldest := seq_add(oldest, 1);
  if replaying then
    if replay_index > 0 then
      replay_index := replay_index - 1;
    end;
    if replay_index >= rb_count then
      replaying := false;
      replay_index := 0;
    end;
  end;
end;

-- a NAK or the replay timer starts a replay from the oldest outstanding flit
rule "replay"
  !sending & rb_count > 0 & !replaying & faults_left < FAULTS
==>
begin
  replaying := true;
  replay_index := 0;
end;

rule "north credit"
  !north_credit
==>
begin
  north_credit := true;
end;

liveness "flits keep arriving" progress;
liveness "flits keep arriving, next" !progress;
