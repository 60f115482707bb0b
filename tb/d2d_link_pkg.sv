package d2d_link_pkg;

  // modes and link flit kinds
  localparam int MODE_RAW = 0;
  localparam int MODE_RETRY_256 = 1;
  localparam int MODE_RETRY_68 = 2;

  localparam int KIND_DATA = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_INIT = 2;
  localparam int KIND_MODE = 3;

  localparam int STATE_DOWN = 0;
  localparam int STATE_INIT = 1;
  localparam int STATE_ACTIVE = 2;

  // protocol constants
  localparam int CLASSES = 4;
  localparam int WINDOW = 32;
  localparam int REPLAY_TIMEOUT = 256;
  localparam int NAK_TIMEOUT = 128;
  localparam int IDLE_WAIT = 16;
  localparam int IDLE_KEEPALIVE = 64;
  localparam int INIT_INTERVAL = 16;
  localparam int EXCHANGE_TIMEOUT = 4096;
  localparam int MODE_REPEAT = 64;
  localparam int MODE_FLIT_WAIT = 11;
  localparam int QUEUE_BEATS = 64;
  localparam logic [15:0] PAD_MARKER = 16'hFFFF;

  // bench margins
  localparam int NAK_SEND_LIMIT = IDLE_WAIT + 8 + 10 + 9;
  localparam int LINK_DOWN_SILENT = 16;

  // channel actions
  localparam int ACT_NONE = 0;
  localparam int ACT_CORRUPT_FIRST = 1;
  localparam int ACT_CORRUPT_SECOND = 2;
  localparam int ACT_CORRUPT_BOTH = 3;
  localparam int ACT_DROP = 4;

  typedef logic [2047:0] flit_t;
  typedef logic [255:0] beat_t;

  longint cycle;
  int unsigned error_count;
  int unsigned error_limit = 200;
  bit verbose;

  int fail_kinds [string];

  // a message that differs only in its numbers is printed three times at most
  function automatic void fail(string message);
    string kind;
    kind = "";
    for (int index = 0; index < message.len(); index++) begin
      if (message[index] < "0" || message[index] > "9") begin
        kind = {kind, message.substr(index, index)};
      end
    end
    error_count++;
    if (!fail_kinds.exists(kind)) begin
      fail_kinds[kind] = 0;
    end
    fail_kinds[kind]++;
    if (fail_kinds[kind] <= 3 && error_count <= error_limit) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    if (verbose) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int pool_of(int mode);
    if (mode == MODE_RETRY_68) begin
      return QUEUE_BEATS / 3;
    end
    return QUEUE_BEATS / 8;
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      MODE_RAW: return "raw";
      MODE_RETRY_256: return "retry-256";
      MODE_RETRY_68: return "retry-68";
      default: return "illegal";
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_DATA: return "data";
      KIND_IDLE: return "idle";
      KIND_INIT: return "init";
      default: return "mode";
    endcase
  endfunction

  function automatic int seq_diff(int later, int earlier);
    return (later - earlier) & 255;
  endfunction

  // crc-16, polynomial 16'h1021, preset to ones, msb first
  logic [15:0] crc_table [256];
  bit crc_table_ready;

  function automatic void crc_build();
    for (int value = 0; value < 256; value++) begin
      logic [15:0] crc;
      crc = 16'(value) << 8;
      for (int step = 0; step < 8; step++) begin
        if (crc[15]) begin
          crc = {crc[14:0], 1'b0} ^ 16'h1021;
        end
        else begin
          crc = {crc[14:0], 1'b0};
        end
      end
      crc_table[value] = crc;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [15:0] crc16(flit_t data, int first, int count);
    logic [15:0] crc;
    if (!crc_table_ready) begin
      crc_build();
    end
    crc = 16'hFFFF;
    for (int index = first; index < first + count; index++) begin
      crc = {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ data[8 * index +: 8]];
    end
    return crc;
  endfunction

  // link flit layout
  function automatic int first_payload(int beat);
    if (beat == 0) begin
      return 2;
    end
    if (beat == 4) begin
      return 130;
    end
    return 32 * beat;
  endfunction

  function automatic int last_payload(int beat);
    if (beat == 3) begin
      return 125;
    end
    if (beat == 7) begin
      return 253;
    end
    return 32 * beat + 31;
  endfunction

  function automatic bit is_link_byte(int index);
    return index < 2 || (index >= 126 && index < 130) || index >= 254;
  endfunction

  flit_t protocol_bytes_mask;
  bit protocol_bytes_ready;

  function automatic flit_t retry256_mask();
    if (!protocol_bytes_ready) begin
      protocol_bytes_mask = '1;
      for (int index = 0; index < 256; index++) begin
        if (is_link_byte(index)) begin
          protocol_bytes_mask[8 * index +: 8] = 8'h00;
        end
      end
      protocol_bytes_ready = 1;
    end
    return protocol_bytes_mask;
  endfunction

  function automatic flit_t short_mask();
    flit_t mask;
    mask = '0;
    mask[543:0] = '1;
    return mask;
  endfunction

  function automatic flit_t frame(flit_t data, int kind, int seq, int ack, bit nak, int cls, int count);
    data[15:0] = {6'd0, 8'(seq), 2'(kind)};
    data[8 * 128 +: 16] = {5'(count), 2'(cls), nak, 8'(ack)};
    data[8 * 126 +: 16] = crc16(data, 0, 126);
    data[8 * 254 +: 16] = crc16(data, 128, 126);
    return data;
  endfunction

  function automatic bit half_ok(flit_t data, int half);
    return crc16(data, 128 * half, 126) == data[8 * (128 * half + 126) +: 16];
  endfunction

  function automatic int kind_of(flit_t data);
    return int'(data[1:0]);
  endfunction

  function automatic int seq_of(flit_t data);
    return int'(data[9:2]);
  endfunction

  function automatic int ack_of(flit_t data);
    return int'(data[8 * 128 +: 8]);
  endfunction

  function automatic bit nak_of(flit_t data);
    return data[8 * 128 + 8];
  endfunction

  function automatic int h1_class_of(flit_t data);
    return int'(data[8 * 128 + 9 +: 2]);
  endfunction

  function automatic int count_of(flit_t data);
    return int'(data[8 * 128 + 11 +: 5]);
  endfunction

  // protocol flits
  typedef struct {
    int unsigned id;
    int cls;
    bit short68;
    flit_t data;
  } pflit_t;

  int unsigned next_flit_id = 1;

  function automatic pflit_t new_pflit(int cls, bit short68);
    pflit_t flit;
    int header_at;
    logic [15:0] header;
    flit.id = next_flit_id;
    next_flit_id++;
    flit.cls = cls;
    flit.short68 = short68;
    flit.data = '0;
    for (int word = 0; word < (short68 ? 17 : 64); word++) begin
      flit.data[32 * word +: 32] = $urandom;
    end
    header_at = short68 ? 0 : 2;
    header = 16'($urandom);
    header[1:0] = 2'(cls);
    if (header == PAD_MARKER) begin
      header[15] = 1'b0;
    end
    flit.data[8 * header_at +: 16] = header;
    flit.data[8 * (header_at + 2) +: 32] = flit.id;
    return flit;
  endfunction

  function automatic int unsigned id_in(flit_t data, bit short68);
    return short68 ? data[8 * 2 +: 32] : data[8 * 4 +: 32];
  endfunction

  function automatic int class_in(flit_t data, bit short68);
    return short68 ? int'(data[1:0]) : int'(data[17:16]);
  endfunction

  // the flit as the receiving end's north pins must show it
  function automatic flit_t north_view(pflit_t flit, int mode);
    if (flit.short68) begin
      return flit.data & short_mask();
    end
    if (mode == MODE_RAW) begin
      return flit.data;
    end
    return flit.data & retry256_mask();
  endfunction

  // expected flits, per class and in order
  class scoreboard;
    string name;
    pflit_t flits [4][$];
    int sent_mode [4][$];
    bit may_skip [4][$];
    longint last_in [int unsigned];
    bit first_ok [int unsigned];
    int skipped [4];
    int matched [4];
    int added [4];
    int lost_allowed_count;
    int unsigned loss_bound;
    int unsigned taken_ids [$];
    int taken_index [int unsigned];
    int held_bound;

    function new(string name);
      this.name = name;
      for (int cls = 0; cls < 4; cls++) begin
        skipped[cls] = 0;
        matched[cls] = 0;
        added[cls] = 0;
      end
      lost_allowed_count = 0;
      loss_bound = 0;
      held_bound = -1;
    endfunction

    // take order of the sending side, which its transmitter keeps across classes
    function void note_taken(int unsigned id);
      taken_index[id] = taken_ids.size();
      taken_ids.push_back(id);
    endfunction

    // an init entry loses the flits started on the link and those the packer and framer hold
    function void allow_loss_held(int unsigned started_id, bit started_pending, int held);
      int index;
      index = held_bound;
      if (started_id != 0 && taken_index.exists(started_id) && taken_index[started_id] + int'(started_pending) > index) begin
        index = taken_index[started_id] + int'(started_pending);
      end
      index += held;
      if (index > int'(taken_ids.size()) - 1) begin
        index = int'(taken_ids.size()) - 1;
      end
      held_bound = index;
      if (index >= 0) begin
        allow_loss_upto(taken_ids[index]);
        note($sformatf("%s: flits up to id %0d may be lost at this init entry", name, taken_ids[index]));
      end
    endfunction

    function void add(pflit_t flit, int mode);
      flits[flit.cls].push_back(flit);
      sent_mode[flit.cls].push_back(mode);
      may_skip[flit.cls].push_back(flit.id <= loss_bound);
      added[flit.cls]++;
    endfunction

    // flits up to this id may be lost, also those still being taken from the north
    function void allow_loss_upto(int unsigned bound);
      if (bound > loss_bound) begin
        loss_bound = bound;
      end
      for (int cls = 0; cls < 4; cls++) begin
        for (int index = 0; index < may_skip[cls].size(); index++) begin
          if (flits[cls][index].id <= bound) begin
            may_skip[cls][index] = 1'b1;
          end
        end
      end
    endfunction

    // flits queued now may be lost, as an init or a reset allows
    function void allow_loss();
      for (int cls = 0; cls < 4; cls++) begin
        allow_loss_class(cls);
      end
    endfunction

    function void allow_loss_class(int cls);
      for (int index = 0; index < may_skip[cls].size(); index++) begin
        may_skip[cls][index] = 1'b1;
      end
    endfunction

    function int pending(int cls);
      int count;
      count = 0;
      for (int index = 0; index < may_skip[cls].size(); index++) begin
        if (!may_skip[cls][index]) begin
          count++;
        end
      end
      return count;
    endfunction

    function int pending_all();
      return pending(0) + pending(1) + pending(2) + pending(3);
    endfunction

    function int queued(int cls);
      return flits[cls].size();
    endfunction

    // drop flits that were allowed to be lost and are still queued
    function int settle_losses();
      int count;
      count = 0;
      for (int cls = 0; cls < 4; cls++) begin
        while (flits[cls].size() > 0 && may_skip[cls][0]) begin
          void'(flits[cls].pop_front());
          void'(sent_mode[cls].pop_front());
          void'(may_skip[cls].pop_front());
          skipped[cls]++;
          count++;
        end
      end
      return count;
    endfunction

    function int skipped_all();
      return skipped[0] + skipped[1] + skipped[2] + skipped[3];
    endfunction

    // match a received flit, without the link bytes of a retry-256 flit on the link side
    function bit take(int cls, flit_t got, bit got_short, bit link_side, string where, output pflit_t found);
      int position;
      int unsigned got_id;
      position = -1;
      found.id = 0;
      found.cls = cls;
      found.short68 = got_short;
      found.data = '0;
      if (cls < 0 || cls > 3) begin
        fail($sformatf("%s: flit with class %0d", where, cls));
        return 0;
      end
      for (int index = 0; index < flits[cls].size(); index++) begin
        flit_t expected;
        flit_t seen;
        expected = north_view(flits[cls][index], sent_mode[cls][index]);
        seen = got;
        if (link_side && !got_short && sent_mode[cls][index] != MODE_RAW) begin
          seen = got & retry256_mask();
        end
        if (got_short) begin
          seen = got & short_mask();
        end
        if (flits[cls][index].short68 == got_short && expected == seen) begin
          position = index;
          break;
        end
        if (!may_skip[cls][index]) begin
          break;
        end
      end
      if (position < 0) begin
        got_id = id_in(got, got_short);
        if (flits[cls].size() == 0) begin
          fail($sformatf("%s: class %0d flit (id field %0d) arrived with none expected", where, cls, got_id));
        end
        else begin
          string reason;
          reason = "content differs";
          for (int index = 0; index < flits[cls].size(); index++) begin
            if (flits[cls][index].id == got_id) begin
              reason = $sformatf("it is queued at position %0d, so earlier flits are missing", index);
            end
          end
          if (got_id < flits[cls][0].id) begin
            reason = "an older flit, delivered twice or out of order";
          end
          fail($sformatf("%s: class %0d flit id field %0d, expected id %0d (%s)", where, cls, got_id, flits[cls][0].id, reason));
          note($sformatf("%s: got bytes 31:0 %h, expected %h", where, got[255:0], north_view(flits[cls][0], sent_mode[cls][0])[255:0]));
          if (flits[cls][0].id == got_id) begin
            flit_t expected;
            expected = north_view(flits[cls][0], sent_mode[cls][0]);
            for (int index = 0; index < 256; index++) begin
              if (expected[8 * index +: 8] !== got[8 * index +: 8] && !(link_side && is_link_byte(index) && !got_short)) begin
                fail($sformatf("%s: id %0d first wrong byte %0d is %h, expected %h", where, got_id, index, got[8 * index +: 8], expected[8 * index +: 8]));
                break;
              end
            end
          end
        end
        return 0;
      end
      for (int index = 0; index < position; index++) begin
        void'(flits[cls].pop_front());
        void'(sent_mode[cls].pop_front());
        void'(may_skip[cls].pop_front());
        skipped[cls]++;
      end
      found = flits[cls].pop_front();
      void'(sent_mode[cls].pop_front());
      void'(may_skip[cls].pop_front());
      matched[cls]++;
      return 1;
    endfunction

  endclass

  // one link flit with its bookkeeping
  class link_flit;
    flit_t data;
    bit raw;
    bit replay;
    bit contended;
    int kind;
    int seq;
    int action;
    longint start_cycle;
    int unsigned ends_id [$];
    int ends_beat [$];
    int unsigned holds_id [2][$];
    bit accepted [2];
    bit rejected [2];
    bit unread [2];

    function new();
      data = '0;
      raw = 0;
      replay = 0;
      contended = 0;
      kind = KIND_IDLE;
      seq = 0;
      action = ACT_NONE;
      start_cycle = 0;
    endfunction

    function link_flit copy();
      link_flit other;
      other = new();
      other.data = data;
      other.raw = raw;
      other.replay = replay;
      other.kind = kind;
      other.seq = seq;
      other.holds_id[0] = holds_id[0];
      other.holds_id[1] = holds_id[1];
      return other;
    endfunction

    // the protocol flits with bytes in one half
    function void note_holder(int unsigned id, int half);
      if (holds_id[half].size() == 0 || holds_id[half][$] != id) begin
        holds_id[half].push_back(id);
      end
    endfunction

    function bit holds(int unsigned id, int half);
      foreach (holds_id[half][index]) begin
        if (holds_id[half][index] == id) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  typedef struct {
    int action;
    int kind;
    int seq;
    int nak;
    int h1_class;
    int replay;
    int h1_count;
    int skip;
    int count;
  } chan_rule_t;

  function automatic chan_rule_t make_rule(int action, int kind = -1, int seq = -1, int count = 1, int skip = 0, int nak = -1, int h1_class = -1, int replay = -1, int h1_count = -1);
    chan_rule_t rule;
    rule.action = action;
    rule.kind = kind;
    rule.seq = seq;
    rule.nak = nak;
    rule.h1_class = h1_class;
    rule.replay = replay;
    rule.h1_count = h1_count;
    rule.skip = skip;
    rule.count = count;
    return rule;
  endfunction

  // the wire between the far end and the phy pins, one direction
  class link_channel;
    string name;
    int delay;
    longint stall_until;
    chan_rule_t rules [$];
    int corrupted;
    int dropped;

    // toward the pins
    link_flit sending;
    int sending_beat;
    beat_t pipe_data [$];
    bit pipe_valid [$];
    bit pipe_start [$];
    link_flit pipe_flit [$];
    int pipe_beat [$];
    link_flit presented [$];

    // from the pins
    flit_t assembling;
    int assembled;
    longint assembling_start;
    int partial_flits;
    link_flit arrived [$];
    longint arrive_at [$];

    function new(string name);
      this.name = name;
      delay = 0;
      stall_until = 0;
      corrupted = 0;
      dropped = 0;
      sending = null;
      sending_beat = 0;
      assembling = '0;
      assembled = 0;
      assembling_start = 0;
      partial_flits = 0;
    endfunction

    function void add_rule(chan_rule_t rule);
      rules.push_back(rule);
    endfunction

    function void clear_rules();
      rules.delete();
    endfunction

    function int rules_left();
      int count;
      count = 0;
      foreach (rules[index]) begin
        count += rules[index].count;
      end
      return count;
    endfunction

    // apply the first matching rule to a whole flit
    function void judge(link_flit flit);
      flit.action = ACT_NONE;
      if (flit.raw) begin
        return;
      end
      for (int index = 0; index < rules.size(); index++) begin
        chan_rule_t rule;
        rule = rules[index];
        if (rule.count <= 0) begin
          continue;
        end
        if (rule.kind >= 0 && rule.kind != kind_of(flit.data)) begin
          continue;
        end
        if (rule.seq >= 0 && (kind_of(flit.data) != KIND_DATA || rule.seq != seq_of(flit.data))) begin
          continue;
        end
        if (rule.nak >= 0 && rule.nak != int'(nak_of(flit.data))) begin
          continue;
        end
        if (rule.h1_class >= 0 && rule.h1_class != h1_class_of(flit.data)) begin
          continue;
        end
        if (rule.replay >= 0 && rule.replay != int'(flit.replay)) begin
          continue;
        end
        if (rule.h1_count >= 0 && (kind_of(flit.data) == KIND_INIT || rule.h1_count != count_of(flit.data))) begin
          continue;
        end
        if (rule.skip > 0) begin
          rules[index].skip--;
          continue;
        end
        rules[index].count--;
        flit.action = rule.action;
        break;
      end
      if (flit.action == ACT_CORRUPT_FIRST || flit.action == ACT_CORRUPT_BOTH) begin
        flit.data[8 * 60] = !flit.data[8 * 60];
      end
      if (flit.action == ACT_CORRUPT_SECOND || flit.action == ACT_CORRUPT_BOTH) begin
        flit.data[8 * 190] = !flit.data[8 * 190];
      end
      if (flit.action == ACT_DROP) begin
        dropped++;
      end
      else if (flit.action != ACT_NONE) begin
        corrupted++;
      end
      if (flit.action != ACT_NONE) begin
        note($sformatf("%s: %s flit seq %0d action %0d", name, kind_name(kind_of(flit.data)), seq_of(flit.data), flit.action));
      end
    endfunction

    // sending side: a new flit may start in this cycle
    function bit free_now();
      return (sending == null || sending_beat >= 8) && cycle >= stall_until;
    endfunction

    function void send(link_flit flit);
      judge(flit);
      sending = flit;
      sending_beat = 0;
    endfunction

    // one beat toward the pins, presented delay cycles after the next edge
    function void next_beat(output bit valid, output bit start, output beat_t data);
      bit this_valid;
      bit this_start;
      beat_t this_data;
      link_flit this_flit;
      int this_beat;
      this_valid = 0;
      this_start = 0;
      this_data = '0;
      this_flit = null;
      this_beat = 0;
      if (sending != null && sending_beat < 8) begin
        this_flit = sending;
        this_beat = sending_beat;
        this_data = sending.data[256 * sending_beat +: 256];
        this_valid = sending.action != ACT_DROP;
        this_start = this_valid && sending_beat == 0;
        sending_beat++;
      end
      pipe_data.push_back(this_data);
      pipe_valid.push_back(this_valid);
      pipe_start.push_back(this_start);
      pipe_flit.push_back(this_flit);
      pipe_beat.push_back(this_beat);
      if (pipe_data.size() > delay) begin
        data = pipe_data.pop_front();
        valid = pipe_valid.pop_front();
        start = pipe_start.pop_front();
        this_flit = pipe_flit.pop_front();
        this_beat = pipe_beat.pop_front();
        if (this_flit != null && this_beat == 0) begin
          this_flit.start_cycle = cycle + 1;
          presented.push_back(this_flit);
        end
      end
      else begin
        data = '0;
        valid = 0;
        start = 0;
      end
    endfunction

    function void flush();
      sending = null;
      sending_beat = 0;
      pipe_data.delete();
      pipe_valid.delete();
      pipe_start.delete();
      pipe_flit.delete();
      pipe_beat.delete();
      arrived.delete();
      arrive_at.delete();
      assembled = 0;
    endfunction

    // receiving side: one sampled beat, presented at the pins in cycle presented_cycle
    function void take_beat(bit valid, bit start, beat_t data, longint presented_cycle);
      if (valid && start) begin
        if (assembled != 0) begin
          partial_flits++;
          note($sformatf("%s: flit cut short after %0d beats", name, assembled));
        end
        assembled = 0;
        assembling_start = presented_cycle;
      end
      if (valid && (start || assembled > 0)) begin
        assembling[256 * assembled +: 256] = data;
        assembled++;
        if (assembled == 8) begin
          link_flit flit;
          flit = new();
          flit.data = assembling;
          flit.start_cycle = assembling_start;
          flit.kind = kind_of(assembling);
          flit.seq = seq_of(assembling);
          arrived.push_back(flit);
          arrive_at.push_back(presented_cycle + 1 + delay);
          assembled = 0;
        end
      end
      else if (valid) begin
        partial_flits++;
        note($sformatf("%s: beat without a start", name));
      end
      else if (assembled != 0) begin
        partial_flits++;
        note($sformatf("%s: flit cut short after %0d beats", name, assembled));
        assembled = 0;
      end
    endfunction

    function link_flit pop_arrived();
      if (arrived.size() > 0 && arrive_at[0] <= cycle && cycle >= stall_until) begin
        void'(arrive_at.pop_front());
        return arrived.pop_front();
      end
      return null;
    endfunction
  endclass

endpackage
