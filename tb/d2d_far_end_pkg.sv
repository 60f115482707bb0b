package d2d_far_end_pkg;

  import d2d_link_pkg::*;

  // one field of H1 as the adapter holds it, against the value that its H1s last carried
  class carried_field;
    int modulus;
    int carried;
    int current;
    longint differ_since;

    function new(int modulus, int value);
      this.modulus = modulus;
      restart(value);
    endfunction

    function void restart(int value);
      carried = value;
      current = value;
      differ_since = -1;
    endfunction

    function void change(longint at, int value);
      current = value % modulus;
      if (current == carried) begin
        differ_since = -1;
      end
      else if (differ_since < 0) begin
        differ_since = at;
      end
    endfunction

    // an H1 that carries an older value leaves the field waiting since its first change
    function void carry(longint at, int value);
      carried = value;
      if (current == carried) begin
        differ_since = -1;
      end
      else if (differ_since < 0) begin
        differ_since = at;
      end
    endfunction
  endclass

  class far_end;
    string name;
    int classes;
    int peer_classes;
    scoreboard expect_in;
    scoreboard sent_out;
    link_channel out;
    link_channel in;
    bit check_peer;

    // traffic of its own
    int gen_count [4];
    int pad_percent;
    bit paused;
    bit mute;
    int unknown_class_flits;
    int raw_sent;

    // its own north side
    bit hold [4];
    int held [4];

    // link state
    int state;
    int mode;
    int pending_mode;
    bit mode_pending;
    bit requested;
    bit fresh;
    bit hold_exchange;
    int write_after_final;
    bit silent_init;
    bit init_now;
    int init_interval;
    int init_flits_sent;
    bit no_timeout;
    bit raw_sent_active;
    int ack_cap;
    bit writer;
    bit far_drained;
    bit mode_flit_due;
    bit mode_flit_sent;
    bit drained_sent;
    int mode_timer;
    logic [3:0] xnum;
    logic [3:0] far_x;
    bit far_x_valid;
    bit mismatch;
    int far_info_mode;
    int far_info_classes;
    bit far_info_valid;
    bit retrain;
    bit stay_down;
    int init_timer;
    int init_cycles;
    bit queues_clear;
    int init_answers;
    bit active_init_due;
    bit answer_active_init;
    longint exchange_start;
    longint active_since;
    int restarts;
    int exchanges;
    int drops;

    // transmit
    int next_seq;
    link_flit retry_q [$];
    bit replaying;
    bit replay_pending;
    int replay_seq;
    int replay_timer;
    int replays;
    longint last_replay_at;
    int keepalive_timer;
    int change_wait;
    int sent_ack;
    int sent_count [4];
    int rot_class;
    bit pk_busy;
    pflit_t pk_flit;
    int pk_pos;
    int credit [4];
    int peer_count [4];
    int rr_class;

    // receive
    int expect_seq;
    bit nak_due;
    bit nak_active;
    int nak_timer;
    int crc_errors;
    int seq_errors;
    int delivered [4];
    flit_t up_buf;
    int up_count;

    // checks on the peer's flits
    int peer_next_new;
    int peer_prev_seq;
    bit peer_prev_replay;
    bit peer_prev_valid;
    flit_t peer_copy [int];
    int peer_last_ack;
    int peer_last_class;
    int peer_last_kind;
    bit peer_class_valid;
    longint peer_last_start;
    bit peer_start_valid;
    longint peer_prev_end;
    bit peer_prev_clean;
    longint peer_last_nak;
    bit peer_nak_valid;
    int shadow_e;
    int peer_nak_ack;
    int shadow_crc_errors;
    int shadow_seq_errors;
    int stale_inits;
    int complete_inits;
    int pack_start_beat;
    longint delivered_cycles [$];
    int peer_init_active;
    int peer_init_allowance;
    bit livelock_reported;
    bit expect_no_replay;
    bit check_keepalive;
    bit check_ack_delay;
    bit peer_quiet;
    longint ack_time [$];
    int ack_value [$];
    int waiting_seq [$];
    longint waiting_since [$];
    longint peer_nak_cycles [$];
    longint peer_replay_cycles [$];
    int peer_replay_seqs [$];
    longint peer_init_cycles [$];
    longint peer_idle_cycles [$];
    longint new_starts [$];
    int peer_counts_seen [4];
    int peer_data_flits;
    bit raw_init_window;
    int inits_after_raw;

    // the peer's init flits, bytes 2 to 4, and its fresh bit as the rules allow it
    longint peer_init_at [$];
    logic [23:0] peer_init_bytes [$];
    int peer_fresh_expect;
    bit peer_mode_differed;

    // H1 of the peer's replays and first counts after each exchange
    longint replay_h1_cycle [$];
    int replay_h1_ack [$];
    int replay_h1_class [$];
    int replay_h1_count [$];
    int first_count [4];
    longint own_replay_at [int];
    longint own_data_at [int];
    longint own_nak_at [$];
    longint own_init_at [$];
    bit own_init_complete [$];
    logic [23:0] own_init_bytes [$];
    bit own_init_intact [$];
    int unsigned taken_ids [$];
    longint own_mode_at [$];
    longint drained_at;
    longint peer_first_raw_at;

    // flits with bytes in a rejected half, from that half at the peer's pins to the next accepted first half
    int unsigned reject_id [$];
    longint reject_from [$];
    longint reject_until [$];
    bit reject_unread [$];
    int rejected_halves;
    int unread_halves;

    // far-end state in the cycle each peer flit started at the pins
    int start_state [longint];
    bit start_window [longint];
    int state_before_down;

    // the peer's transmit stream as sent, for the loss allowed at its init entry
    int tx_new_seq;
    int unsigned started_id;
    bit started_pending;
    int stream_count;
    logic [31:0] stream_id;

    // the peer's own exchange, seen from its init flits
    logic [3:0] peer_x;
    bit peer_x_known;
    bit peer_activated;
    longint peer_exchange_start;
    longint peer_received_clear;
    longint peer_received_set;
    longint eligible_at [$];
    bit eligible_complete [$];
    longint answerable_at [$];
    int activation_inits;
    int activation_checks;

    // a NAK the peer owes
    bit shadow_nak_active;
    bit shadow_nak_owed;
    longint shadow_nak_since;

    // the peer's acknowledgement and NAK requests, stamped with the cycle at its receive pins from which it can know them
    longint rx_ack_at [$];
    int rx_ack_value [$];
    longint rx_nak_at [$];
    bit rx_nak_request [$];

    // protocol flits started on the link in the peer's new data flits
    int stream_flits;

    // latency of the peer's transmit path
    longint latency_worst [2];
    int latency_samples [2];
    int latency_excluded;
    int offsets_seen [256];
    int offsets_sent [256];

    function new(string name, scoreboard expect_in, scoreboard sent_out, link_channel out, link_channel in);
      this.name = name;
      this.in = in;
      this.expect_in = expect_in;
      this.sent_out = sent_out;
      this.out = out;
      classes = CLASSES;
      peer_classes = CLASSES;
      check_peer = 1;
      pad_percent = 0;
      paused = 0;
      mute = 0;
      unknown_class_flits = 0;
      raw_sent = 0;
      mode = MODE_RETRY_256;
      pending_mode = MODE_RETRY_256;
      fresh = 1;
      hold_exchange = 0;
      write_after_final = -1;
      silent_init = 0;
      init_now = 0;
      init_interval = INIT_INTERVAL;
      init_flits_sent = 0;
      last_replay_at = -1;
      no_timeout = 0;
      raw_sent_active = 0;
      ack_cap = -1;
      inits_after_raw = 0;
      peer_fresh_expect = -1;
      peer_mode_differed = 0;
      drained_at = -1;
      peer_first_raw_at = -1;
      rejected_halves = 0;
      unread_halves = 0;
      state = STATE_DOWN;
      xnum = 4'($urandom);
      answer_active_init = 1;
      restarts = 0;
      exchanges = 0;
      drops = 0;
      replays = 0;
      crc_errors = 0;
      seq_errors = 0;
      retrain = 0;
      stay_down = 0;
      expect_no_replay = 0;
      check_keepalive = 1;
      check_ack_delay = 1;
      peer_quiet = 0;
      latency_excluded = 0;
      for (int index = 0; index < 2; index++) begin
        latency_worst[index] = 0;
        latency_samples[index] = 0;
      end
      for (int index = 0; index < 256; index++) begin
        offsets_seen[index] = 0;
        offsets_sent[index] = 0;
      end
      for (int cls = 0; cls < 4; cls++) begin
        gen_count[cls] = 0;
        hold[cls] = 0;
        held[cls] = 0;
        peer_counts_seen[cls] = 0;
      end
      peer_data_flits = 0;
      raw_init_window = 0;
      state_before_down = STATE_DOWN;
      tx_new_seq = 0;
      started_id = 0;
      started_pending = 0;
      stream_count = 0;
      stream_id = '0;
      peer_x = '0;
      peer_x_known = 0;
      peer_activated = 0;
      peer_exchange_start = 0;
      peer_received_clear = 0;
      peer_received_set = -1;
      activation_inits = 0;
      activation_checks = 0;
      shadow_crc_errors = 0;
      shadow_seq_errors = 0;
      stale_inits = 0;
      complete_inits = 0;
      pack_start_beat = 0;
      stream_flits = 0;
      clear_link();
    endfunction

    // link state cleared on entering init
    function void clear_link();
      next_seq = 0;
      retry_q.delete();
      replaying = 0;
      replay_pending = 0;
      replay_seq = 0;
      replay_timer = 0;
      keepalive_timer = 0;
      change_wait = 0;
      sent_ack = 255;
      rot_class = 0;
      pk_busy = 0;
      pk_pos = 0;
      rr_class = 0;
      expect_seq = 0;
      nak_due = 0;
      nak_active = 0;
      nak_timer = 0;
      up_count = 0;
      up_buf = '0;
      for (int cls = 0; cls < 4; cls++) begin
        sent_count[cls] = 0;
        credit[cls] = 0;
        peer_count[cls] = 0;
        delivered[cls] = 0;
        peer_counts_seen[cls] = 0;
        first_count[cls] = -1;
      end
      far_x_valid = 0;
      mismatch = 0;
      init_timer = INIT_INTERVAL;
      init_cycles = 0;
      queues_clear = 0;
      init_answers = 0;
      active_init_due = 0;
      writer = 0;
      far_drained = 0;
      mode_flit_due = 0;
      mode_flit_sent = 0;
      drained_sent = 0;
      mode_timer = 0;
      peer_next_new = 0;
      peer_prev_seq = 0;
      peer_prev_replay = 0;
      peer_prev_valid = 0;
      peer_copy.delete();
      peer_last_ack = 255;
      peer_class_valid = 0;
      peer_last_kind = KIND_IDLE;
      peer_start_valid = 0;
      peer_prev_end = -10;
      peer_prev_clean = 0;
      peer_nak_valid = 0;
      shadow_e = 0;
      peer_nak_ack = 0;
      shadow_nak_active = 0;
      shadow_nak_owed = 0;
      raw_init_window = 0;
      peer_init_active = 0;
      peer_init_allowance = 6;
      livelock_reported = 0;
      ack_time.delete();
      ack_value.delete();
      waiting_seq.delete();
      waiting_since.delete();
      rx_ack_at.push_back(cycle);
      rx_ack_value.push_back(255);
      rx_nak_at.push_back(cycle);
      rx_nak_request.push_back(0);
    endfunction

    function int held_total();
      return held[0] + held[1] + held[2] + held[3];
    endfunction

    function int gen_total();
      return gen_count[0] + gen_count[1] + gen_count[2] + gen_count[3];
    endfunction

    function bit received_bit();
      return far_x_valid && (state == STATE_ACTIVE || queues_clear);
    endfunction

    function int ack_now();
      if (ack_cap >= 0) begin
        return ack_cap;
      end
      return (expect_seq - 1) & 255;
    endfunction

    function bit drained();
      return !pk_busy && retry_q.size() == 0;
    endfunction

    // the peer was reset: its next init flit starts a new exchange whatever its number
    function void peer_reset();
      peer_x_known = 0;
      peer_activated = 0;
      track_new = 0;
      tx_new_seq = 0;
      stream_count = 0;
      started_pending = 0;
      shadow_nak_owed = 0;
      shadow_nak_active = 0;
      peer_fresh_expect = 1;
      peer_mode_differed = 0;
    endfunction

    // state changes
    function void enter_init(bit link_rise);
      state = STATE_INIT;
      xnum = xnum + 4'd1;
      if (link_rise && mode_pending) begin
        mode = pending_mode;
        mode_pending = 0;
      end
      clear_link();
      start_state.delete();
      start_window.delete();
      exchange_start = cycle;
      sent_out.allow_loss();
      note($sformatf("%s: init, exchange number %0d, mode %s", name, xnum, mode_name(mode)));
    endfunction

    function void go_down();
      state_before_down = state;
      state = STATE_DOWN;
      retrain = 0;
      note($sformatf("%s: link down", name));
    endfunction

    function void complete(bit peer_complete);
      state = STATE_ACTIVE;
      active_init_due = !peer_complete;
      raw_init_window = mode == MODE_RAW;
      raw_sent_active = 0;
      if (!mode_pending) begin
        requested = 0;
      end
      fresh = 0;
      active_since = cycle;
      exchanges++;
      for (int cls = 0; cls < 4; cls++) begin
        credit[cls] = cls < classes ? pool_of(mode) : 0;
      end
      note($sformatf("%s: active in %s", name, mode_name(mode)));
    endfunction

    function void write_mode(int new_mode);
      fresh = 0;
      if (new_mode == mode) begin
        return;
      end
      pending_mode = new_mode;
      mode_pending = 1;
      requested = 1;
      writer = 1;
      mode_flit_due = mode != MODE_RAW;
      mode_timer = 0;
      if (state == STATE_INIT) begin
        retrain = 1;
      end
    endfunction

    // a reset of this end, taking the link down with retrain or restarting the exchange alone
    function void restart(bit with_retrain, bit as_reset = 0);
      for (int cls = 0; cls < 4; cls++) begin
        held[cls] = 0;
      end
      if (as_reset) begin
        mode = MODE_RETRY_256;
        fresh = 1;
        if (state != STATE_DOWN) begin
          go_down();
        end
      end
      mode_pending = 0;
      requested = 0;
      xnum = xnum + 4'd7;
      if (with_retrain) begin
        retrain = 1;
        clear_link();
        sent_out.allow_loss();
      end
      else begin
        enter_init(0);
      end
    endfunction

    // a whole flit from the peer's pins: check it as sent, let the channel act, then take it
    function void arrive(link_flit flit);
      check_sent(flit);
      in.judge(flit);
      if (flit.action != ACT_DROP) begin
        receive(flit);
      end
    endfunction

    // received flits
    function void receive(link_flit flit);
      bit first_ok;
      bit second_ok;
      int kind;
      if (state == STATE_DOWN) begin
        return;
      end
      if (state == STATE_ACTIVE && mode == MODE_RAW) begin
        if (half_ok(flit.data, 0) && half_ok(flit.data, 1) && kind_of(flit.data) == KIND_INIT) begin
          if (raw_init_window) begin
            take_init(flit.data);
            return;
          end
          inits_after_raw++;
          fail($sformatf("%s: a well-formed init flit arrived after the first raw flit of the exchange", name));
          return;
        end
        raw_init_window = 0;
        deliver(flit.data, 0, flit, 7);
        return;
      end
      first_ok = half_ok(flit.data, 0);
      second_ok = half_ok(flit.data, 1);
      kind = kind_of(flit.data);
      if (state == STATE_ACTIVE && (!first_ok || !second_ok)) begin
        crc_errors += int'(!first_ok) + int'(!second_ok);
        request_nak();
      end
      if (!first_ok) begin
        return;
      end
      if (second_ok && state == STATE_ACTIVE && kind != KIND_INIT) begin
        take_h1(flit.data);
      end
      if (kind == KIND_INIT && second_ok) begin
        take_init(flit.data);
      end
      else if (kind == KIND_DATA && state == STATE_ACTIVE) begin
        take_data(flit, second_ok);
      end
      else if (kind == KIND_MODE && state == STATE_ACTIVE && second_ok) begin
        take_mode(flit.data);
      end
    endfunction

    function void request_nak();
      if (!nak_active) begin
        nak_active = 1;
        nak_due = 1;
        nak_timer = 0;
      end
    endfunction

    function void take_h1(flit_t data);
      int ack;
      int cls;
      int count;
      int delta;
      ack = ack_of(data);
      cls = h1_class_of(data);
      count = count_of(data);
      if (mode != MODE_RAW && cls < classes) begin
        delta = (count - peer_count[cls]) & 31;
        if (delta > pool_of(mode)) begin
          fail($sformatf("%s: class %0d credit count jumped from %0d to %0d", name, cls, peer_count[cls], count));
        end
        credit[cls] += delta;
        if (credit[cls] > pool_of(mode)) begin
          fail($sformatf("%s: class %0d holds %0d link credits against a pool of %0d", name, cls, credit[cls], pool_of(mode)));
        end
        peer_count[cls] = count;
        peer_counts_seen[cls] = count;
      end
      while (waiting_seq.size() > 0 && seq_diff(ack, waiting_seq[0]) < 128) begin
        void'(waiting_seq.pop_front());
        void'(waiting_since.pop_front());
      end
      if (retry_q.size() > 0 && seq_diff(ack, retry_q[0].seq) < retry_q.size()) begin
        int freed;
        freed = seq_diff(ack, retry_q[0].seq) + 1;
        for (int index = 0; index < freed; index++) begin
          void'(retry_q.pop_front());
        end
        replay_timer = 0;
      end
      if (nak_of(data) && retry_q.size() > 0 && seq_diff(retry_q[0].seq, ack) == 1) begin
        replay_pending = 1;
        replay_seq = retry_q[0].seq;
        replay_timer = 0;
      end
    endfunction

    function void take_init(flit_t data);
      int peer_mode;
      int peer_count_classes;
      bit peer_requested;
      logic [3:0] peer_x;
      logic [3:0] peer_saw;
      bit peer_received;
      bit peer_complete;
      bit peer_fresh;
      bit take;
      peer_mode = int'(data[8 * 2 +: 2]);
      peer_count_classes = int'(data[8 * 2 + 2 +: 3]);
      peer_requested = data[8 * 2 + 5];
      peer_x = data[8 * 3 +: 4];
      peer_saw = data[8 * 3 + 4 +: 4];
      peer_received = data[8 * 4];
      peer_complete = data[8 * 4 + 1];
      peer_fresh = data[8 * 4 + 2];
      far_info_mode = peer_mode;
      far_info_classes = peer_count_classes;
      far_info_valid = 1;
      if (state == STATE_ACTIVE) begin
        if (far_x_valid && peer_x == far_x) begin
          // in raw mode the far end can no longer tell an init flit from data once a raw flit has left
          if (answer_active_init && !peer_complete && !(mode == MODE_RAW && raw_sent_active)) begin
            init_answers++;
          end
          return;
        end
        restarts++;
        note($sformatf("%s: far-end restart seen, exchange number %0d", name, peer_x));
        enter_init(0);
      end
      far_x = peer_x;
      far_x_valid = 1;

      // every init flit taken in init sets or clears the mismatch again
      mismatch = 0;
      if (peer_count_classes != classes) begin
        mismatch = 1;
      end
      if (peer_mode == mode && !mode_pending) begin
        requested = 0;
      end

      // which mode both ends use when they differ
      take = 0;
      if (peer_mode != mode) begin
        if (requested != peer_requested) begin
          take = peer_requested;
        end
        else if (requested) begin
          take = peer_mode < mode;
        end
        else if (fresh != peer_fresh) begin
          take = fresh;
        end
        else begin
          mismatch = 1;
        end
      end
      if (take) begin
        if ((peer_mode == MODE_RETRY_68) != (mode == MODE_RETRY_68)) begin
          drops += int'(pk_busy);
          pk_busy = 0;
        end
        mode = peer_mode;
        fresh = 0;
      end
      if (!mismatch && received_bit() && peer_mode == mode && peer_count_classes == classes && peer_received && peer_saw == xnum && (!hold_exchange || peer_complete)) begin
        complete(peer_complete);
      end
    endfunction

    function void take_mode(flit_t data);
      int requested_mode;
      requested_mode = int'(data[8 * 2 +: 2]);
      if (data[8 * 2 + 2]) begin
        far_drained = 1;
      end

      // a mode flit makes its mode pending as a write would, but only a write sets the requested bit,
      // and an end that did not write takes each later mode flit's mode as its new target
      if (mode_pending && !writer) begin
        pending_mode = requested_mode;
      end
      else if (!mode_pending && requested_mode != mode) begin
        mode_pending = 1;
        pending_mode = requested_mode;
        writer = 0;
        mode_timer = 0;
      end
    endfunction

    function void take_data(link_flit flit, bit second_ok);
      int seq;
      int behind;
      seq = seq_of(flit.data);
      behind = seq_diff(expect_seq, seq);
      if (seq == expect_seq) begin
        if (!second_ok) begin
          return;
        end
        expect_seq = (expect_seq + 1) & 255;
        nak_active = 0;
        nak_due = 0;
        if (mode == MODE_RETRY_68) begin
          unpack68(flit);
        end
        else begin
          deliver(flit.data, 0, flit, 7);
        end
      end
      else if (behind >= 1 && behind <= 128) begin
        return;
      end
      else begin
        seq_errors++;
        request_nak();
      end
    endfunction

    // the byte stream of retry-68, read as the receiver must
    function void unpack68(link_flit flit);
      bit holds_flit_byte;
      holds_flit_byte = 0;
      for (int beat = 0; beat < 8; beat++) begin
        int position;
        int last;
        position = first_payload(beat);
        last = last_payload(beat);
        while (position <= last) begin
          if (up_count > 0) begin
            up_buf[8 * up_count +: 8] = flit.data[8 * position +: 8];
            up_count++;
            position++;
            holds_flit_byte = 1;
            if (up_count == 68) begin
              deliver(up_buf, 1, flit, beat);
              up_count = 0;
            end
          end
          else if (last - position == 0) begin
            if (check_peer && flit.data[8 * position +: 8] != 8'h00) begin
              fail($sformatf("%s: pad byte %0d of seq %0d is %h", name, position, flit.seq, flit.data[8 * position +: 8]));
            end
            position++;
          end
          else if (flit.data[8 * position +: 16] == PAD_MARKER) begin
            for (int index = position + 2; index <= last; index++) begin
              if (check_peer && flit.data[8 * index +: 8] != 8'h00) begin
                fail($sformatf("%s: padding byte %0d after a pad marker in seq %0d is %h", name, index, flit.seq, flit.data[8 * index +: 8]));
                break;
              end
            end
            position = last + 1;
          end
          else begin
            up_buf = '0;
            up_buf[7:0] = flit.data[8 * position +: 8];
            up_count = 1;
            offsets_seen[position]++;
            position++;
            holds_flit_byte = 1;
          end
        end
      end
      if (check_peer && !holds_flit_byte) begin
        fail($sformatf("%s: data flit seq %0d holds no byte of a protocol flit", name, flit.seq));
      end
    endfunction

    function void deliver(flit_t data, bit short68, link_flit flit, int beat);
      int cls;
      pflit_t found;
      cls = class_in(data, short68);
      if (cls >= classes) begin
        drops++;
        return;
      end
      if (expect_in.take(cls, data, short68, 1, name, found)) begin
        delivered_cycles.push_back(flit.start_cycle + beat);
        if (!flit.replay && expect_in.last_in.exists(found.id) && mode != MODE_RAW) begin
          if (flit.contended) begin
            latency_excluded++;
          end
          else begin
            longint latency;
            latency = flit.start_cycle + beat - expect_in.last_in[found.id];
            latency_samples[short68]++;
            if (latency > latency_worst[short68]) begin
              latency_worst[short68] = latency;
            end
          end
        end
      end
      if (hold[cls]) begin
        held[cls]++;
        if (mode != MODE_RAW && held[cls] > pool_of(mode)) begin
          fail($sformatf("%s: class %0d holds %0d flits against a pool of %0d", name, cls, held[cls], pool_of(mode)));
        end
      end
      else if (state == STATE_ACTIVE) begin
        delivered[cls]++;
      end
    endfunction

    // checks on each flit the peer sent, before the channel acts on it
    function void check_sent(link_flit flit);
      flit_t data;
      int kind;
      int cls;
      bit contended;
      bit well_formed;
      int began;
      bit window;
      data = flit.data;
      kind = kind_of(data);
      flit.replay = 0;
      began = start_state.exists(flit.start_cycle) ? start_state[flit.start_cycle] : state;
      window = start_window.exists(flit.start_cycle) ? start_window[flit.start_cycle] : raw_init_window;
      start_state.delete(flit.start_cycle);
      start_window.delete(flit.start_cycle);
      if (!check_peer) begin
        return;
      end
      // a flit is raw or not by the state in which it started, since one in progress when link_up falls is still sent whole
      well_formed = half_ok(data, 0) && half_ok(data, 1);
      if (mode == MODE_RAW && began == STATE_ACTIVE && !(window && well_formed && kind == KIND_INIT)) begin
        flit.raw = 1;
        if (peer_first_raw_at < 0) begin
          peer_first_raw_at = flit.start_cycle;
        end
        if (peer_x_known && !peer_activated) begin
          peer_activation(flit, 0);
        end
        return;
      end
      note($sformatf("%s: peer %s flit at %0d seq %0d ack %0d nak %0d class %0d count %0d byte2 %h byte3 %h byte4 %h", name, kind_name(kind), flit.start_cycle, seq_of(data), ack_of(data), nak_of(data), h1_class_of(data), count_of(data), data[23:16], data[31:24], data[39:32]));
      if (!half_ok(data, 0) || !half_ok(data, 1)) begin
        fail($sformatf("%s: peer %s flit seq %0d with a bad CRC (first %0d, second %0d)", name, kind_name(kind), seq_of(data), half_ok(data, 0), half_ok(data, 1)));
      end
      if (data[15:10] != 6'd0) begin
        fail($sformatf("%s: peer flit with reserved header bits %h", name, data[15:10]));
      end
      if (kind != KIND_DATA && seq_of(data) != 0) begin
        fail($sformatf("%s: peer %s flit with sequence field %0d", name, kind_name(kind), seq_of(data)));
      end
      if (kind != KIND_DATA) begin
        check_zero_payload(data, kind);
      end
      if (kind == KIND_INIT) begin
        if (data[8 * 128 +: 16] != 16'd0) begin
          fail($sformatf("%s: peer init flit with H1 %h, expected 0", name, data[8 * 128 +: 16]));
        end
        peer_init_seen(flit);
      end
      else begin
        cls = h1_class_of(data);
        if (cls >= peer_classes) begin
          fail($sformatf("%s: peer flit carries credits of class %0d", name, cls));
        end
        if (state == STATE_ACTIVE && peer_class_valid && cls != (peer_last_class + 1) % peer_classes) begin
          fail($sformatf("%s: peer credit class went from %0d in a %s flit to %0d in the next, a %s flit", name, peer_last_class, kind_name(peer_last_kind), cls, kind_name(kind)));
        end
        peer_last_class = cls;
        peer_last_kind = kind;
        peer_class_valid = state == STATE_ACTIVE;
        if (peer_x_known && !peer_activated) begin
          peer_activation(flit, 0);
        end
      end
      if (state == STATE_ACTIVE && check_keepalive && !peer_quiet && peer_start_valid && flit.start_cycle - peer_last_start > IDLE_KEEPALIVE + 12) begin
        fail($sformatf("%s: no flit from the peer for %0d cycles while active", name, flit.start_cycle - peer_last_start));
      end
      peer_last_start = flit.start_cycle;
      peer_start_valid = state == STATE_ACTIVE;
      if (kind == KIND_INIT) begin
        peer_init_cycles.push_back(flit.start_cycle);
        if (state == STATE_ACTIVE) begin
          peer_init_active++;
          if (peer_init_active > peer_init_allowance && !livelock_reported) begin
            livelock_reported = 1;
            fail($sformatf("%s: %0d init flits from the peer while both ends are active; init flits are answered back and forth", name, peer_init_active));
          end
        end
      end
      if (kind == KIND_IDLE) begin
        peer_idle_cycles.push_back(flit.start_cycle);
      end
      if (state == STATE_ACTIVE && kind != KIND_INIT) begin
        check_peer_h1(flit);
      end
      if (state == STATE_ACTIVE && kind == KIND_DATA) begin
        check_peer_data(flit);
      end
      // a drained peer has an empty retry buffer, so its newest flit has been acknowledged to it
      if (state == STATE_ACTIVE && kind == KIND_MODE && data[8 * 2 + 2] && seq_diff((peer_next_new - 1) & 255, acked_by(flit.start_cycle)) != 0) begin
        fail($sformatf("%s: peer mode flit with the drained bit set while flit %0d is sent and only %0d acknowledged", name, (peer_next_new - 1) & 255, acked_by(flit.start_cycle)));
      end
      contended = flit.start_cycle == peer_prev_end + 1 && !peer_prev_clean;
      flit.contended = contended;
      peer_prev_end = flit.start_cycle + 7;
      peer_prev_clean = kind == KIND_DATA && !flit.replay && !contended;
    endfunction

    function void check_zero_payload(flit_t data, int kind);
      for (int index = 2; index < 254; index++) begin
        logic [7:0] allowed;
        if (is_link_byte(index)) begin
          continue;
        end
        allowed = 8'h00;
        if (kind == KIND_INIT && index == 2) begin
          allowed = 8'h3F;
        end
        if (kind == KIND_INIT && index == 3) begin
          allowed = 8'hFF;
        end
        if (kind == KIND_INIT && index == 4) begin
          allowed = 8'h07;
        end
        if (kind == KIND_MODE && index == 2) begin
          allowed = 8'h07;
        end
        if ((data[8 * index +: 8] & ~allowed) != 8'h00) begin
          fail($sformatf("%s: peer %s flit byte %0d is %h", name, kind_name(kind), index, data[8 * index +: 8]));
          break;
        end
      end
    endfunction

    // the peer's exchange as its init flits show it
    function void peer_init_seen(link_flit flit);
      logic [3:0] x;
      bit received;
      bit complete_bit;
      x = flit.data[8 * 3 +: 4];
      received = flit.data[8 * 4];
      complete_bit = flit.data[8 * 4 + 1];
      peer_init_at.push_back(flit.start_cycle);
      peer_init_bytes.push_back(flit.data[8 * 2 +: 24]);
      check_peer_fresh(flit.data);
      if (complete_bit && !received) begin
        fail($sformatf("%s: peer init flit with its complete bit set and its received bit clear", name));
      end
      if (!peer_x_known || x != peer_x || (peer_activated && !complete_bit)) begin
        if (peer_x_known && x == peer_x) begin
          fail($sformatf("%s: peer init flit with its complete bit clear after it became active in exchange %0d", name, x));
        end
        new_peer_exchange(x, flit.start_cycle);
      end
      if (!complete_bit) begin
        shadow_nak_owed = 0;
        if (received && peer_received_set < 0) begin
          peer_received_set = flit.start_cycle;
        end
        if (!received) begin
          peer_received_clear = flit.start_cycle;
          if (peer_received_set >= 0) begin
            fail($sformatf("%s: peer received bit fell within exchange %0d", name, x));
          end
        end
      end
      else if (!peer_activated) begin
        peer_activation(flit, 1);
      end
    endfunction

    // set by a reset, cleared by a write of MODE, by taking the far mode and on becoming active
    function void check_peer_fresh(flit_t data);
      int peer_mode;
      bit peer_fresh;
      peer_mode = int'(data[8 * 2 +: 2]);
      peer_fresh = data[8 * 4 + 2];
      if (data[8 * 4 + 1] && peer_fresh_expect == 1) begin
        peer_fresh_expect = 0;
      end
      if (peer_fresh_expect == 1 && !peer_fresh) begin
        if (peer_mode_differed && peer_mode == mode) begin
          peer_fresh_expect = 0;
        end
        else begin
          fail($sformatf("%s: peer init flit with its fresh bit clear, although it was reset and has neither completed an exchange nor taken the far mode since", name));
          peer_fresh_expect = -1;
        end
      end
      else if (peer_fresh_expect == 0 && peer_fresh) begin
        fail($sformatf("%s: peer init flit with its fresh bit set, although it has written or taken a mode or completed an exchange since its last reset", name));
        peer_fresh_expect = -1;
      end
      if (peer_mode != mode) begin
        peer_mode_differed = 1;
      end
    endfunction

    function void new_peer_exchange(logic [3:0] x, longint start);
      expect_in.allow_loss_held(started_id, started_pending, mode == MODE_RETRY_68 ? 3 : 1);
      peer_x = x;
      peer_x_known = 1;
      peer_activated = 0;
      peer_exchange_start = start;
      peer_received_clear = start;
      peer_received_set = -1;
      eligible_at.delete();
      eligible_complete.delete();
      answerable_at.delete();
      tx_new_seq = 0;
      stream_count = 0;
      started_pending = 0;
    endfunction

    // the peer's first flit as an active end: its own init flit is due unless the one it completed on had the complete bit
    function void peer_activation(link_flit flit, bit is_init);
      longint ambiguous_from;
      longint ambiguous_to;
      int ones;
      int zeros;
      longint first_at;
      bit after_found;
      peer_activated = 1;
      if (peer_fresh_expect == 1) begin
        peer_fresh_expect = 0;
      end
      ambiguous_from = peer_received_clear - 12;
      ambiguous_to = (peer_received_set >= 0 ? peer_received_set : flit.start_cycle) + 2;
      ones = 0;
      zeros = 0;
      first_at = -1;
      after_found = 0;
      for (int index = 0; index < eligible_at.size(); index++) begin
        bit candidate;
        candidate = 0;
        if (eligible_at[index] > ambiguous_from && eligible_at[index] <= ambiguous_to && eligible_at[index] < flit.start_cycle) begin
          candidate = 1;
        end
        else if (eligible_at[index] > ambiguous_to && eligible_at[index] < flit.start_cycle && !after_found) begin
          candidate = 1;
          after_found = 1;
        end
        if (candidate) begin
          if (first_at < 0) begin
            first_at = eligible_at[index];
          end
          ones += int'(eligible_complete[index]);
          zeros += int'(!eligible_complete[index]);
        end
      end
      note($sformatf("%s: peer active at %0d with %s, candidates with complete bit %0d set and %0d clear", name, flit.start_cycle, is_init ? "an init flit" : "no init flit", ones, zeros));
      if (ones + zeros == 0) begin
        return;
      end
      activation_checks++;
      if (zeros > 0 && ones == 0 && !is_init) begin
        fail($sformatf("%s: peer completed exchange %0d on an init flit with its complete bit clear (at its pins by cycle %0d) and sent a %s flit at %0d without its own init flit first", name, peer_x, first_at, flit.raw ? "raw" : kind_name(kind_of(flit.data)), flit.start_cycle));
      end
      if (ones > 0 && zeros == 0 && is_init) begin
        bit answer;
        answer = 0;
        foreach (answerable_at[index]) begin
          if (answerable_at[index] >= first_at && answerable_at[index] < flit.start_cycle) begin
            answer = 1;
          end
        end
        if (!answer) begin
          fail($sformatf("%s: peer sent an init flit at %0d on becoming active in exchange %0d, although every init flit it can have completed on (from cycle %0d) had its complete bit set", name, flit.start_cycle, peer_x, first_at));
        end
      end
      if (is_init) begin
        activation_inits++;
      end
    endfunction

    // the peer's transmit pins, beat by beat, to know which north flits have started on the link
    int track_beat_index;
    bit track_new;
    bit track_raw;

    function void track_beat(bit valid, bit start, beat_t data);
      if (!valid) begin
        return;
      end
      if (start) begin
        // a flit that starts after link_up fell is the one the peer had in progress
        start_state[cycle - 1] = state == STATE_DOWN ? state_before_down : state;
        start_window[cycle - 1] = raw_init_window;
        track_beat_index = 0;
        track_raw = 0;
        track_new = 0;
        if (mode == MODE_RAW && data[15:0] != {14'd0, 2'(KIND_INIT)}) begin
          track_raw = 1;
          track_new = 1;
        end
        else if (mode != MODE_RAW && data[1:0] == 2'(KIND_DATA) && int'(data[9:2]) == tx_new_seq) begin
          track_new = 1;
          tx_new_seq = (tx_new_seq + 1) & 255;
        end
      end
      else begin
        track_beat_index++;
      end
      if (!track_new || track_beat_index > 7) begin
        return;
      end
      if (mode != MODE_RETRY_68) begin
        if (track_beat_index == 0) begin
          started_id = data[8 * 4 +: 32];
          started_pending = 0;
          stream_flits++;
        end
        return;
      end
      begin
        int position;
        int last;
        position = first_payload(track_beat_index) - 32 * track_beat_index;
        last = last_payload(track_beat_index) - 32 * track_beat_index;
        while (position <= last) begin
          if (stream_count > 0) begin
            if (stream_count >= 2 && stream_count < 6) begin
              stream_id[8 * (stream_count - 2) +: 8] = data[8 * position +: 8];
            end
            stream_count++;
            position++;
            if (stream_count == 6) begin
              started_id = stream_id;
              started_pending = 0;
            end
            if (stream_count == 68) begin
              stream_count = 0;
            end
          end
          else if (last - position == 0) begin
            position++;
          end
          else if (data[8 * position +: 16] == PAD_MARKER) begin
            position = last + 1;
          end
          else begin
            stream_count = 1;
            started_pending = 1;
            stream_flits++;
            position++;
          end
        end
      end
    endfunction

    function int acked_by(longint when);
      int value;
      value = 255;
      for (int index = 0; index < ack_time.size(); index++) begin
        if (ack_time[index] > when) begin
          break;
        end
        value = ack_value[index];
      end
      return value;
    endfunction

    // when the acknowledgement value first reached the peer intact
    function longint acked_time_of(int value);
      for (int index = ack_value.size() - 1; index >= 0; index--) begin
        if (ack_value[index] == (value & 255)) begin
          return ack_time[index];
        end
      end
      return -1;
    endfunction

    function void check_peer_h1(link_flit flit);
      int ack;
      ack = ack_of(flit.data);
      if (h1_class_of(flit.data) < 4 && first_count[h1_class_of(flit.data)] < 0) begin
        first_count[h1_class_of(flit.data)] = count_of(flit.data);
      end
      if (seq_diff(ack, peer_last_ack) >= 128) begin
        fail($sformatf("%s: peer acknowledgement went back from %0d to %0d", name, peer_last_ack, ack));
      end
      if (seq_diff((shadow_e - 1) & 255, ack) >= 128) begin
        fail($sformatf("%s: peer acknowledged %0d, but only flits up to %0d reached it intact", name, ack, (shadow_e - 1) & 255));
      end
      peer_last_ack = ack;
      if (nak_of(flit.data)) begin
        shadow_nak_owed = 0;
        if (peer_nak_valid && flit.start_cycle - peer_last_nak < NAK_TIMEOUT - 8 && ack == peer_nak_ack) begin
          fail($sformatf("%s: peer NAK repeated after %0d cycles with no data received in order", name, flit.start_cycle - peer_last_nak));
        end
        peer_last_nak = flit.start_cycle;
        peer_nak_valid = 1;
        peer_nak_ack = ack;
        peer_nak_cycles.push_back(flit.start_cycle);
      end
    endfunction

    function void check_peer_data(link_flit flit);
      int seq;
      int back;
      seq = seq_of(flit.data);
      peer_data_flits++;
      if (seq == peer_next_new) begin
        int acked;
        acked = acked_by(flit.start_cycle);
        if (seq_diff(seq, acked) > WINDOW) begin
          fail($sformatf("%s: peer sent new flit %0d with only %0d acknowledged, beyond the window", name, seq, acked));
        end
        peer_copy[seq] = flit.data;
        peer_next_new = (seq + 1) & 255;
        new_starts.push_back(flit.start_cycle);
      end
      else begin
        int settled;
        back = seq_diff(peer_next_new, seq);
        flit.replay = 1;
        if (back < 1 || back > WINDOW) begin
          fail($sformatf("%s: peer data flit %0d, next new is %0d", name, seq, peer_next_new));
        end
        else if (peer_copy.exists(seq)) begin
          for (int index = 2; index < 254; index++) begin
            if (is_link_byte(index)) begin
              continue;
            end
            if (peer_copy[seq][8 * index +: 8] != flit.data[8 * index +: 8]) begin
              fail($sformatf("%s: replay of %0d differs at byte %0d", name, seq, index));
              break;
            end
          end
        end
        if (!peer_prev_valid || !peer_prev_replay || seq != ((peer_prev_seq + 1) & 255)) begin
          peer_replay_cycles.push_back(flit.start_cycle);
          peer_replay_seqs.push_back(seq);
          replay_h1_cycle.push_back(flit.start_cycle);
          replay_h1_ack.push_back(ack_of(flit.data));
          replay_h1_class.push_back(h1_class_of(flit.data));
          replay_h1_count.push_back(count_of(flit.data));
          note($sformatf("%s: peer replay from %0d", name, seq));
          if (expect_no_replay) begin
            fail($sformatf("%s: peer replay from %0d with no error on the link", name, seq));
          end
        end
        settled = acked_by(flit.start_cycle - 48);
        if (ack_time.size() > 0 && seq_diff(settled, seq) < 128) begin
          fail($sformatf("%s: peer replayed %0d, acknowledged by %0d more than 48 cycles before", name, seq, settled));
        end
      end
      peer_prev_seq = seq;
      peer_prev_replay = flit.replay;
      peer_prev_valid = 1;
    endfunction

    // flits this end sends
    function link_flit framed(link_flit flit);
      int cls;
      int count;
      if (flit.kind == KIND_INIT) begin
        flit.data = frame(flit.data, KIND_INIT, 0, 0, 0, 0, 0);
        keepalive_timer = 0;
        return flit;
      end
      cls = rot_class;
      count = delivered[cls] & 31;
      flit.data = frame(flit.data, flit.kind, flit.kind == KIND_DATA ? flit.seq : 0, ack_now(), nak_due, cls, count);
      sent_ack = ack_now();
      sent_count[cls] = count;
      rot_class = (rot_class + 1) % classes;
      if (nak_due) begin
        nak_due = 0;
        nak_timer = 0;
      end
      change_wait = 0;
      keepalive_timer = 0;
      return flit;
    endfunction

    function link_flit init_flit(bit complete_bit = 1);
      link_flit flit;
      flit = new();
      flit.kind = KIND_INIT;
      flit.data[8 * 2 +: 8] = {2'b00, requested, 3'(classes), 2'(mode)};
      flit.data[8 * 3 +: 8] = {far_x, xnum};
      flit.data[8 * 4] = received_bit();
      flit.data[8 * 4 + 1] = state == STATE_ACTIVE && complete_bit;
      flit.data[8 * 4 + 2] = fresh;
      return framed(flit);
    endfunction

    function link_flit mode_flit();
      link_flit flit;
      flit = new();
      flit.kind = KIND_MODE;
      drained_sent = drained() && (mode_flit_sent || !writer);
      flit.data[8 * 2 +: 8] = {5'd0, drained_sent, 2'(pending_mode)};
      mode_flit_sent = 1;
      note($sformatf("%s: mode flit for %s, drained %0d", name, mode_name(pending_mode), drained_sent));
      mode_timer = 0;
      mode_flit_due = 0;
      return framed(flit);
    endfunction

    function link_flit idle_flit();
      link_flit flit;
      flit = new();
      flit.kind = KIND_IDLE;
      return framed(flit);
    endfunction

    function bit pick_class(output int cls, input bit need_credit);
      cls = 0;
      for (int step = 0; step < classes; step++) begin
        int candidate;
        candidate = (rr_class + step) % classes;
        if (candidate < 4 && gen_count[candidate] > 0 && (!need_credit || credit[candidate] > 0)) begin
          cls = candidate;
          rr_class = (candidate + 1) % classes;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit data_ready();
      int cls;
      int saved;
      bit found;
      if (pk_busy || unknown_class_flits > 0) begin
        return 1;
      end
      saved = rr_class;
      found = pick_class(cls, mode != MODE_RAW);
      rr_class = saved;
      return found;
    endfunction

    function pflit_t take_flit(int cls, bit short68);
      pflit_t flit;
      flit = new_pflit(cls, short68);
      gen_count[cls]--;
      if (mode != MODE_RAW) begin
        credit[cls]--;
      end
      sent_out.add(flit, mode);
      taken_ids.push_back(flit.id);
      return flit;
    endfunction

    function link_flit data_flit();
      link_flit flit;
      int cls;
      pflit_t proto;
      flit = new();
      flit.kind = KIND_DATA;
      if (mode == MODE_RETRY_68) begin
        pack68(flit);
      end
      else begin
        if (unknown_class_flits > 0) begin
          unknown_class_flits--;
          proto = new_pflit(classes, 0);
        end
        else begin
          void'(pick_class(cls, mode != MODE_RAW));
          proto = take_flit(cls, 0);
          flit.ends_id.push_back(proto.id);
          flit.ends_beat.push_back(7);
          flit.note_holder(proto.id, 0);
          flit.note_holder(proto.id, 1);
        end
        flit.data = proto.data;
      end
      if (mode == MODE_RAW) begin
        flit.raw = 1;
        raw_sent++;
        raw_sent_active = 1;
        keepalive_timer = 0;
        return flit;
      end
      flit.seq = next_seq;
      next_seq = (next_seq + 1) & 255;
      retry_q.push_back(flit.copy());
      return framed(flit);
    endfunction

    function void pack68(link_flit flit);
      bit any;
      any = 0;
      flit.data = '0;
      for (int beat = 0; beat < 8; beat++) begin
        int position;
        int last;
        position = first_payload(beat);
        last = last_payload(beat);
        while (position <= last) begin
          if (pk_busy) begin
            flit.data[8 * position +: 8] = pk_flit.data[8 * pk_pos +: 8];
            flit.note_holder(pk_flit.id, int'(position >= 128));
            position++;
            pk_pos++;
            any = 1;
            if (pk_pos == 68) begin
              pk_busy = 0;
              if (pk_flit.cls < classes) begin
                flit.ends_id.push_back(pk_flit.id);
                flit.ends_beat.push_back(beat);
              end
            end
          end
          else if (last - position == 0) begin
            position++;
          end
          else if (beat < pack_start_beat) begin
            flit.data[8 * position +: 16] = PAD_MARKER;
            position = last + 1;
          end
          else begin
            int cls;
            bit take;
            take = 0;
            if (unknown_class_flits > 0) begin
              unknown_class_flits--;
              pk_flit = new_pflit(classes, 1);
              take = 1;
            end
            else if ((!any || int'($urandom_range(99)) >= pad_percent) && !mode_pending && pick_class(cls, 1)) begin
              offsets_sent[position]++;
              pk_flit = take_flit(cls, 1);
              take = 1;
            end
            if (take) begin
              pk_busy = 1;
              pk_pos = 0;
            end
            else begin
              flit.data[8 * position +: 16] = PAD_MARKER;
              position = last + 1;
            end
          end
        end
      end
      pack_start_beat = 0;
    endfunction

    function link_flit replay_flit();
      int index;
      link_flit flit;
      index = seq_diff(replay_seq, retry_q[0].seq);
      if (index >= 128) begin
        replay_seq = retry_q[0].seq;
        index = 0;
      end
      if (index >= retry_q.size()) begin
        replaying = 0;
        return null;
      end
      flit = retry_q[index].copy();
      flit.replay = 1;
      replay_seq = (replay_seq + 1) & 255;
      return framed(flit);
    endfunction

    function bit changes_waiting();
      if (sent_ack != ack_now()) begin
        return 1;
      end
      for (int cls = 0; cls < classes && cls < 4; cls++) begin
        if (sent_count[cls] != (delivered[cls] & 31)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function link_flit build();
      link_flit final_flit;
      if (state == STATE_INIT) begin
        // an init flit that a run asks for leaves at the next free slot, whatever the interval
        if ((init_timer >= init_interval && !silent_init) || init_now) begin
          init_timer = 0;
          init_now = 0;
          init_flits_sent++;
          return init_flit();
        end
        return null;
      end
      if (state != STATE_ACTIVE) begin
        return null;
      end
      if (mode == MODE_RAW) begin
        if (active_init_due || init_answers > 0) begin
          if (active_init_due) begin
            active_init_due = 0;
          end
          else begin
            init_answers--;
          end
          return init_flit();
        end
        if (!paused && !mode_pending && data_ready()) begin
          return data_flit();
        end
        return null;
      end
      if (stale_inits > 0 || complete_inits > 0) begin
        if (stale_inits > 0) begin
          stale_inits--;
          return init_flit(0);
        end
        complete_inits--;
        return init_flit(1);
      end
      if (active_init_due || init_answers > 0) begin
        if (!active_init_due) begin
          init_answers--;
          return init_flit();
        end
        active_init_due = 0;
        final_flit = init_flit();

        // a write held for the final init flit, so that its mode flit leaves right behind the final
        if (write_after_final >= 0) begin
          write_mode(write_after_final);
          write_after_final = -1;
        end
        return final_flit;
      end
      if (replay_pending && retry_q.size() > 0) begin
        replay_pending = 0;
        replaying = 1;
        replays++;
        last_replay_at = cycle;
        replay_timer = 0;
      end
      if (replaying && retry_q.size() > 0) begin
        link_flit flit;
        flit = replay_flit();
        if (flit != null) begin
          return flit;
        end
      end
      replaying = 0;
      if (mode_pending && mode_flit_due) begin
        return mode_flit();
      end
      if ((pk_busy || (!paused && !mode_pending)) && retry_q.size() < WINDOW && data_ready()) begin
        return data_flit();
      end
      if (change_wait >= IDLE_WAIT || keepalive_timer >= IDLE_KEEPALIVE) begin
        return idle_flit();
      end
      return null;
    endfunction

    // bookkeeping for flits that reached the peer's pins
    function void presented();
      while (out.presented.size() > 0) begin
        link_flit flit;
        flit = out.presented.pop_front();
        for (int index = 0; index < flit.ends_id.size(); index++) begin
          if (!sent_out.last_in.exists(flit.ends_id[index])) begin
            sent_out.last_in[flit.ends_id[index]] = flit.start_cycle + flit.ends_beat[index];
            sent_out.first_ok[flit.ends_id[index]] = flit.action == ACT_NONE && !flit.rejected[flit.ends_beat[index] / 4];
          end
        end
        if (!flit.raw && flit.action == ACT_NONE && flit.kind == KIND_INIT && peer_x_known) begin
          if (flit.data[8 * 4] && flit.data[8 * 3 + 4 +: 4] == peer_x) begin
            eligible_at.push_back(flit.start_cycle + 7);
            eligible_complete.push_back(flit.data[8 * 4 + 1]);
          end
          if (!flit.data[8 * 4 + 1]) begin
            answerable_at.push_back(flit.start_cycle + 7);
          end
        end
        if (!flit.raw && flit.replay && flit.kind == KIND_DATA && !own_replay_at.exists(flit.seq)) begin
          own_replay_at[flit.seq] = flit.start_cycle;
        end
        if (!flit.raw && !flit.replay && flit.kind == KIND_DATA) begin
          own_data_at[flit.seq] = flit.start_cycle;
        end
        if (!flit.raw && flit.action == ACT_NONE && flit.kind != KIND_INIT && nak_of(flit.data)) begin
          own_nak_at.push_back(flit.start_cycle);
        end
        if (!flit.raw && flit.kind == KIND_INIT) begin
          own_init_at.push_back(flit.start_cycle);
          own_init_complete.push_back(flit.data[8 * 4 + 1]);
          own_init_bytes.push_back(flit.data[8 * 2 +: 24]);
          own_init_intact.push_back(flit.action == ACT_NONE);
        end
        if (!flit.raw && flit.kind == KIND_MODE) begin
          own_mode_at.push_back(flit.start_cycle);
        end
        if (!flit.raw && flit.kind == KIND_DATA) begin
          note_rejected(flit);
        end
        if (!flit.raw && flit.action == ACT_NONE && flit.kind == KIND_MODE && flit.data[8 * 2 + 2] && drained_at < 0) begin
          drained_at = flit.start_cycle;
        end
        if (!flit.raw && flit.action == ACT_NONE && flit.kind != KIND_INIT && state == STATE_ACTIVE) begin
          if (ack_value.size() == 0 || ack_value[$] != ack_of(flit.data)) begin
            ack_time.push_back(flit.start_cycle + 7);
            ack_value.push_back(ack_of(flit.data));
          end
        end
      end
    endfunction

    // rejected halves open records, and an accepted first half closes them
    function void note_rejected(link_flit flit);
      if (flit.accepted[0]) begin
        foreach (reject_until[index]) begin
          if (reject_until[index] < 0) begin
            reject_until[index] = flit.start_cycle;
          end
        end
      end
      for (int half = 0; half < 2; half++) begin
        if (flit.rejected[half]) begin
          rejected_halves++;
          unread_halves += int'(flit.unread[half]);
          foreach (flit.holds_id[half][index]) begin
            reject_id.push_back(flit.holds_id[half][index]);
            reject_from.push_back(flit.start_cycle);
            reject_until.push_back(-1);

            // a flit that begins in a first half that was read can start north from that half
            reject_unread.push_back(flit.unread[half] && !(half == 1 && !flit.unread[0] && flit.holds(flit.holds_id[half][index], 0)));
          end
        end
      end
    endfunction

    // the peer's receiver as the specification has it, fed with what the channel delivers
    function void shadow_receive(link_flit flit);
      bit first_ok;
      bit second_ok;
      bit duplicate;
      bit ahead;

      // halves accepted and rejected, duplicates of a replay left out
      if (flit.kind == KIND_DATA) begin
        duplicate = seq_diff(shadow_e, flit.seq) >= 1 && seq_diff(shadow_e, flit.seq) <= 128;
        flit.accepted[0] = flit.action == ACT_NONE || flit.action == ACT_CORRUPT_SECOND;
        flit.accepted[0] = flit.accepted[0] && flit.seq == shadow_e;
        flit.accepted[1] = flit.accepted[0] && flit.action == ACT_NONE;
        flit.rejected[0] = !duplicate && !flit.accepted[0];
        flit.rejected[1] = !duplicate && !flit.accepted[1];

        // the unpacker never reads a lost half, a first half out of sequence or a second half after a first half not accepted
        flit.unread[0] = flit.rejected[0] && (flit.action == ACT_DROP || flit.seq != shadow_e);
        flit.unread[1] = flit.rejected[1] && !flit.accepted[0];
      end
      if (flit.action == ACT_DROP) begin
        return;
      end
      first_ok = flit.action != ACT_CORRUPT_FIRST && flit.action != ACT_CORRUPT_BOTH;
      second_ok = flit.action != ACT_CORRUPT_SECOND && flit.action != ACT_CORRUPT_BOTH;
      shadow_crc_errors += int'(!first_ok) + int'(!second_ok);
      ahead = first_ok && flit.kind == KIND_DATA && flit.seq != shadow_e && (seq_diff(shadow_e, flit.seq) < 1 || seq_diff(shadow_e, flit.seq) > 128);
      if (!first_ok || !second_ok || ahead) begin
        if (state == STATE_ACTIVE && peer_activated && !shadow_nak_active) begin
          shadow_nak_active = 1;
          shadow_nak_owed = 1;
          shadow_nak_since = cycle + 8 + out.delay;

          // a first half that fails or is out of sequence is known from the last beat of that half
          rx_nak_at.push_back(cycle + (!first_ok || ahead ? 4 : 8) + out.delay);
          rx_nak_request.push_back(1);
        end
      end
      if (first_ok && flit.kind == KIND_DATA) begin
        if (flit.seq == shadow_e) begin
          if (second_ok) begin
            shadow_nak_active = 0;
            shadow_nak_owed = 0;
            shadow_e = (shadow_e + 1) & 255;
            rx_ack_at.push_back(cycle + 8 + out.delay);
            rx_ack_value.push_back(flit.seq);
            rx_nak_at.push_back(cycle + 8 + out.delay);
            rx_nak_request.push_back(0);
            if (state == STATE_ACTIVE) begin
              waiting_seq.push_back(flit.seq);
              waiting_since.push_back(cycle + 8 + out.delay);
            end
          end
        end
        else if (seq_diff(shadow_e, flit.seq) < 1 || seq_diff(shadow_e, flit.seq) > 128) begin
          shadow_seq_errors++;
        end
      end
    endfunction

    function void step(bit link_up);
      if (!link_up) begin
        if (state != STATE_DOWN) begin
          go_down();
        end
        retrain = 0;
      end
      else if (state == STATE_DOWN && !stay_down && !retrain) begin
        enter_init(1);
      end
      for (int cls = 0; cls < 4; cls++) begin
        if (!hold[cls] && held[cls] > 0) begin
          held[cls]--;
          if (state == STATE_ACTIVE) begin
            delivered[cls]++;
          end
        end
      end
      presented();
      if (state == STATE_DOWN) begin
        return;
      end
      init_timer++;
      keepalive_timer++;
      if (state == STATE_INIT) begin
        init_cycles++;
        queues_clear = queues_clear || (init_cycles >= INIT_INTERVAL && held_total() == 0);
      end
      if (state == STATE_INIT && !mismatch && !mute && !no_timeout && cycle - exchange_start > EXCHANGE_TIMEOUT) begin
        retrain = 1;
      end
      if (nak_active) begin
        nak_timer++;
        if (nak_timer >= NAK_TIMEOUT) begin
          nak_due = 1;
          nak_timer = 0;
        end
      end
      if (retry_q.size() > 0) begin
        replay_timer++;
        if (replay_timer >= REPLAY_TIMEOUT) begin
          replay_pending = 1;
          replay_seq = retry_q[0].seq;
          replay_timer = 0;
        end
      end
      else begin
        replay_timer = 0;
      end
      if (state == STATE_ACTIVE && changes_waiting()) begin
        change_wait++;
      end
      else begin
        change_wait = 0;
      end
      if (state == STATE_ACTIVE && mode_pending) begin
        if (mode != MODE_RAW) begin
          mode_timer++;
          if (mode_flit_sent && mode_timer >= MODE_REPEAT) begin
            mode_flit_due = 1;
          end
          if (drained() && !drained_sent) begin
            mode_flit_due = 1;
          end
          if (writer && drained() && far_drained) begin
            retrain = 1;
          end
        end
        else if (writer) begin
          retrain = 1;
        end
      end
      if (state == STATE_ACTIVE && check_ack_delay && !peer_quiet && waiting_seq.size() > 0 && cycle - waiting_since[0] > 100) begin
        fail($sformatf("%s: flit %0d reached the peer intact %0d cycles ago and is not acknowledged", name, waiting_seq[0], cycle - waiting_since[0]));
        void'(waiting_seq.pop_front());
        void'(waiting_since.pop_front());
      end
      if (state == STATE_ACTIVE && shadow_nak_owed && cycle > shadow_nak_since + NAK_SEND_LIMIT + 9 + in.delay) begin
        fail($sformatf("%s: peer owes a NAK for a flit that reached it by cycle %0d and has sent none in %0d cycles", name, shadow_nak_since, cycle - shadow_nak_since));
        shadow_nak_owed = 0;
      end
      if (!mute && out.free_now()) begin
        link_flit flit;
        flit = build();
        if (flit != null) begin
          note($sformatf("%s: sends %s flit seq %0d ack %0d nak %0d class %0d count %0d%0s", name, flit.raw ? "raw" : kind_name(flit.kind), flit.seq, ack_of(flit.data), nak_of(flit.data), h1_class_of(flit.data), count_of(flit.data), flit.replay ? ", replay" : ""));
          out.send(flit);
          if (!flit.raw) begin
            shadow_receive(flit);
          end
        end
      end
    endfunction

  endclass

endpackage
