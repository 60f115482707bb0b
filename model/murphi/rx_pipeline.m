-- receive check pipeline in retry-68, cycle by cycle

const
  WINDOW: 2;
  SEQ_MOD: 4;
  FLIT_IDS: 4;
  POOL_FLITS: 2;
  FAULTS: 2;

  -- rule switches, true for the rules as they stand
  HALVES_IN_ORDER: true;
  RESUME_POINT: true;
  LAST_HALF_WAIT: true;

  QUEUE_BEATS: 3 * POOL_FLITS;

type
  Seq: 0..SEQ_MOD-1;
  FlitId: 0..FLIT_IDS-1;
  Part: 0..2;
  PartCount: 1..2;
  HalfEnds: 0..2;
  BeatIndex: 0..7;
  QueueCount: 0..QUEUE_BEATS;
  QueueSlot: 0..QUEUE_BEATS-1;
  FlitCount: 0..POOL_FLITS;
  RbCount: 0..WINDOW;
  RbSlot: 0..WINDOW-1;
  LinkStage: 1..2;
  StreamStage: 3..6;
  Start: enum { GAP, NEW_FLIT, NEXT_REPLAYED };

  -- a link beat holds padding or one beat's worth of a 68-byte flit
  Content: record
    pad: boolean;
    flit: FlitId;
    part: Part;
  end;

  Layout: array [BeatIndex] of Content;

  -- registers 1 and 2, with the sequence number on beat 0 and the CRC result on the last
  -- beat of each half
  LinkBeat: record
    valid: boolean;
    seq: Seq;
    index: BeatIndex;
    content: Content;
    crc_ok: boolean;
  end;

  -- registers 3 to 6 hold streamed beats only, and the decision on a half rides on its last
  -- beat
  StreamBeat: record
    valid: boolean;
    index: BeatIndex;
    content: Content;
    half_end: boolean;
    accept: boolean;
    ready: boolean;
    ends: HalfEnds;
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
  send_seq: Seq;
  send_index: BeatIndex;
  send_layout: Layout;
  send_new: boolean;
  send_has_flit: boolean;
  faults_left: 0..FAULTS;

  -- registers 1 to 6
  link: array [LinkStage] of LinkBeat;
  stream: array [StreamStage] of StreamBeat;

  -- checker
  expected: Seq;
  resume_half: boolean;
  seq_match: boolean;
  first_stream: boolean;
  first_ok: boolean;
  second_stream: boolean;

  -- unpacker stream state at register 4, and its copy after the last accepted half
  in_flit: boolean;
  flit: FlitId;
  parts: PartCount;
  flit_ready: boolean;
  saved_in_flit: boolean;
  saved_flit: FlitId;
  saved_parts: PartCount;

  -- class queue, entries counted from the oldest flit not yet delivered
  queue: array [QueueSlot] of Content;
  written: QueueCount;
  saved_written: QueueCount;
  ended: QueueCount;
  committed: QueueCount;
  ends_in_half: HalfEnds;

  -- north arbiter, registers 7 and 8
  north_credit: boolean;
  ready_count: FlitCount;
  committed_count: FlitCount;
  busy: boolean;
  current_part: PartCount;
  current_committed: boolean;
  current_doomed: boolean;
  output_valid: boolean;
  output_part: Part;
  output_content: Content;
  finish_committed: boolean;
  finish_doomed: boolean;
  copy_wrong: boolean;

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

function is_beat(c: Content; f: FlitId; p: Part): boolean;
begin
  if isundefined(c.pad) then
    return false;
  end;
  return !c.pad & c.flit = f & c.part = p;
end;

function ends_flit(c: Content): boolean;
begin
  if isundefined(c.pad) then
    return false;
  end;
  return !c.pad & c.part = 2;
end;

-- far transmitter

function pad_beat(): Content;
  var c: Content;
begin
  undefine c;
  c.pad := true;
  return c;
end;

-- The packer goes on with the flit it holds, or at a flit boundary places the next flit or
-- pads the beat. Flit numbers count from the next one expected north, so next_flit is the
-- number of flits in play.
procedure place_beat(index: BeatIndex; pad: boolean);
  var c: Content;
begin
  if carry_valid then
    c := carry;
    if carry.part = 2 then
      carry_valid := false;
      undefine carry;
    else
      carry.part := carry.part + 1;
    end;
  elsif pad | next_flit >= POOL_FLITS then
    c := pad_beat();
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

-- north side, registers 7 and 8

-- A read of the entry that register 6 writes in the same cycle takes the beat from the
-- bypass. Any other entry at or past the write pointer holds stale data.
function read_entry(slot: 0..QUEUE_BEATS): Content;
  var c: Content;
begin
  if slot < written then
    return queue[slot];
  end;
  if slot = written & stream[6].valid then
    return stream[6].content;
  end;
  undefine c;
  return c;
end;

function committed_in_flight(): boolean;
begin
  if busy then
    return current_committed;
  end;
  return output_valid & output_part = 2 & finish_committed;
end;

procedure north_stage(var delivered: boolean);
  var commit_half: boolean;
  var restore_half: boolean;
  var ready_now: boolean;
  var pending: HalfEnds;
  var commit_next: QueueCount;
  var finish_gets: boolean;
  var current_gets: boolean;
  var pick: boolean;
  var launch_committed: boolean;
  var committed_next: FlitCount;
  var beat: Content;
  var base: 0..3;
begin
  delivered := false;

  -- decisions and readiness at register 6
  alias d: stream[6] do
    commit_half := d.valid & d.half_end & d.accept;
    restore_half := d.valid & d.half_end & !d.accept;
    ready_now := d.valid & d.ready;
    pending := 0;
    commit_next := committed;
    if commit_half then
      pending := d.ends;
      commit_next := ended;
      if ends_flit(d.content) then
        commit_next := written + 1;
      end;
    end;
  end;

  -- register 8, where the last beat leaves with rx_abort unless an accepted half has
  -- committed its flit by this cycle
  if output_valid then
    if output_part = 2 then
      beat := read_entry(2);
    else
      beat := output_content;
    end;
    if output_part = 0 then
      copy_wrong := !is_beat(beat, expect_flit, 0);
    else
      copy_wrong := copy_wrong | !is_beat(beat, expect_flit, output_part);
    end;
    if output_part = 2 then
      finish_gets := !finish_committed & !finish_doomed & pending > 0;
      if finish_gets then
        pending := pending - 1;
      end;
      if finish_committed | finish_gets then
        if copy_wrong then
          error "whole flit delivered north with a wrong beat";
        end;
        if commit_next < 3 then
          error "flit ends north without abort before its halves are accepted";
        end;
        expect_flit := (expect_flit + 1) % FLIT_IDS;
        progress := !progress;
        delivered := true;
      elsif !finish_doomed & !restore_half then
        error "flit aborted although no half holding its bytes was rejected";
      end;
      undefine copy_wrong;
    end;
  end;

  -- commits of an accepted half go to the oldest flits of the class not yet committed
  current_gets := busy & !current_committed & !current_doomed & pending > 0;
  if current_gets then
    pending := pending - 1;
  end;
  pick := !busy & north_credit & (ready_count > 0 | ready_now);
  launch_committed := pick & (committed_count > 0 | pending > 0);
  if launch_committed then
    committed_next := committed_count + pending - 1;
  else
    committed_next := committed_count + pending;
  end;
  if restore_half then
    ready_count := committed_next;
  else
    if ready_now then
      ready_count := ready_count + 1;
    end;
    if pick then
      ready_count := ready_count - 1;
    end;
  end;
  committed_count := committed_next;

  -- register 7
  -- A flit delivered in this cycle frees its entries at this edge, so a flit picked in the
  -- same cycle starts three entries on.
  if busy then
    output_valid := true;
    output_part := current_part;
    if current_part = 1 then
      output_content := read_entry(1);
    else
      undefine output_content;
    end;
    current_committed := current_committed | current_gets;
    current_doomed := current_doomed | (restore_half & !current_committed);
    if current_part = 2 then
      finish_committed := current_committed;
      finish_doomed := current_doomed;
      busy := false;
      undefine current_part;
      undefine current_committed;
      undefine current_doomed;
    else
      current_part := 2;
    end;
  elsif pick then
    if delivered then
      base := 3;
    else
      base := 0;
    end;
    output_valid := true;
    output_part := 0;
    output_content := read_entry(base);
    if !is_beat(output_content, expect_flit, 0) then
      error "flit sent north out of order or twice";
    end;
    busy := true;
    current_part := 1;
    current_committed := launch_committed;
    current_doomed := restore_half & !launch_committed;
    north_credit := false;
  else
    output_valid := false;
    undefine output_part;
    undefine output_content;
  end;
  if !(output_valid & output_part = 2) then
    undefine finish_committed;
    undefine finish_doomed;
  end;
end;

-- register 6 to the class queue
-- A rejected half moves the write pointer back to where it stood after the last accepted
-- half. Without the resume point the partial flit goes too.
procedure queue_stage(delivered: boolean);
  var kept: QueueCount;
begin
  alias d: stream[6] do
    if d.valid & d.half_end & !d.accept then
      if RESUME_POINT then
        kept := saved_written;
      else
        kept := committed;
      end;
      for q: QueueSlot do
        if q >= kept & q < written then
          undefine queue[q];
        end;
      end;
      written := kept;
      saved_written := kept;
      ended := committed;
      if RESUME_POINT & written != committed + (saved_in_flit ? saved_parts : 0) then
        error "class queue and unpacker disagree after an undo";
      end;
    elsif d.valid then
      if !isundefined(d.content.pad) then
        if written = QUEUE_BEATS then
          error "class queue overflow";
        end;
        queue[written] := d.content;
        written := written + 1;
        if d.content.part = 2 then
          ended := written;
        end;
      end;
      if d.half_end then
        saved_written := written;
        committed := ended;
        if written != committed + (saved_in_flit ? saved_parts : 0) then
          error "class queue and unpacker disagree after an accepted half";
        end;
      end;
    end;
  end;

  if delivered then
    for q: QueueSlot do
      if q + 3 < QUEUE_BEATS then
        queue[q] := queue[q + 3];
      else
        undefine queue[q];
      end;
    end;
    written := written - 3;
    saved_written := saved_written - 3;
    ended := ended - 3;
    committed := committed - 3;
  end;
end;

-- registers 5 to 6, counting flit ends per half for the commit
procedure extract_stage();
  var ends: HalfEnds;
begin
  undefine stream[6];
  stream[6].valid := false;
  alias b: stream[5] do
    if !b.valid then
      return;
    end;
    stream[6] := b;
    ends := ends_in_half;
    if ends_flit(b.content) then
      ends := ends + 1;
    end;
    if b.half_end then
      stream[6].ends := ends;
      ends_in_half := 0;
    else
      ends_in_half := ends;
    end;
  end;
end;

-- registers 4 to 5, where the unpacker follows the flit stream and decides when a flit
-- may start north, and a rejected half returns the stream state to its saved copy
procedure unpack_stage();
  var c: Content;
  var second_in_time: boolean;
  var third_in_time: boolean;
  var last_in_next_half: boolean;
  var ready: boolean;
begin
  undefine stream[5];
  stream[5].valid := false;
  alias b: stream[4] do
    if !b.valid then
      return;
    end;

    if b.half_end & !b.accept then
      if RESUME_POINT & saved_in_flit then
        in_flit := true;
        flit := saved_flit;
        parts := saved_parts;
        flit_ready := false;
      else
        in_flit := false;
        undefine flit;
        undefine parts;
        undefine flit_ready;
      end;
      stream[5].valid := true;
      stream[5].half_end := true;
      stream[5].accept := false;
      stream[5].ready := false;
      return;
    end;

    c := b.content;
    ready := false;
    if c.pad then
      if in_flit then
        error "a replay loses or repeats a byte of a flit";
      end;
    else
      if c.part = 0 then
        if in_flit then
          error "a flit starts while the unpacker holds a partial flit";
        end;
        in_flit := true;
        flit := c.flit;
        parts := 1;
        flit_ready := false;
      elsif !in_flit | flit != c.flit | parts != c.part then
        error "a replay loses or repeats a byte of a flit";
      end;

      -- start rule
      second_in_time := c.part >= 1 | b.index != 7;
      third_in_time := c.part = 2 | (c.part = 1 & b.index != 7) | (c.part = 0 & b.index < 6);
      last_in_next_half := LAST_HALF_WAIT & c.part < 2 & (b.index = 3 | (b.index = 2 & c.part = 0));
      ready := !flit_ready & second_in_time & third_in_time & !last_in_next_half;

      if c.part = 2 then
        in_flit := false;
        undefine flit;
        undefine parts;
        undefine flit_ready;
      else
        parts := c.part + 1;
        flit_ready := flit_ready | ready;
      end;
    end;

    if b.half_end then
      saved_in_flit := in_flit;
      if in_flit then
        saved_flit := flit;
        saved_parts := parts;
      else
        undefine saved_flit;
        undefine saved_parts;
      end;
    end;

    if !c.pad | b.half_end then
      stream[5] := b;
      undefine stream[5].index;
      if c.pad then
        undefine stream[5].content;
      end;
      stream[5].ready := ready;
    end;
  end;
end;

-- registers 2 to 3, where only beats of halves that can still be accepted go on
procedure check_stage();
  var streamed: boolean;
begin
  undefine stream[3];
  stream[3].valid := false;
  alias b: link[2] do
    if !b.valid then
      return;
    end;
    if b.index = 0 then
      seq_match := b.seq = expected;
      first_stream := seq_match & !resume_half;
    end;
    if b.index < 4 then
      streamed := first_stream;
    end;
    if b.index = 3 then
      first_ok := (first_stream | resume_half) & seq_match & b.crc_ok;
      if RESUME_POINT & first_stream & b.crc_ok then
        resume_half := true;
      end;
      undefine first_stream;
    end;
    if b.index = 4 then
      if HALVES_IN_ORDER then
        second_stream := first_ok;
        undefine first_ok;
      else
        second_stream := seq_match;
      end;
      undefine seq_match;
    end;
    if b.index >= 4 then
      streamed := second_stream;
    end;
    if b.index = 7 then
      if second_stream & b.crc_ok & (HALVES_IN_ORDER | first_ok) then
        expected := seq_add(expected, 1);
        resume_half := false;
      end;
      undefine second_stream;
      undefine first_ok;
    end;

    if streamed then
      stream[3].valid := true;
      stream[3].index := b.index;
      stream[3].content := b.content;
      stream[3].half_end := b.index = 3 | b.index = 7;
      if b.index = 3 | b.index = 7 then
        stream[3].accept := b.crc_ok;
      end;
      stream[3].ready := false;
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
  if sending then
    for j: BeatIndex do
      shift_content(send_layout[j], shift);
    end;
  end;
  if carry_valid then
    carry.flit := shifted(carry.flit, shift);
  end;
  next_flit := shifted(next_flit, shift);
  for s: LinkStage do
    if link[s].valid then
      shift_content(link[s].content, shift);
    end;
  end;
  for s: StreamStage do
    if stream[s].valid then
      shift_content(stream[s].content, shift);
    end;
  end;
  if in_flit then
    flit := shifted(flit, shift);
  end;
  if saved_in_flit then
    saved_flit := shifted(saved_flit, shift);
  end;
  for q: QueueSlot do
    if q < written then
      shift_content(queue[q], shift);
    end;
  end;
  if output_valid & output_part < 2 then
    shift_content(output_content, shift);
  end;
  expect_flit := 0;
end;

-- one clock cycle, from the north pins back to the far transmitter

procedure clock(start: Start; pad: boolean; corrupt: boolean);
  var delivered: boolean;
  var incoming: LinkBeat;
begin
  north_stage(delivered);
  queue_stage(delivered);
  extract_stage();
  unpack_stage();
  stream[4] := stream[3];
  check_stage();
  link[2] := link[1];

  undefine incoming;
  incoming.valid := false;
  if !sending & start != GAP then
    sending := true;
    send_index := 0;
    send_new := false;
    send_has_flit := false;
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

  if sending then
    if send_new then
      place_beat(send_index, pad);
    end;
    incoming.valid := true;
    incoming.index := send_index;
    incoming.content := send_layout[send_index];
    if send_index = 0 then
      incoming.seq := send_seq;
    end;
    if send_index = 3 | send_index = 7 then
      incoming.crc_ok := !corrupt;
      if corrupt then
        faults_left := faults_left - 1;
      end;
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
      send_new := false;
      send_index := 0;
    else
      send_index := send_index + 1;
    end;
  end;
  link[1] := incoming;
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
  undefine send_seq;
  send_index := 0;
  undefine send_layout;
  send_new := false;
  send_has_flit := false;
  faults_left := FAULTS;
  for s: LinkStage do
    undefine link[s];
    link[s].valid := false;
  end;
  for s: StreamStage do
    undefine stream[s];
    stream[s].valid := false;
  end;
  expected := 0;
  resume_half := false;
  undefine seq_match;
  undefine first_stream;
  undefine first_ok;
  undefine second_stream;
  in_flit := false;
  undefine flit;
  undefine parts;
  undefine flit_ready;
  saved_in_flit := false;
  undefine saved_flit;
  undefine saved_parts;
  ends_in_half := 0;
  undefine queue;
  written := 0;
  saved_written := 0;
  ended := 0;
  committed := 0;
  north_credit := false;
  ready_count := 0;
  committed_count := 0;
  busy := false;
  undefine current_part;
  undefine current_committed;
  undefine current_doomed;
  output_valid := false;
  undefine output_part;
  undefine output_content;
  undefine finish_committed;
  undefine finish_doomed;
  undefine copy_wrong;
  expect_flit := 0;
  progress := false;
end;

-- The far end chooses in each cycle a new link flit or a gap at a link flit boundary, a pad
-- beat at a flit boundary of a new link flit, and a corrupted half at its last beat. A data
-- link flit always carries flit bytes.
ruleset start: Start; pad: boolean; corrupt: boolean do
  rule "cycle"
    (sending -> start = GAP)
    & (start = NEW_FLIT -> !replaying & rb_count < WINDOW & (carry_valid | next_flit < POOL_FLITS))
    & (start = NEXT_REPLAYED -> replaying)
    & (pad -> sending & send_new & !carry_valid & next_flit < POOL_FLITS)
    & (corrupt -> faults_left > 0 & sending & (send_index = 3 | send_index = 7))
  ==>
  begin
    clock(start, pad, corrupt);
  end;
end;

-- An acknowledgement only matters at the next link flit, so it is taken between link
-- flits, as is the start of a replay.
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

invariant "north commits agree with the class queue"
  committed = 3 * (committed_count + (committed_in_flight() ? 1 : 0));

invariant "a committed flit that has not started is not ready to start"
  ready_count >= committed_count;

-- abort cases that every configuration must reach

function rejected_at_extract(): boolean;
begin
  return stream[6].valid & stream[6].half_end & !stream[6].accept;
end;

function accepted_at_extract(): boolean;
begin
  return stream[6].valid & stream[6].half_end & stream[6].accept;
end;

function last_beat_waiting(): boolean;
begin
  return output_valid & output_part = 2 & !finish_committed & !finish_doomed;
end;

cover "a flit starts north before its last half is decided"
  busy & !current_committed & !current_doomed & current_part = 1;

cover "a rejected half dooms a flit already on the north bus"
  busy & current_doomed;

cover "the last half is rejected while the last beat is in register 7"
  last_beat_waiting() & rejected_at_extract();

cover "the last half is accepted while the last beat is in register 7"
  last_beat_waiting() & accepted_at_extract();

cover "three extracted beats of a half are undone"
  rejected_at_extract() & written = saved_written + 3;

cover "an undo resumes inside a flit"
  rejected_at_extract() & saved_in_flit & busy;

liveness "flits keep arriving" progress;
liveness "flits keep arriving, next" !progress;
