package d2d_north_pkg;

  import d2d_link_pkg::*;

  typedef struct {
    bit write;
    int address;
    logic [31:0] data;
    bit expect_error;
    logic [31:0] expect_value;
    logic [31:0] value_mask;
  } cfg_request_t;

  // a request driven in cycle t is taken on the edge of t + 1, so its response is due by t + 7
  localparam int RESPONSE_READY = 7;

  class north_model;
    scoreboard tx_sb;
    scoreboard rx_sb;
    int mode;
    bit link_ready;
    bit closed;
    bit reset_pending;

    // transmit traffic
    int to_send [4];
    int gap_min;
    int gap_max;
    int gap_left;
    bit junk;
    bit in_flit;
    pflit_t current;
    int current_mode;
    int beat;
    int beats;
    int rr_class;
    int flits_taken [4];
    longint flit_take_cycles [$];
    bit no_new_flits;
    bit raw_always;
    longint mode_write_cycle;

    // link credits from the adapter
    int credit [4];
    int credit_resets;
    longint credit_reset_cycles [$];
    int credit_pulses [4];

    // configuration
    cfg_request_t cfg_queue [$];
    cfg_request_t cfg_current;
    bit cfg_busy;
    longint cfg_taken;
    int cfg_done;
    logic [255:0] cfg_last;
    bit cfg_first_cycle;
    bit cfg_late_reported;

    // receive
    bit rx_in;
    int rx_beats;
    int rx_cls;
    flit_t rx_buffer;
    longint rx_first;
    longint bus_last_beat;
    bit rx_contended;
    int buffer_size [4];
    int pending_pulses [4];
    bit withhold [4];
    int withheld_count [4];
    int given [4];
    int used [4];
    int delivered [4];
    int delivered_epoch [4];
    int aborts;
    int start_order [$];
    longint rx_done_cycles [$];
    longint rx_start_log [$];
    int unsigned rx_id_log [$];
    bit rx_abort_log [$];
    int rx_beats_log [$];
    int mode_writes;
    int mode_written;
    longint mode_response_cycle;
    longint rx_latency_worst [2];
    int rx_latency_samples [2];
    int rx_latency_excluded;

    // outputs
    bit tx_valid;
    beat_t tx_data;
    bit tx_cfg;
    logic [3:0] rx_credit;

    function new(scoreboard tx_sb, scoreboard rx_sb);
      this.tx_sb = tx_sb;
      this.rx_sb = rx_sb;
      mode = MODE_RETRY_256;
      link_ready = 0;
      closed = 0;
      reset_pending = 0;
      gap_min = 0;
      gap_max = 0;
      gap_left = 0;
      junk = 1;
      in_flit = 0;
      beat = 0;
      beats = 8;
      current_mode = mode;
      rr_class = 0;
      no_new_flits = 0;
      raw_always = 0;
      mode_write_cycle = -1;
      credit_resets = 0;
      mode_writes = 0;
      mode_response_cycle = -1;
      cfg_busy = 0;
      cfg_taken = 0;
      cfg_done = 0;
      cfg_last = '0;
      cfg_first_cycle = 0;
      cfg_late_reported = 0;
      rx_in = 0;
      rx_beats = 0;
      rx_cls = 0;
      rx_buffer = '0;
      rx_first = 0;
      bus_last_beat = -10;
      rx_contended = 0;
      aborts = 0;
      rx_latency_excluded = 0;
      for (int index = 0; index < 2; index++) begin
        rx_latency_worst[index] = 0;
        rx_latency_samples[index] = 0;
      end
      for (int cls = 0; cls < 4; cls++) begin
        to_send[cls] = 0;
        flits_taken[cls] = 0;
        credit[cls] = 0;
        credit_pulses[cls] = 0;
        buffer_size[cls] = 4;
        pending_pulses[cls] = 0;
        withhold[cls] = 0;
        withheld_count[cls] = 0;
        given[cls] = 0;
        used[cls] = 0;
        delivered[cls] = 0;
        delivered_epoch[cls] = 0;
      end
      tx_valid = 0;
      tx_data = '0;
      tx_cfg = 0;
      rx_credit = '0;
    endfunction

    function int to_send_total();
      return to_send[0] + to_send[1] + to_send[2] + to_send[3];
    endfunction

    function int credit_total();
      return credit[0] + credit[1] + credit[2] + credit[3];
    endfunction

    // the ports have closed: whatever was cut is lost
    function void ports_closed();
      in_flit = 0;
      cfg_busy = 0;
      rx_in = 0;
      for (int cls = 0; cls < 4; cls++) begin
        credit[cls] = 0;
        given[cls] = 0;
        used[cls] = 0;
        pending_pulses[cls] = 0;
      end
      tx_sb.allow_loss();
      rx_sb.allow_loss();
      tx_sb.held_bound = int'(tx_sb.taken_ids.size()) - 1;
    endfunction

    // the ports have opened: the protocol layer returns its buffer sizes
    function void ports_opened();
      for (int cls = 0; cls < 4; cls++) begin
        pending_pulses[cls] = buffer_size[cls];
      end
    endfunction

    function void cfg(bit write, int address, logic [31:0] data, bit expect_error, logic [31:0] expect_value, logic [31:0] value_mask);
      cfg_request_t request;
      request.write = write;
      request.address = address;
      request.data = data;
      request.expect_error = expect_error;
      request.expect_value = expect_value;
      request.value_mask = value_mask;
      cfg_queue.push_back(request);
    endfunction

    function bit cfg_idle();
      return cfg_queue.size() == 0 && !cfg_busy;
    endfunction

    function beat_t junk_beat();
      beat_t value;
      for (int word = 0; word < 8; word++) begin
        value[32 * word +: 32] = $urandom;
      end
      return value;
    endfunction

    // outputs of the adapter in this cycle
    function void observe(bit tx_ready, bit tx_cfg_ready, logic [3:0] tx_credit, bit credit_reset, bit rx_valid, beat_t rx_data, logic [1:0] rx_class, bit rx_last, bit rx_abort, bit rx_cfg);
      // rx_abort is judged in every cycle, with the ports closed too
      if (rx_abort && !rx_last) begin
        fail($sformatf("rx_abort without rx_last, rx_valid %0d", rx_valid));
      end
      if (closed) begin
        if (tx_ready || tx_cfg_ready || rx_valid || tx_credit != 0 || credit_reset) begin
          fail($sformatf("port open while closed by reset: tx_ready %0d tx_cfg_ready %0d rx_valid %0d tx_credit %b credit_reset %0d", tx_ready, tx_cfg_ready, rx_valid, tx_credit, credit_reset));
        end
        return;
      end

      // link credits
      if (credit_reset) begin
        if (tx_credit != 0) begin
          fail($sformatf("tx_credit %b in the cycle of credit_reset", tx_credit));
        end
        credit_resets++;
        credit_reset_cycles.push_back(cycle);
        rx_sb.allow_loss();
        note("north: credit_reset");
        for (int cls = 0; cls < 4; cls++) begin
          credit[cls] = 0;
          delivered_epoch[cls] = 0;
        end
      end
      for (int cls = 0; cls < 4; cls++) begin
        if (tx_credit[cls]) begin
          if (cls >= CLASSES) begin
            fail($sformatf("tx_credit pulse for class %0d", cls));
          end
          if (mode == MODE_RAW && link_ready) begin
            fail($sformatf("tx_credit pulse for class %0d in raw mode", cls));
          end
          credit[cls]++;
          credit_pulses[cls]++;
          if (mode != MODE_RAW && credit[cls] > pool_of(mode)) begin
            fail($sformatf("class %0d holds %0d link credits against a pool of %0d", cls, credit[cls], pool_of(mode)));
          end
        end
      end

      // transmit handshake
      if (in_flit && !tx_ready && !reset_pending) begin
        fail($sformatf("tx_ready fell inside a flit at beat %0d of %0d", beat, beats));
      end
      // receive bus, with a response due at the first flit boundary once it is ready
      if (cfg_busy && !cfg_late_reported && !rx_in && !reset_pending && cycle >= cfg_taken + RESPONSE_READY && !(rx_valid && rx_cfg)) begin
        fail($sformatf("configuration response to address %h due by cycle %0d, but the receive bus at a flit boundary carries %0s", cfg_current.address, cfg_taken + RESPONSE_READY, rx_valid ? $sformatf("the first beat of a class %0d flit", rx_class) : "no beat"));
        cfg_late_reported = 1;
      end
      if (rx_valid && rx_cfg) begin
        take_response(rx_data, rx_class, rx_last, rx_abort);
        bus_last_beat = cycle;
      end
      else if (rx_valid) begin
        if (!rx_in) begin
          rx_in = 1;
          rx_beats = 0;
          rx_cls = int'(rx_class);
          rx_first = cycle;
          rx_contended = bus_last_beat == cycle - 1;
          if (rx_cls >= CLASSES) begin
            fail($sformatf("north flit of class %0d", rx_cls));
          end
          else if (used[rx_cls] >= given[rx_cls]) begin
            fail($sformatf("class %0d flit started north with no north credit (%0d given, %0d used)", rx_cls, given[rx_cls], used[rx_cls]));
          end
          used[rx_cls & 3]++;
          start_order.push_back(rx_cls);
        end
        else if (int'(rx_class) != rx_cls) begin
          fail($sformatf("rx_class changed from %0d to %0d inside a flit", rx_cls, rx_class));
        end
        if (rx_beats < 8) begin
          rx_buffer[256 * rx_beats +: 256] = rx_data;
        end
        rx_beats++;
        if (rx_beats > 8 && !rx_last) begin
          fail("north flit longer than 8 beats");
        end
        if (rx_last) begin
          complete_rx(rx_abort);
        end
        bus_last_beat = cycle;
      end
      else if (rx_in) begin
        if (!reset_pending) begin
          fail($sformatf("rx_valid fell after %0d beats of a flit", rx_beats));
        end
        rx_in = 0;
      end
      if (cfg_busy && tx_cfg_ready && cycle > cfg_taken) begin
        fail("tx_cfg_ready high again before the configuration response");
      end
    endfunction

    function void take_response(beat_t data, logic [1:0] cls, bit last, bit aborted);
      if (rx_in) begin
        fail("configuration response inside a north flit");
      end
      if (!last || cls != 2'd0 || aborted) begin
        fail($sformatf("configuration response with rx_last %0d rx_class %0d rx_abort %0d", last, cls, aborted));
      end
      if (!cfg_busy) begin
        fail($sformatf("configuration response %h with no request outstanding", data[63:0]));
        return;
      end
      cfg_busy = 0;
      cfg_done++;
      note($sformatf("north: configuration response %0d cycles after the edge that took its request", cycle - cfg_taken - 1));
      cfg_last = data;
      if (data[0] != cfg_current.write || data[15:8] != 8'(cfg_current.address)) begin
        fail($sformatf("configuration response %h does not copy request write %0d address %h", data[15:0], cfg_current.write, cfg_current.address));
      end
      if (data[0] && data[15:8] == 8'h01 && !data[16]) begin
        mode_writes++;
        mode_written = int'(data[33:32]);
        mode_response_cycle = cycle;
      end
      if (data[16] != cfg_current.expect_error) begin
        fail($sformatf("configuration %s of %h: error bit %0d, expected %0d", cfg_current.write ? "write" : "read", cfg_current.address, data[16], cfg_current.expect_error));
      end
      if (((data[63:32] ^ cfg_current.expect_value) & cfg_current.value_mask) != 32'd0) begin
        fail($sformatf("configuration %s of %h: value %h, expected %h under mask %h", cfg_current.write ? "write" : "read", cfg_current.address, data[63:32], cfg_current.expect_value, cfg_current.value_mask));
      end
      if (data[7:1] != 7'd0 || data[31:17] != 15'd0 || data[255:64] != '0) begin
        fail($sformatf("configuration response with reserved bits set: %h", data[63:0]));
      end
    endfunction

    function void complete_rx(bit aborted);
      bit short68;
      pflit_t found;
      int cls;
      rx_in = 0;
      cls = rx_cls & 3;
      short68 = rx_beats == 3;
      note($sformatf("north: class %0d flit of %0d beats from %0d%0s, id field %0d", cls, rx_beats, rx_first, aborted ? ", aborted" : "", id_in(rx_buffer, short68)));
      rx_start_log.push_back(rx_first);
      rx_id_log.push_back(id_in(rx_buffer, short68));
      rx_abort_log.push_back(aborted);
      rx_beats_log.push_back(rx_beats);
      if (rx_beats != 3 && rx_beats != 8) begin
        fail($sformatf("north flit of %0d beats", rx_beats));
        return;
      end
      if (short68 && rx_buffer[512 + 32 +: 224] != '0) begin
        fail("bits 255:32 of the third beat of a 68-byte flit are not 0");
      end
      if (short68) begin
        rx_buffer[2047:544] = '0;
      end
      if (aborted) begin
        aborts++;
        pending_pulses[cls]++;
        return;
      end
      if (class_in(rx_buffer, short68) != rx_cls) begin
        fail($sformatf("rx_class %0d differs from the flit's header class %0d", rx_cls, class_in(rx_buffer, short68)));
      end
      if (half_ok(rx_buffer, 0) && half_ok(rx_buffer, 1) && kind_of(rx_buffer) == KIND_INIT && !short68) begin
        fail("a well-formed init flit was delivered north");
      end
      if (rx_sb.take(cls, rx_buffer, short68, 0, "north", found)) begin
        if (rx_sb.last_in.exists(found.id) && rx_sb.first_ok[found.id] && mode != MODE_RAW) begin
          if (rx_contended) begin
            rx_latency_excluded++;
          end
          else begin
            longint latency;
            latency = cycle - rx_sb.last_in[found.id];
            rx_latency_samples[short68]++;
            if (latency > rx_latency_worst[short68]) begin
              rx_latency_worst[short68] = latency;
            end
          end
        end
      end
      delivered[cls]++;
      delivered_epoch[cls]++;
      rx_done_cycles.push_back(cycle);
      if (!withhold[cls]) begin
        pending_pulses[cls]++;
      end
      else begin
        withheld_count[cls]++;
      end
    endfunction

    function void release_class(int cls);
      withhold[cls] = 0;
      pending_pulses[cls] += withheld_count[cls];
      withheld_count[cls] = 0;
    endfunction

    function bit pick_class(output int cls);
      cls = 0;
      for (int step = 0; step < CLASSES; step++) begin
        int candidate;
        candidate = (rr_class + step) % CLASSES;
        if (to_send[candidate] > 0 && (mode == MODE_RAW ? link_ready || raw_always : credit[candidate] > 0)) begin
          cls = candidate;
          rr_class = (candidate + 1) % CLASSES;
          return 1;
        end
      end
      return 0;
    endfunction

    // inputs of the adapter for the next edge
    function void drive(bit tx_ready, bit tx_cfg_ready);
      int cls;
      tx_valid = 0;
      tx_cfg = 0;
      tx_data = '0;
      rx_credit = '0;
      if (closed) begin
        tx_valid = $urandom_range(1);
        tx_cfg = $urandom_range(1);
        tx_data = junk_beat();
        rx_credit = 4'($urandom);
        return;
      end
      for (int index = 0; index < 4; index++) begin
        if (pending_pulses[index] > 0 && !withhold[index] && (index < CLASSES)) begin
          rx_credit[index] = 1'b1;
          pending_pulses[index]--;
          given[index]++;
        end
      end
      if (in_flit) begin
        tx_valid = 1;
        tx_data = current.data[256 * beat +: 256];
        if (current.short68 && beat == 2) begin
          tx_data[255:32] = '0;
        end
        beat++;
        if (beat == beats) begin
          in_flit = 0;
          tx_sb.add(current, current_mode);
          note($sformatf("north: sent class %0d flit id %0d", current.cls, current.id));
          tx_sb.last_in[current.id] = cycle;
          gap_left = $urandom_range(gap_max, gap_min);
        end
        return;
      end
      if (gap_left > 0) begin
        gap_left--;
      end
      else if (cfg_queue.size() > 0 && !cfg_busy && tx_cfg_ready && !reset_pending) begin
        cfg_current = cfg_queue.pop_front();
        cfg_busy = 1;
        cfg_taken = cycle;
        cfg_late_reported = 0;
        tx_valid = 1;
        tx_cfg = 1;
        tx_data = '0;
        tx_data[0] = cfg_current.write;
        tx_data[15:8] = 8'(cfg_current.address);
        tx_data[63:32] = cfg_current.data;
        return;
      end
      else if (tx_ready && !no_new_flits && !reset_pending && pick_class(cls)) begin
        current = new_pflit(cls, mode == MODE_RETRY_68);
        current_mode = mode;
        beats = current.short68 ? 3 : 8;
        if (mode != MODE_RAW) begin
          credit[cls]--;
        end
        to_send[cls]--;
        flits_taken[cls]++;
        tx_sb.note_taken(current.id);
        flit_take_cycles.push_back(cycle);
        if (mode_write_cycle >= 0 && cycle > mode_write_cycle + 12) begin
          fail($sformatf("a class %0d flit was taken %0d cycles after a mode write", cls, cycle - mode_write_cycle));
        end
        in_flit = 1;
        beat = 0;
        tx_valid = 1;
        tx_data = current.data[255:0];
        beat = 1;
        return;
      end
      if (junk && $urandom_range(3) == 0) begin
        if (!tx_ready && !tx_cfg_ready) begin
          tx_valid = 1;
          tx_cfg = $urandom_range(1);
          tx_data = junk_beat();
        end
        else if (!tx_ready) begin
          tx_valid = 1;
          tx_data = junk_beat();
        end
        else if (!tx_cfg_ready) begin
          tx_valid = 1;
          tx_cfg = 1;
          tx_data = junk_beat();
        end
      end
    endfunction

  endclass

endpackage
