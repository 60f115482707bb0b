module d2d_tb;

  import d2d_link_pkg::*;
  import d2d_far_end_pkg::*;
  import d2d_north_pkg::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_MODE = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h03;
  localparam logic [7:0] REG_SEQ_ERRORS = 8'h04;
  localparam logic [7:0] REG_REPLAYS = 8'h05;
  localparam logic [7:0] REG_RESTARTS = 8'h06;
  localparam logic [7:0] REG_QUEUE_DROPS = 8'h07;
  localparam logic [7:0] REG_FAR_INFO = 8'h08;

  localparam logic [31:0] ALL = 32'hFFFF_FFFF;

  // 700 cycles carry about 87 link flits, shared by the classes that flow, less the start of the burst
  localparam int STALL_SHARE = (700 / 8 - 12) * 8 / (10 * (CLASSES - 1));
  localparam int TURN_ROUNDS = 3;

  // the transmit pipeline from the packer's choice of flit to the PHY pins, by which the adapter's timers can lead its pins
  localparam int IDLE_CAUSE_SLACK = 4;

  // an acknowledgement whose flit ended this long before a replay's first flit at the pins was applied before the replay began
  localparam int REPLAY_FREED_SLACK = 8;

  // fall of link_up against the first beat of the flit in progress
  localparam int QUEUED_FIRST = -3;
  localparam int QUEUED_LAST = 10;
  localparam int QUEUED_OFFSETS = QUEUED_LAST - QUEUED_FIRST + 1;

  // writes of MODE swept across the adapter's take of a far-end mode or init flit
  localparam int MEET_FIRST = 0;
  localparam int MEET_LAST = 12;
  localparam int MEET_RETRAIN_LAG = 48;
  localparam int MEET_INIT_TAKEN = 16;
  localparam int MEET_CYCLES = 30000;

  // far-end restart with a change pending: the first half's last beat 3 cycles after the first beat,
  // 10 cycles to decide a half as in the NAK limit, and the link controller's decision and retrain register
  localparam int RESTART_RETRAIN_LIMIT = 3 + 10 + 7;
  localparam int RESTART_CYCLES = 12000;

  // mode flit behind the far end's final init flit, and raw flits held in a class queue through an exchange
  localparam int MODE_BEHIND_LIMIT = 800;
  localparam int RAW_HELD_FIRST = 0;
  localparam int RAW_HELD_LAST = 12;
  localparam int RAW_HELD_TRIES = 3;

  // exchange sweeps: which end completes first, and the far end's flit against the adapter's periodic init flits
  localparam int PLAN_FAR_FIRST = 0;
  localparam int PLAN_ADAPTER_FIRST = 1;
  localparam int PLAN_BOTH = 2;
  localparam int SWEEP_QUIET = 100;
  localparam int ANSWER_SHIFT = 8;
  localparam int ANSWER_AFTER = 8;
  localparam int ANSWER_TRIES = 3;
  localparam int ANSWER_WINDOW = 150;
  localparam int ANSWER_RAW_OFFER = 10;

  // one link-down of the sweeps, as the pins and the far end show it
  typedef struct {
    longint busy_start;
    longint trigger_at;
    longint retrain_at;
    longint due_start;
    longint due_gap;
    longint fell;
  } queued_case_t;

  real period_ns;
  string test;
  int seed;
  longint watchdog_cycles;

  // ports
  logic refclk;
  logic rst_n;
  logic tx_valid;
  logic [255:0] tx_data;
  logic tx_cfg;
  logic [CLASSES-1:0] rx_credit;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic tx_ready;
  logic tx_cfg_ready;
  logic [CLASSES-1:0] tx_credit;
  logic credit_reset;
  logic rx_valid;
  logic [255:0] rx_data;
  logic [1:0] rx_class;
  logic rx_last;
  logic rx_abort;
  logic rx_cfg;
  logic fwd_clk;
  logic [15:0] scan_out;

  d2d_adapter dut (
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_cfg(tx_cfg),
    .tx_cfg_ready(tx_cfg_ready),
    .tx_credit(tx_credit),
    .credit_reset(credit_reset),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_class(rx_class),
    .rx_last(rx_last),
    .rx_abort(rx_abort),
    .rx_cfg(rx_cfg),
    .rx_credit(rx_credit),
    .fwd_clk(fwd_clk),
    .refclk(refclk),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // models
  scoreboard north_to_far;
  scoreboard far_to_north;
  link_channel up;
  link_channel down;
  far_end far;
  north_model north;

  // reset and link control
  longint fall_cycle;
  longint rise_cycle;
  longint last_disturb;
  bit link_up;
  bit hold_link_down;
  int down_left;
  int down_cycles;
  int link_downs;
  longint link_rise_cycle;
  longint retrain_rise_cycle;
  bit judging;
  longint judged_from;
  longint link_down_cycle;
  bit dut_retrain;
  bit dut_retrain_before;
  int partial_seen;
  longint late_beat_worst;
  longint late_reported;
  longint phy_start_cycle;
  int retrain_lag;
  int retrain_waited;
  int retrain_rises;
  int mode_writes_seen;

  // first mode flit after a write
  int mode_flit_writes;
  bit mode_change_open;
  longint mode_flit_from;
  longint mode_flit_request;
  longint mode_flit_last;
  longint mode_flit_worst;
  longint mode_flit_worst_request;
  int mode_flit_samples;
  longint mode_flit_sampled;
  int mode_flit_window;
  longint replay_pins_last;
  longint idle_pins_last;
  longint drained_pins_last;
  longint data_pins_last;
  longint init_pins_last;
  longint start_pins_before;

  // credits after the last init flit of an exchange
  longint credit_reset_at;
  longint first_credit_at;
  bit exchange_known;
  logic [3:0] exchange_number;
  bit activation_judged;
  longint init_start_at;
  int init_beats;
  longint init_end_at;
  int credit_exchanges;
  longint credit_gap_least;
  int retry_activations;

  // causes of every idle flit, judged at the pins
  carried_field idle_ack;
  carried_field idle_count [CLASSES];
  bit idle_nak_active;
  bit idle_nak_waiting;
  longint idle_nak_request;
  longint idle_nak_sent;
  longint idle_wait_since;
  int idle_beat;
  int idle_kind;
  int idle_judged;
  int idle_for_change;
  int idle_for_keepalive;
  int idle_for_both;
  int idle_uncaused;
  int idle_for_replay;
  longint replay_slot_at;
  int replay_slot_seq;
  longint replay_began_at;
  longint idle_least_wait;
  longint idle_least_quiet;

  // the adapter's link flits at the PHY transmit pins in a sweep step: init flits from their first beat, and whole flits
  bit sweep_watch;
  longint watch_init_at [$];
  logic [23:0] watch_init_bytes [$];
  longint sweep_flit_at [$];
  bit sweep_flit_init [$];
  logic [23:0] sweep_flit_bytes [$];
  longint sweep_nak_at [$];
  int sweep_nak_ack [$];
  longint sweep_mode_at [$];
  logic [7:0] sweep_mode_byte [$];
  longint final_delay [3];

  // north flits whole as the receive bus carried them, in the raw completion sweep
  bit north_watch;
  flit_t north_watch_buffer;
  int north_watch_beats;
  longint north_watch_start;
  longint north_flit_at [$];
  flit_t north_flit_data [$];
  int north_flit_beats [$];
  bit raw_bad_known;
  flit_t raw_bad;
  longint raw_bad_opened;

  event ticked;

  // samples between edges
  logic [271:0] early_outputs;

  function automatic logic [271:0] outputs_now();
    return {tx_ready, tx_cfg_ready, tx_credit, credit_reset, rx_valid, rx_data, rx_class, rx_last, rx_abort, rx_cfg};
  endfunction

  function automatic bit closed_at(longint at);
    return fall_cycle >= 0 && at >= fall_cycle + 3 && (rise_cycle < 0 || at <= rise_cycle + 3);
  endfunction

  function automatic bit pending_at(longint at);
    return fall_cycle >= 0 && at >= fall_cycle && (rise_cycle < 0 || at <= rise_cycle + 3);
  endfunction

  // clock
  initial begin
    refclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      refclk = ~refclk;
    end
  end

  // ports that differ between two samples, with unknown bits shown
  function automatic string changed_ports(logic [271:0] first, logic [271:0] second);
    string names [10] = '{"tx_ready", "tx_cfg_ready", "tx_credit", "credit_reset", "rx_valid", "rx_data", "rx_class", "rx_last", "rx_abort", "rx_cfg"};
    int widths [10] = '{1, 1, CLASSES, 1, 1, 256, 2, 1, 1, 1};
    string text;
    int low;
    low = 0;
    foreach (widths[port]) begin
      low += widths[port];
    end
    text = "";
    for (int port = 0; port < 10; port++) begin
      logic [255:0] was;
      logic [255:0] now;
      low -= widths[port];
      was = first >> low;
      now = second >> low;
      was &= {256{1'b1}} >> (256 - widths[port]);
      now &= {256{1'b1}} >> (256 - widths[port]);
      if (was !== now) begin
        if (text != "") begin
          text = {text, ", "};
        end
        text = {text, names[port], " ", bits_of(was, widths[port]), " to ", bits_of(now, widths[port])};
      end
    end
    return text;
  endfunction

  function automatic string bits_of(logic [255:0] value, int width);
    string text;
    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      text = {text, $sformatf("%b", value[bit_index])};
    end
    return text;
  endfunction

  // one bench cycle per rising edge
  // the edge checks start on the third edge after rst_n first falls, because before that the outputs come from the flops' start values
  initial begin
    forever begin
      @(posedge refclk);
      cycle++;
      #(0.05 * period_ns);
      early_outputs = outputs_now();
      #(0.70 * period_ns);
      if ((judging || closed_at(cycle)) && outputs_now() !== early_outputs && !$isunknown(early_outputs)) begin
        fail($sformatf("a port output changed between lclk edges (%s)", changed_ports(early_outputs, outputs_now())));
      end
      tick();
      -> ticked;
      #(0.20 * period_ns);
      if ((judging || closed_at(cycle)) && outputs_now() !== early_outputs && !$isunknown(early_outputs)) begin
        fail($sformatf("a port output changed late in the cycle (%s)", changed_ports(early_outputs, outputs_now())));
      end
    end
  end

  function automatic void tick();
    bit phy_valid;
    bit phy_start;
    beat_t phy_data;
    bit valid;
    bit start;
    beat_t data;
    link_flit flit;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
      finish_run();
    end

    // reset window
    north.closed = closed_at(cycle);
    north.reset_pending = pending_at(cycle);
    if (fall_cycle >= 0 && cycle == fall_cycle + 3) begin
      north.ports_closed();
      credit_reset_at = -1;
      init_beats = 0;
      far.peer_reset();
      idle_rules_restart();
      mode_change_open = 0;
      mode_flit_from = -1;
    end
    if (fall_cycle >= 0 && cycle == fall_cycle + 3 && !judging) begin
      judging = 1;
      judged_from = cycle;
    end
    if (rise_cycle >= 0 && cycle == rise_cycle + 3 && tx_cfg_ready !== 1'b0) begin
      fail("tx_cfg_ready high on the third edge after rst_n rose");
    end
    if (rise_cycle >= 0 && cycle == rise_cycle + 4) begin
      if (tx_cfg_ready !== 1'b1) begin
        fail("tx_cfg_ready not high on the fourth edge after rst_n rose");
      end
      north.ports_opened();
      fall_cycle = -1;
      rise_cycle = -1;
    end

    // a write of a new mode clears the adapter's fresh bit
    if (north.mode_writes != mode_writes_seen) begin
      mode_writes_seen = north.mode_writes;
      if (far.peer_fresh_expect == 1 && north.mode_written != far.mode) begin
        far.peer_fresh_expect = 0;
      end
    end

    // north side
    if (judging && !closed_at(cycle) && $isunknown({tx_ready, tx_cfg_ready, tx_credit, credit_reset, rx_valid})) begin
      fail($sformatf("a control output is unknown: tx_ready %b tx_cfg_ready %b tx_credit %b credit_reset %b rx_valid %b", tx_ready, tx_cfg_ready, tx_credit, credit_reset, rx_valid));
    end
    north.mode = far.mode;
    north.link_ready = far.state == STATE_ACTIVE;
    // a corrupted far init flit goes north whole or not at all, judged as its copy ends, ahead of the scoreboard
    if (north_watch && judging && !closed_at(cycle) && rx_valid === 1'b1 && rx_cfg !== 1'b1) begin
      if (north_watch_beats == 0) begin
        north_watch_start = cycle;
        north_watch_buffer = '0;
      end
      if (north_watch_beats < 8) begin
        north_watch_buffer[256 * north_watch_beats +: 256] = rx_data;
      end
      north_watch_beats++;
      if (rx_last === 1'b1) begin
        north_flit_at.push_back(north_watch_start);
        north_flit_data.push_back(north_watch_buffer);
        north_flit_beats.push_back(north_watch_beats);
        if (raw_bad_known && !(north_watch_beats == 8 && north_watch_buffer == raw_bad)) begin
          int beats;
          beats = 0;
          for (int beat = 0; beat < 8 && beat < north_watch_beats; beat++) begin
            for (int bad_beat = 0; bad_beat < 8; bad_beat++) begin
              if (north_watch_buffer[256 * beat +: 256] == raw_bad[256 * bad_beat +: 256]) begin
                beats++;
                break;
              end
            end
          end
          if (beats > 0) begin
            fail($sformatf("held flit drained inside a far init flit in raw: a north flit started in cycle %0d carries %0d of its %0d beats from the far init flit whose second half failed its CRC, which opened at the PHY receive pins in cycle %0d", north_watch_start, beats, north_watch_beats, raw_bad_opened));
          end
        end
        north_watch_beats = 0;
      end
    end
    if (judging) begin
      north.observe(tx_ready, tx_cfg_ready, 4'(tx_credit), credit_reset, rx_valid, rx_data, rx_class, rx_last, rx_abort, rx_cfg);
    end

    // a new mode written while active in a retry mode, with no change open at either end, is timed from its response
    if (north.mode_writes != mode_flit_writes) begin
      mode_flit_writes = north.mode_writes;
      if (north.mode_written != far.mode && !mode_change_open) begin
        mode_change_open = 1;
        if (link_up && far.state == STATE_ACTIVE && far.mode != MODE_RAW && !far.mode_pending && cycle > far.active_since + 30) begin
          mode_flit_from = north.mode_response_cycle;
          mode_flit_request = north.cfg_taken + 1;
        end
      end
    end

    // phy transmit pins, as sampled on this edge for the previous cycle
    phy_valid = d2d_phy_pkg::tx_valid === 1'b1;
    phy_start = d2d_phy_pkg::tx_start === 1'b1;
    phy_data = d2d_phy_pkg::tx_data;
    if (judging && closed_at(cycle - 1) && phy_valid) begin
      fail("PHY tx_valid high while the ports are closed by reset");
    end
    // link_up is low at the pin from the edge after link_down_cycle, and tx_valid must be low from the 16th cycle after that
    if (judging && !link_up && phy_valid && !pending_at(cycle - 1)) begin
      if (cycle - 1 - link_down_cycle > late_beat_worst) begin
        late_beat_worst = cycle - 1 - link_down_cycle;
      end
      if (cycle - 1 >= link_down_cycle + 1 + LINK_DOWN_SILENT && late_reported != link_down_cycle) begin
        late_reported = link_down_cycle;
        fail($sformatf("PHY tx_valid high in cycle %0d, %0d cycles after link_up fell at the pin in cycle %0d, in a link flit started in cycle %0d", cycle - 1, cycle - 2 - link_down_cycle, link_down_cycle + 1, phy_start_cycle));
      end
    end
    if (phy_valid && phy_start) begin
      start_pins_before = phy_start_cycle;
      phy_start_cycle = cycle - 1;
    end

    // mode flits and replays at the PHY pins
    if (phy_valid && phy_start && far.mode != MODE_RAW && phy_data[1:0] == 2'(KIND_MODE)) begin
      mode_flit_last = cycle - 1;
    end
    if (phy_valid && phy_start && far.mode != MODE_RAW && phy_data[1:0] == 2'(KIND_DATA) && int'(phy_data[9:2]) != far.tx_new_seq) begin
      replay_pins_last = cycle - 1;
      if (!(replay_slot_at == cycle - 9 && int'(phy_data[9:2]) == ((replay_slot_seq + 1) & 255))) begin
        replay_began_at = cycle - 1;
      end
      replay_slot_at = cycle - 1;
      replay_slot_seq = int'(phy_data[9:2]);
    end
    if (phy_valid && phy_start && far.mode != MODE_RAW && phy_data[1:0] == 2'(KIND_DATA)) begin
      data_pins_last = cycle - 1;
    end
    if (phy_valid && phy_start && far.mode != MODE_RAW && phy_data[1:0] == 2'(KIND_IDLE)) begin
      idle_pins_last = cycle - 1;
    end
    if (phy_valid && phy_start && far.mode != MODE_RAW && phy_data[1:0] == 2'(KIND_MODE) && phy_data[8 * 2 + 2]) begin
      drained_pins_last = cycle - 1;
    end
    if (phy_valid && phy_start && far.mode != MODE_RAW && phy_data[1:0] == 2'(KIND_INIT)) begin
      init_pins_last = cycle - 1;
    end
    if (sweep_watch && phy_valid && phy_start && phy_data[15:0] == 16'(KIND_INIT)) begin
      watch_init_at.push_back(cycle - 1);
      watch_init_bytes.push_back(phy_data[8 * 2 +: 24]);
    end

    // init flits of the exchange opened by the last credit_reset, beat by beat
    if (judging && credit_reset_at >= 0 && cycle - 1 >= credit_reset_at) begin
      if (phy_valid && phy_start && phy_data[15:0] == 16'(KIND_INIT)) begin
        init_start_at = cycle - 1;
        init_beats = 1;
        init_flit_started(phy_data);
      end
      else if (phy_valid && !phy_start && init_beats > 0 && init_beats < 8) begin
        init_beats++;
        if (init_beats == 8) begin
          init_end_at = cycle - 1;
        end
      end
      else if (init_beats > 0 && init_beats < 8) begin
        init_beats = 0;
        init_end_at = cycle - 2;
      end
    end

    // the first tx_credit pulse after credit_reset follows the last init flit of the exchange
    if (judging && !closed_at(cycle) && credit_reset === 1'b1) begin
      idle_rules_restart();
      credit_reset_at = cycle;
      first_credit_at = -1;
      exchange_known = 0;
      activation_judged = 0;
      init_beats = 0;
      init_end_at = -1;
    end
    if (judging && !closed_at(cycle) && credit_reset_at >= 0 && first_credit_at < 0 && |tx_credit === 1'b1) begin
      first_credit_at = cycle;
      credit_exchanges++;
      if (init_beats > 0 && init_beats < 8) begin
        fail($sformatf("first tx_credit pulse after credit_reset in cycle %0d, while the init flit that started at the PHY pins in cycle %0d has sent %0d of its 8 beats", cycle, init_start_at, init_beats));
      end
      else if (init_end_at >= 0 && (credit_gap_least < 0 || cycle - init_end_at < credit_gap_least)) begin
        credit_gap_least = cycle - init_end_at;
      end
    end

    // first mode flit within the bound
    if (mode_flit_from >= 0 && mode_flit_last >= mode_flit_request) begin
      mode_flit_samples++;
      mode_flit_sampled = mode_flit_last;
      mode_flit_window = outstanding_now();
      note($sformatf("first mode flit %0d cycles after the write response, %0d after the edge that took the write", mode_flit_last - mode_flit_from, mode_flit_last - mode_flit_request));
      if (mode_flit_last - mode_flit_from > mode_flit_worst) begin
        mode_flit_worst = mode_flit_last - mode_flit_from;
      end
      if (mode_flit_last - mode_flit_request > mode_flit_worst_request) begin
        mode_flit_worst_request = mode_flit_last - mode_flit_request;
      end
      if (mode_flit_last - mode_flit_from > MODE_FLIT_WAIT) begin
        fail($sformatf("first mode flit started at the PHY pins %0d cycles after the write response, over the %0d allowed", mode_flit_last - mode_flit_from, MODE_FLIT_WAIT));
      end
      mode_flit_from = -1;
    end
    else if (mode_flit_from >= 0 && cycle - 1 > mode_flit_from + MODE_FLIT_WAIT) begin
      fail($sformatf("no mode flit at the PHY pins within %0d cycles of the write response in cycle %0d", MODE_FLIT_WAIT, mode_flit_from));
      mode_flit_from = -1;
    end

    // the pins are read one edge late, so the beat before the first close still carries power-up values
    if (judging && cycle - 1 >= judged_from && (link_up || phy_valid)) begin
      up.take_beat(phy_valid, phy_start, phy_data, cycle - 1);
      far.track_beat(phy_valid, phy_start, phy_data);
    end
    if (up.partial_flits != partial_seen) begin
      if (cycle - last_disturb > 12) begin
        fail("a link flit from the adapter was cut short with no reset or link event");
      end
      partial_seen = up.partial_flits;
    end
    flit = up.pop_arrived();
    while (flit != null) begin
      if (sweep_watch) begin
        sweep_note(flit);
      end
      far.arrive(flit);
      flit = up.pop_arrived();
    end

    // the adapter's counts start again once its queues have drained, which is before the far end can complete
    if (far.state == STATE_ACTIVE && far.active_since == cycle) begin
      for (int cls = 0; cls < CLASSES; cls++) begin
        north.delivered_epoch[cls] = 0;
        idle_count[cls].restart(0);
      end
      retry_activations += int'(far.mode != MODE_RAW);
    end
    idle_rules_step(phy_valid, phy_start, phy_data);

    // far end, channel toward the phy receive pins, link control
    far.step(link_up);
    down.next_beat(valid, start, data);
    d2d_phy_pkg::rx_valid = valid && link_up;
    d2d_phy_pkg::rx_start = start && link_up;
    d2d_phy_pkg::rx_data = data;
    dut_retrain = d2d_phy_pkg::retrain === 1'b1;
    if (dut_retrain && !dut_retrain_before) begin
      retrain_rise_cycle = cycle;
      retrain_rises++;
    end
    if (dut_retrain != dut_retrain_before) begin
      note($sformatf("adapter retrain %0d", dut_retrain));
    end
    dut_retrain_before = dut_retrain;
    if (link_up) begin
      bit lagged;
      // a phy that takes retrain_lag cycles to act on retrain
      lagged = (dut_retrain || far.retrain) && retrain_waited >= retrain_lag;
      retrain_waited = dut_retrain || far.retrain ? retrain_waited + 1 : 0;
      if (lagged || hold_link_down) begin
        retrain_waited = 0;
        note("link_up falls");
        link_up = 0;
        mode_change_open = 0;
        mode_flit_from = -1;
        down_left = down_cycles;
        link_downs++;
        last_disturb = cycle;
        link_down_cycle = cycle;
        up.flush();
        down.flush();
      end
    end
    else if (down_left > 0) begin
      down_left--;
    end
    else if (!dut_retrain && !far.retrain && !hold_link_down) begin
      link_up = 1;
      note("link_up rises");
      link_rise_cycle = cycle;
    end
    d2d_phy_pkg::link_up = link_up;

    // the adapter's count of a class never runs ahead of the flits delivered north
    if (far.state == STATE_ACTIVE && cycle > far.active_since + 40 && far.mode != MODE_RAW) begin
      for (int cls = 0; cls < CLASSES; cls++) begin
        if (((north.delivered_epoch[cls] - far.peer_counts_seen[cls]) & 31) > 21) begin
          fail($sformatf("class %0d count %0d sent by the adapter is ahead of the %0d flits delivered north", cls, far.peer_counts_seen[cls], north.delivered_epoch[cls]));
          far.peer_counts_seen[cls] = north.delivered_epoch[cls] & 31;
        end
      end
    end

    // north inputs for the next edge
    north.drive(tx_ready === 1'b1, tx_cfg_ready === 1'b1);
    tx_valid = north.tx_valid;
    tx_cfg = north.tx_cfg;
    tx_data = north.tx_data;
    rx_credit = north.rx_credit[CLASSES-1:0];
  endfunction

  // An init flit with the complete bit clear is sent only in init, so it belongs to the exchange.
  // The first one with the bit set is the one sent on becoming active, unless a far-end init flit
  // with the bit set reached the adapter's pins before the credits. The adapter then sends none on
  // becoming active, and its flit can be an answer.
  function automatic void init_flit_started(beat_t data);
    bit complete_bit;
    bit far_completed;
    complete_bit = data[8 * 4 + 1];
    if (!complete_bit && !exchange_known) begin
      exchange_known = 1;
      exchange_number = data[8 * 3 +: 4];
    end
    if (!exchange_known || data[8 * 3 +: 4] != exchange_number || first_credit_at < 0) begin
      if (complete_bit && exchange_known && data[8 * 3 +: 4] == exchange_number) begin
        activation_judged = 1;
      end
      return;
    end
    if (!complete_bit) begin
      fail($sformatf("init flit of exchange %0d with the complete bit clear started at the PHY pins in cycle %0d, after the first tx_credit pulse in cycle %0d", exchange_number, init_start_at, first_credit_at));
      return;
    end
    if (activation_judged) begin
      return;
    end
    activation_judged = 1;
    far_completed = 0;
    foreach (far.own_init_at[index]) begin
      if (far.own_init_complete[index] && far.own_init_at[index] > credit_reset_at && far.own_init_at[index] < first_credit_at) begin
        far_completed = 1;
      end
    end
    if (!far_completed) begin
      fail($sformatf("init flit of exchange %0d sent on becoming active started at the PHY pins in cycle %0d, after the first tx_credit pulse in cycle %0d", exchange_number, init_start_at, first_credit_at));
    end
  endfunction

  // the adapter's acknowledgement, NAK and counts restart with its link state
  function automatic void idle_rules_restart();
    idle_ack.restart(255);
    for (int cls = 0; cls < CLASSES; cls++) begin
      idle_count[cls].restart(0);
    end
    idle_nak_active = 0;
    idle_nak_waiting = 0;
    idle_wait_since = -1;
    far.rx_ack_at.delete();
    far.rx_ack_value.delete();
    far.rx_nak_at.delete();
    far.rx_nak_request.delete();
  endfunction

  // what the adapter holds against what its H1s have carried, and every idle flit judged at its start
  function automatic void idle_rules_step(bit phy_valid, bit phy_start, beat_t phy_data);
    longint now;
    longint repeat_from;
    bit waiting;
    now = cycle - 1;
    while (far.rx_ack_at.size() > 0 && far.rx_ack_at[0] <= now) begin
      idle_ack.change(far.rx_ack_at.pop_front(), far.rx_ack_value.pop_front());
    end
    while (far.rx_nak_at.size() > 0 && far.rx_nak_at[0] <= now) begin
      longint at;
      at = far.rx_nak_at.pop_front();
      if (far.rx_nak_request.pop_front()) begin
        idle_nak_active = 1;
        idle_nak_waiting = 1;
        idle_nak_request = at;
      end
      else begin
        idle_nak_active = 0;
        idle_nak_waiting = 0;
      end
    end
    for (int cls = 0; cls < CLASSES; cls++) begin
      idle_count[cls].change(cycle, north.delivered_epoch[cls]);
    end

    // a NAK is due again 128 cycles after the later of its request and its send
    repeat_from = idle_nak_request > idle_nak_sent ? idle_nak_request : idle_nak_sent;
    if (idle_nak_active && !idle_nak_waiting && now >= repeat_from + NAK_TIMEOUT - IDLE_CAUSE_SLACK) begin
      idle_nak_waiting = 1;
    end

    if (!phy_valid) begin
      idle_beat = -1;
    end
    else if (phy_start) begin
      idle_beat = 0;
      idle_kind = int'(phy_data[1:0]);
      if (judging && idle_kind == KIND_IDLE && far.mode != MODE_RAW && far.state == STATE_ACTIVE) begin
        judge_idle(now);
      end
    end
    else if (idle_beat >= 0 && idle_beat < 7) begin
      idle_beat++;
      if (idle_beat == 4 && idle_kind != KIND_INIT && far.mode != MODE_RAW) begin
        idle_ack.carry(now, int'(phy_data[7:0]));
        if (phy_data[8]) begin
          idle_nak_waiting = 0;
          idle_nak_sent = now - 4;
        end
        if (int'(phy_data[10:9]) < CLASSES) begin
          idle_count[phy_data[10:9]].carry(now, int'(phy_data[15:11]));
        end
      end
    end

    // the causes count as one wait, which only an H1 that leaves nothing waiting ends
    waiting = idle_ack.differ_since >= 0 || idle_nak_waiting;
    for (int cls = 0; cls < CLASSES; cls++) begin
      waiting |= idle_count[cls].differ_since >= 0;
    end
    if (!waiting) begin
      idle_wait_since = -1;
    end
    else if (idle_wait_since < 0) begin
      idle_wait_since = now;
    end
  endfunction

  // a replay slot that an acknowledgement freed after the replay began leaves as an idle flit, right behind the slot before it
  function automatic bit freed_replay_slot(longint now);
    int slot;
    slot = (replay_slot_seq + 1) & 255;
    if (replay_slot_at < 0 || now != replay_slot_at + 8) begin
      return 0;
    end
    if (seq_diff(far.acked_by(now), slot) >= 128 || seq_diff(far.acked_by(replay_began_at - REPLAY_FREED_SLACK), slot) < 128) begin
      return 0;
    end
    note($sformatf("idle flit at %0d for replay slot %0d, freed after the replay began at %0d", now, slot, replay_began_at));
    replay_slot_at = now;
    replay_slot_seq = slot;
    return 1;
  endfunction

  function automatic void judge_idle(longint now);
    longint quiet;
    longint waited;
    bit freed;
    string fields;
    freed = freed_replay_slot(now);
    quiet = start_pins_before < 0 ? longint'(IDLE_KEEPALIVE) : now - start_pins_before;
    waited = idle_wait_since < 0 ? -1 : now - idle_wait_since;
    fields = $sformatf("acknowledgement %0d against %0d carried, NAK %0s", idle_ack.current, idle_ack.carried, idle_nak_waiting ? "waiting" : "not waiting");
    for (int cls = 0; cls < CLASSES; cls++) begin
      fields = {fields, $sformatf(", class %0d count %0d against %0d", cls, idle_count[cls].current, idle_count[cls].carried)};
    end
    note($sformatf("idle flit at %0d: last flit %0d cycles before, causes waiting for %0d cycles (%s)", now, quiet, waited, fields));
    idle_judged++;
    if (waited >= IDLE_WAIT - IDLE_CAUSE_SLACK && quiet >= IDLE_KEEPALIVE - IDLE_CAUSE_SLACK) begin
      idle_for_both++;
    end
    else if (waited >= IDLE_WAIT - IDLE_CAUSE_SLACK) begin
      idle_for_change++;
      if (idle_least_wait < 0 || waited < idle_least_wait) begin
        idle_least_wait = waited;
      end
    end
    else if (quiet >= IDLE_KEEPALIVE - IDLE_CAUSE_SLACK) begin
      idle_for_keepalive++;
      if (idle_least_quiet < 0 || quiet < idle_least_quiet) begin
        idle_least_quiet = quiet;
      end
    end
    else if (freed) begin
      idle_for_replay++;
    end
    else begin
      idle_uncaused++;
      fail($sformatf("idle flit started at the PHY pins in cycle %0d without a cause: the last flit started %0d cycles before it, and the changes that no H1 has carried have waited %0d cycles (-1 for none): %s", now, quiet, waited, fields));
    end
  endfunction

  // common tasks
  task automatic cycles(int count);
    repeat (count) @(ticked);
  endtask

  task automatic reset_for(int length, real offset);
    rst_n = 1'b0;
    fall_cycle = cycle;
    last_disturb = cycle;
    #(length * period_ns);
    rst_n = 1'b1;
    rise_cycle = cycle;
  endtask

  // rst_n low for length cycles, falling offset periods after the last tick
  task automatic reset_after_tick(int length, real offset);
    #(offset * period_ns);
    reset_for(length, offset);
    while (fall_cycle >= 0) begin
      cycles(1);
    end
  endtask

  task automatic wait_link(int limit, string what);
    int waited;
    waited = 0;
    while (!(link_up && far.state == STATE_ACTIVE && cycle > far.active_since + 30 && (far.mode == MODE_RAW || north.credit_total() > 0)) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: link not active after %0d cycles (far end state %0d, mismatch %0d, link_up %0d)", what, limit, far.state, far.mismatch, link_up));
    end
  endtask

  task automatic wait_link_down(int limit, string what);
    int waited;
    waited = 0;
    while (link_up && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: link did not go down within %0d cycles", what, limit));
    end
  endtask

  function automatic bit idle_all();
    return north.to_send_total() == 0 && !north.in_flit && far.gen_total() == 0 && !far.pk_busy && north_to_far.pending_all() == 0 && far_to_north.pending_all() == 0;
  endfunction

  task automatic settle(int limit, string what);
    int waited;
    waited = 0;
    while (!idle_all() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: traffic did not complete in %0d cycles: north to send %0d, far end to send %0d, expected at far end %0d %0d %0d %0d, expected north %0d %0d %0d %0d", what, limit, north.to_send_total(), far.gen_total(), north_to_far.pending(0), north_to_far.pending(1), north_to_far.pending(2), north_to_far.pending(3), far_to_north.pending(0), far_to_north.pending(1), far_to_north.pending(2), far_to_north.pending(3)));
    end
    void'(north_to_far.settle_losses());
    void'(far_to_north.settle_losses());
  endtask

  // at rest every credit is back: the link credits at the north and at the far end equal the pool
  task automatic check_credits(string what);
    if (far.mode == MODE_RAW) begin
      return;
    end
    cycles(IDLE_KEEPALIVE * CLASSES + 80);
    for (int cls = 0; cls < CLASSES; cls++) begin
      if (north.credit[cls] != pool_of(far.mode)) begin
        fail($sformatf("%s: protocol layer holds %0d class %0d credits at rest, pool %0d", what, north.credit[cls], cls, pool_of(far.mode)));
      end
      if (far.credit[cls] != pool_of(far.mode)) begin
        fail($sformatf("%s: far end holds %0d class %0d credits at rest, pool %0d", what, far.credit[cls], cls, pool_of(far.mode)));
      end
    end
  endtask

  task automatic wait_cfg(string what);
    int waited;
    waited = 0;
    while (!north.cfg_idle() && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("%s: configuration response missing", what));
      north.cfg_busy = 0;
      north.cfg_queue.delete();
    end
  endtask

  task automatic cfg_read(logic [7:0] address, logic [31:0] value, logic [31:0] mask = ALL, bit error = 0);
    north.cfg(0, address, 32'd0, error, value, mask);
    wait_cfg($sformatf("read of %h", address));
  endtask

  task automatic cfg_write(logic [7:0] address, logic [31:0] data, logic [31:0] value, logic [31:0] mask = ALL, bit error = 0);
    north.cfg(1, address, data, error, value, mask);
    wait_cfg($sformatf("write of %h", address));
  endtask

  function automatic logic [31:0] status_of(int mode, bit active, bit init, bit pending, bit mismatch, bit link, bit retrain);
    return 32'(mode) | (32'(active) << 2) | (32'(init) << 3) | (32'(pending) << 4) | (32'(mismatch) << 5) | (32'(link) << 6) | (32'(retrain) << 7);
  endfunction

  task automatic clear_counters();
    for (int address = REG_CRC_ERRORS; address <= REG_QUEUE_DROPS; address++) begin
      cfg_write(8'(address), 32'd0, 32'd0);
    end
  endtask

  task automatic boot(int length);
    rst_n = 1'b0;
    fall_cycle = 0;
    cycles(length);
    #(0.1 * period_ns);
    rst_n = 1'b1;
    rise_cycle = cycle;
    while (fall_cycle >= 0) begin
      cycles(1);
    end
    wait_link(600, "first exchange");
  endtask

  // a mode change written at the adapter, complete once the new exchange is done
  task automatic write_mode(int mode, string what);
    int old_mode;
    old_mode = far.mode;
    cfg_write(REG_MODE, 32'(mode), 32'(mode));
    north.mode_write_cycle = cycle;
    wait_link_down(3000, what);
    north.mode_write_cycle = -1;
    wait_link(3000, what);
    if (far.mode != mode) begin
      fail($sformatf("%s: far end is in %s after the change from %s", what, mode_name(far.mode), mode_name(old_mode)));
    end
  endtask

  task automatic far_write_mode(int mode, string what);
    far.write_mode(mode);
    wait_link_down(3000, what);
    wait_link(3000, what);
  endtask

  function automatic real rate(longint stamps [$], int bytes, int skip);
    int first;
    int last;
    first = skip;
    last = stamps.size() - 1 - skip;
    if (last <= first) begin
      return 0.0;
    end
    return real'((last - first) * bytes) / (real'(stamps[last] - stamps[first]) * period_ns);
  endfunction

  // north deliveries of one flit: whole and aborted copies, with the cycle each first started
  function automatic void deliveries_of(int unsigned id, output int whole, output int aborted, output longint first_whole, output longint first_aborted);
    whole = 0;
    aborted = 0;
    first_whole = -1;
    first_aborted = -1;
    foreach (north.rx_id_log[index]) begin
      if (north.rx_id_log[index] != id) begin
        continue;
      end
      if (north.rx_abort_log[index]) begin
        if (aborted == 0) begin
          first_aborted = north.rx_start_log[index];
        end
        aborted++;
      end
      else begin
        if (whole == 0) begin
          first_whole = north.rx_start_log[index];
        end
        whole++;
      end
    end
  endfunction

  // copies started from rejected halves end with rx_abort, and no others
  function automatic void judge_copies(string what, int first, output int required, output int aborted);
    aborted = 0;
    required = 0;
    for (int index = first; index < north.rx_id_log.size(); index++) begin
      bit from_rejected;
      from_rejected = 0;
      foreach (far.reject_id[record]) begin
        if (far.reject_id[record] == north.rx_id_log[index] && north.rx_start_log[index] >= far.reject_from[record] && (far.reject_until[record] < 0 || north.rx_start_log[index] < far.reject_until[record])) begin
          from_rejected = 1;
        end
      end
      aborted += int'(north.rx_abort_log[index]);
      required += int'(from_rejected);
      if (north.rx_abort_log[index] && !from_rejected) begin
        fail($sformatf("%s: flit id field %0d started north in cycle %0d and ended with rx_abort, but no half holding its bytes was rejected", what, north.rx_id_log[index], north.rx_start_log[index]));
      end
      if (!north.rx_abort_log[index] && from_rejected) begin
        fail($sformatf("%s: flit id %0d started north in cycle %0d from a half that was rejected, and ended without rx_abort", what, north.rx_id_log[index], north.rx_start_log[index]));
      end
    end
  endfunction

  // no copy starts north from a half that the unpacker never reads
  function automatic int unread_starts(string what, int first, bit judge);
    int started;
    started = 0;
    for (int index = first; index < north.rx_id_log.size(); index++) begin
      foreach (far.reject_id[record]) begin
        if (far.reject_unread[record] && far.reject_id[record] == north.rx_id_log[index] && north.rx_start_log[index] >= far.reject_from[record] && (far.reject_until[record] < 0 || north.rx_start_log[index] < far.reject_until[record])) begin
          started++;
          if (judge) begin
            fail($sformatf("%s: flit id %0d started north in cycle %0d from a half that was lost, out of sequence or behind a first half not accepted", what, north.rx_id_log[index], north.rx_start_log[index]));
          end
          break;
        end
      end
    end
    return started;
  endfunction

  function automatic void check_aborts(string what);
    int aborted;
    int required;
    judge_copies(what, 0, required, aborted);
    if (aborted != north.aborts) begin
      fail($sformatf("%s: %0d aborted copies logged against %0d counted", what, aborted, north.aborts));
    end
    $display("rx_abort check: %0d link flits corrupted and %0d dropped toward the adapter, %0d halves rejected, %0d copies started north from them, %0d ended with rx_abort", down.corrupted, down.dropped, far.rejected_halves, required, aborted);
  endfunction

  // link down and up, which also empties the channels so that a new delay takes effect
  task automatic bounce_link(string what);
    hold_link_down = 1;
    cycles(30);
    hold_link_down = 0;
    while (!link_up) begin
      cycles(1);
    end
  endtask

  // data flits sent by the adapter and not yet acknowledged to it
  function automatic int outstanding_now();
    return (far.tx_new_seq - 1 - far.acked_by(cycle)) & 255;
  endfunction

  // a mode write that waits until its first mode flit is timed
  task automatic write_mode_watched(int mode, string what);
    int waited;
    mode_flit_sampled = -1;
    north.cfg(1, REG_MODE, 32'(mode), 0, 32'(mode), ALL);
    wait_cfg(what);
    north.mode_write_cycle = cycle;
    waited = 0;
    while (mode_flit_sampled < 0 && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (mode_flit_sampled < 0) begin
      fail($sformatf("%s: no first mode flit was timed", what));
    end
  endtask

  task automatic finish_mode_change(int mode, string what);
    wait_link_down(3000, what);
    north.mode_write_cycle = -1;
    wait_link(3000, what);
    if (far.mode != mode) begin
      fail($sformatf("%s: far end in %s after the change", what, mode_name(far.mode)));
    end
  endtask

  function automatic logic [31:0] active_status(int mode);
    return status_of(mode, 1, 0, 0, 0, 1, 0);
  endfunction

  function automatic void finish_run();
    int unread;
    void'(north_to_far.settle_losses());
    void'(far_to_north.settle_losses());
    unread = unread_starts(test, 0, 1);
    $display("unread halves: %0d halves lost, out of sequence or behind a first half not accepted, %0d copies started north from them", far.unread_halves, unread);
    $display("link flits after link_up fell: last beat %0d cycles after, activation checks %0d with %0d init flits", late_beat_worst, far.activation_checks, far.activation_inits);
    if (mode_flit_samples == 0) begin
      $display("first mode flit after a write: no write timed");
    end
    else begin
      $display("first mode flit after a write: %0d writes, latest %0d cycles after the write response and %0d after the edge that took the write", mode_flit_samples, mode_flit_worst, mode_flit_worst_request);
    end
    $display("credits after the last init flit: exchanges judged %0d, completed by the far end in a retry mode %0d, least gap from the last beat of an init flit to the first tx_credit pulse %s",
             credit_exchanges, retry_activations, credit_gap_least < 0 ? "not measured" : $sformatf("%0d cycles", credit_gap_least));
    $display("idle flit causes: %0d idle flits judged, %0d for changes or a NAK alone (least wait %s), %0d for the keep-alive alone (least gap %s), %0d for both, %0d for a replay slot freed after the replay began, %0d without a cause",
             idle_judged, idle_for_change, idle_least_wait < 0 ? "none" : $sformatf("%0d cycles", idle_least_wait), idle_for_keepalive, idle_least_quiet < 0 ? "none" : $sformatf("%0d cycles", idle_least_quiet), idle_for_both, idle_for_replay, idle_uncaused);
    if (credit_exchanges == 0 && retry_activations > 0) begin
      fail("credits after the last init flit: exchanges completed in a retry mode, but no tx_credit pulse followed a credit_reset");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test);
      $error("bench run %s failed", test);
    end
    $finish;
  endfunction

  // runs
  task automatic run_workload();
    real tx_rate;
    real rx_rate;
    int flits;
    longint response_cycle;
    watchdog_cycles = 9000;
    boot(10);
    far.expect_no_replay = 1;
    flits = 210;
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] = flits / CLASSES;
      far.gen_count[cls] = flits / CLASSES;
    end
    while (far.new_starts.size() < flits - 20) begin
      cycles(1);
    end
    $display("FIGURE stream_start_ns %0d", longint'(real'(far.new_starts[20]) * period_ns));
    $display("FIGURE stream_end_ns %0d", longint'(real'(far.new_starts[flits - 21]) * period_ns));

    // a configuration response ahead of the stream
    north.cfg(0, REG_ID, 32'd0, 0, 32'hD2D0_0000 + CLASSES, ALL);
    while (!north.cfg_idle()) begin
      cycles(1);
    end
    response_cycle = cycle;
    settle(3000, "workload");
    foreach (north.rx_done_cycles[index]) begin
      if (north.rx_done_cycles[index] > response_cycle && index > 0 && north.rx_done_cycles[index - 1] < response_cycle) begin
        if (north.rx_done_cycles[index] - response_cycle > 10) begin
          fail($sformatf("north bus idle for %0d cycles after the configuration response", north.rx_done_cycles[index] - response_cycle - 8));
        end
      end
    end
    tx_rate = rate(far.new_starts, 256, 20);
    rx_rate = rate(north.rx_done_cycles, 256, 20);
    $display("FIGURE tx_gbps %0.3f", tx_rate);
    $display("FIGURE rx_gbps %0.3f", rx_rate);
    if (north.aborts != 0) begin
      fail($sformatf("%0d aborted flits with no error on the link", north.aborts));
    end
    cfg_read(REG_CRC_ERRORS, 0);
    cfg_read(REG_SEQ_ERRORS, 0);
    cfg_read(REG_REPLAYS, 0);
    cfg_read(REG_QUEUE_DROPS, 0);
    check_credits("workload");
  endtask

  task automatic latency_phase(bit short68, string what);
    int lone_gap;

    // lone flits each way
    lone_gap = 70;
    for (int index = 0; index < 10; index++) begin
      north.to_send[index % CLASSES] = 1;
      cycles(lone_gap + index);
    end
    for (int index = 0; index < 10; index++) begin
      far.gen_count[index % CLASSES] = 1;
      cycles(lone_gap + index);
    end

    // back-to-back trains each way, at varied spacing
    for (int train = 0; train < (short68 ? 24 : 8); train++) begin
      north.gap_min = train % 8;
      north.gap_max = train % 8;
      north.to_send[train % CLASSES] = short68 ? 3 + 3 * (train / 8) : 3;
      cycles(short68 ? 100 : 40);
      north.gap_min = 0;
      north.gap_max = 0;
      cycles(60);
    end
    if (short68) begin
      for (int start_beat = 0; start_beat < 8; start_beat++) begin
        for (int run = 1; run <= 4; run++) begin
          far.pack_start_beat = start_beat;
          far.gen_count[(start_beat + run) % CLASSES] = run;
          cycles(70);
        end
      end
    end
    else begin
      for (int train = 0; train < 6; train++) begin
        far.gen_count[train % CLASSES] = 3;
        cycles(90);
      end
    end

    // lone flits while the far end streams
    for (int cls = 0; cls < CLASSES; cls++) begin
      far.gen_count[cls] = short68 ? 40 : 20;
    end
    for (int index = 0; index < 8; index++) begin
      north.to_send[index % CLASSES] = 1;
      cycles(37 + index);
    end
    settle(3000, what);
  endtask

  // flits placed from a start beat, and one half of their link flits corrupted or one link flit dropped toward the adapter
  task automatic rejected_half(int start_beat, int cls, int flits, int action, int later, string what);
    int logged;
    int records;
    int required;
    int aborted;
    settle(2000, what);
    cycles(60);
    logged = north.rx_id_log.size();
    records = far.reject_id.size();
    down.add_rule(make_rule(action, KIND_DATA, (far.next_seq + later) & 255, 1));
    far.pack_start_beat = start_beat;
    far.gen_count[cls] = flits;
    settle(3000, what);
    cycles(60);
    if (down.rules_left() != 0) begin
      fail($sformatf("%s: the channel never reached the link flit", what));
      down.clear_rules();
    end
    judge_copies(what, logged, required, aborted);
    $display("%s: %0d copies started north from rejected halves, %0d ended with rx_abort, %0d from halves never read", what, required, aborted, unread_starts(what, logged, 0));

    // a drop starts no copy, since the link flit after it is refused on the sequence number in its first beat
    if (far.reject_id.size() == records) begin
      fail($sformatf("%s: no rejected half held bytes of a flit, so the case was not reached", what));
    end
    else if (action != ACT_DROP && required == 0) begin
      fail($sformatf("%s: no copy started north from a rejected half, so the case was not reached", what));
    end
  endtask

  task automatic run_latency();
    longint tx_worst;
    longint rx_worst;
    int offsets;
    int receive_offsets;
    watchdog_cycles = 20000;
    boot(10);
    far.expect_no_replay = 1;
    latency_phase(0, "latency retry-256");

    // receive flits with a half rejected after a copy can have started north
    rejected_half(0, 0, 1, ACT_CORRUPT_FIRST, 0, "lone 256-byte flit, first half corrupted");
    rejected_half(0, 1, 1, ACT_CORRUPT_SECOND, 0, "lone 256-byte flit, second half corrupted");
    rejected_half(0, 2, 3, ACT_CORRUPT_SECOND, 1, "three 256-byte flits, second half of the second corrupted");

    far.expect_no_replay = 0;
    write_mode(MODE_RETRY_68, "latency mode change");
    far.expect_no_replay = 1;
    latency_phase(1, "latency retry-68");

    // 68-byte receive flits from every start beat, with the half that holds the first flit's last byte corrupted
    for (int start_beat = 0; start_beat < 8; start_beat++) begin
      int position;
      int action;
      string half;
      position = first_payload(start_beat);
      for (int count = 1; count < 68; count++) begin
        position++;
        while (is_link_byte(position % 256)) begin
          position++;
        end
      end
      if (position % 256 < 128) begin
        action = ACT_CORRUPT_FIRST;
        half = "first";
      end
      else begin
        action = ACT_CORRUPT_SECOND;
        half = "second";
      end
      half = $sformatf("%s half of link flit %0d", half, position / 256 + 1);
      rejected_half(start_beat, start_beat % CLASSES, 1, action, position / 256, $sformatf("lone 68-byte flit from beat %0d, %s corrupted", start_beat, half));
      rejected_half(start_beat, (start_beat + 1) % CLASSES, 3, action, position / 256, $sformatf("three 68-byte flits from beat %0d, %s corrupted", start_beat, half));
    end
    rejected_half(6, 2, 6, ACT_DROP, 1, "six 68-byte flits from beat 6, link flit 2 dropped");

    offsets = 0;
    receive_offsets = 0;
    for (int index = 0; index < 256; index++) begin
      offsets += int'(far.offsets_seen[index] > 0);
      receive_offsets += int'(far.offsets_sent[index] > 0);
    end
    $display("latency samples: transmit %0d and %0d (256 and 68 bytes, %0d excluded), receive %0d and %0d (%0d excluded), 68-byte flits at %0d transmit and %0d receive offsets", far.latency_samples[0], far.latency_samples[1], far.latency_excluded, north.rx_latency_samples[0], north.rx_latency_samples[1], north.rx_latency_excluded, offsets, receive_offsets);
    $display("latency worst: transmit %0d and %0d, receive %0d and %0d", far.latency_worst[0], far.latency_worst[1], north.rx_latency_worst[0], north.rx_latency_worst[1]);
    for (int index = 0; index < 256; index++) begin
      if (far.offsets_seen[index] > 0) begin
        note($sformatf("transmit offset %0d: %0d flits", index, far.offsets_seen[index]));
      end
    end
    for (int index = 0; index < 2; index++) begin
      if (far.latency_samples[index] == 0 || north.rx_latency_samples[index] == 0) begin
        fail($sformatf("no uncontended %0d-byte latency sample in one direction", index == 0 ? 256 : 68));
      end
    end
    tx_worst = far.latency_worst[0] > far.latency_worst[1] ? far.latency_worst[0] : far.latency_worst[1];
    rx_worst = north.rx_latency_worst[0] > north.rx_latency_worst[1] ? north.rx_latency_worst[0] : north.rx_latency_worst[1];
    $display("FIGURE tx_latency_cycles %0d", tx_worst);
    $display("FIGURE rx_latency_cycles %0d", rx_worst);
    if (tx_worst > 9) begin
      fail($sformatf("transmit latency %0d cycles, over the specification's 9", tx_worst));
    end
    if (rx_worst > 10) begin
      fail($sformatf("receive latency %0d cycles, over the specification's 10", rx_worst));
    end
    cfg_read(REG_CRC_ERRORS, 32'(far.shadow_crc_errors));
    cfg_read(REG_SEQ_ERRORS, 32'(far.shadow_seq_errors));
    check_aborts("latency");
  endtask

  task automatic run_stream68();
    int count;
    real tx_rate;
    real rx_rate;
    real ceiling;
    watchdog_cycles = 12000;
    boot(10);
    write_mode(MODE_RETRY_68, "stream68 mode change");
    far.expect_no_replay = 1;
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] = 80;
      far.gen_count[cls] = 80;
    end
    settle(4000, "stream68");
    tx_rate = rate(far.delivered_cycles, 68, 20);
    rx_rate = rate(north.rx_done_cycles, 68, 20);
    ceiling = 68.0 / (3.0 * period_ns);
    $display("FIGURE stream68_tx_gbps %0.3f", tx_rate);
    $display("FIGURE stream68_rx_gbps %0.3f", rx_rate);
    if (tx_rate > ceiling + 0.01 || rx_rate > ceiling + 0.01) begin
      fail($sformatf("retry-68 rate above the ceiling of %0.3f", ceiling));
    end

    // sparse packing with pads inside link flits
    far.pad_percent = 40;
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] = 20;
      far.gen_count[cls] = 40;
    end
    north.gap_min = 0;
    north.gap_max = 5;
    settle(4000, "stream68 with pads");

    // short gaps between the far end's link flits, inside flits that straddle two of them
    far.pad_percent = 0;
    for (int cls = 0; cls < CLASSES; cls++) begin
      far.gen_count[cls] = 30;
    end
    for (int step = 0; step < 3000 && far.gen_total() > 0; step++) begin
      if (cycle >= down.stall_until && $urandom_range(99) < 30) begin
        down.stall_until = cycle + $urandom_range(1, 5);
      end
      cycles(1);
    end
    settle(4000, "stream68 with gaps");

    // a flit from beat 6 that straddles into a link flit held back for 40 cycles
    begin
      int seq;
      int unsigned id;
      int whole;
      int aborted;
      longint first_whole;
      longint first_aborted;
      int placed_before;
      cycles(100);
      seq = far.next_seq;
      id = next_flit_id;
      placed_before = far.offsets_sent[192];
      far.pack_start_beat = 6;
      far.gen_count[0] = 1;
      count = 0;
      while (!(down.sending != null && down.sending.kind == KIND_DATA && down.sending_beat >= 1) && count < 200) begin
        cycles(1);
        count++;
      end
      down.stall_until = cycle + 40;
      settle(2000, "straddling flit held back");
      cycles(50);
      deliveries_of(id, whole, aborted, first_whole, first_aborted);
      if (far.offsets_sent[192] == placed_before || !far.own_data_at.exists((seq + 1) & 255)) begin
        fail("straddling flit held back: the far end did not place the flit at beat 6 ahead of a second link flit");
      end
      else if (whole != 1) begin
        fail($sformatf("straddling flit held back: delivered whole %0d times", whole));
      end
      else if (first_whole <= far.own_data_at[(seq + 1) & 255] || (aborted > 0 && first_aborted <= far.own_data_at[(seq + 1) & 255])) begin
        fail($sformatf("straddling flit held back: started north at %0d, before its next link flit reached the PHY pins at %0d", aborted > 0 ? first_aborted : first_whole, far.own_data_at[(seq + 1) & 255]));
      end
      else if (far.own_data_at[(seq + 1) & 255] - far.own_data_at[seq] < 40) begin
        fail($sformatf("straddling flit held back: the next link flit followed after only %0d cycles", far.own_data_at[(seq + 1) & 255] - far.own_data_at[seq]));
      end
    end

    // flits straddling two link flits, with a half of either link flit failing, after the rate is measured
    rejected_half(4, 0, 6, ACT_CORRUPT_SECOND, 0, "six flits from beat 4, the second straddling, second half of link flit 1 corrupted");
    rejected_half(6, 1, 4, ACT_CORRUPT_FIRST, 1, "four flits from beat 6, the first straddling, first half of link flit 2 corrupted");
    rejected_half(7, 2, 4, ACT_CORRUPT_FIRST, 1, "four flits from beat 7, the first straddling, first half of link flit 2 corrupted");
    rejected_half(7, 3, 6, ACT_DROP, 1, "six flits from beat 7, the first straddling, link flit 2 dropped");
    full_window_waiting("full window with a data flit waiting");
    cfg_read(REG_CRC_ERRORS, 32'(far.shadow_crc_errors));
    cfg_read(REG_SEQ_ERRORS, 32'(far.shadow_seq_errors));
    cfg_read(REG_QUEUE_DROPS, 0);
    check_credits("stream68");
    check_aborts("stream68");
  endtask

  // protocol flits taken at the north pins and not yet started in a new data flit at the PHY pins
  function automatic int flits_waiting(int taken_base, int started_base);
    int taken;
    taken = north.flits_taken[0] + north.flits_taken[1] + north.flits_taken[2] + north.flits_taken[3];
    return (taken - taken_base) - (far.stream_flits - started_base);
  endfunction

  // 32 flits outstanding and a data flit waiting, while the far end's acknowledgement, counts and a NAK change
  task automatic full_window_waiting(string what);
    int taken_base;
    int started_base;
    int replays_before;
    int step;
    int fill;
    int full_cycles;
    int idle_full;
    int in_order_seq;
    int ahead_seq;
    int gap_min;
    int gap_max;
    bit full;
    bit was_full;
    longint full_from;
    longint full_to;
    longint last_start;
    longint gap_worst;
    longint ack_at;
    longint nak_at;
    bit ack_full;
    bit nak_full;
    settle(3000, what);
    cycles(100);
    far.expect_no_replay = 0;
    taken_base = north.flits_taken[0] + north.flits_taken[1] + north.flits_taken[2] + north.flits_taken[3];
    started_base = far.stream_flits;

    // lone flits, one to a link flit, while the far end frees one flit every 100 cycles, less than the replay timer
    gap_min = north.gap_min;
    gap_max = north.gap_max;
    north.gap_min = 8;
    north.gap_max = 8;
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] = 14;
    end
    far.ack_cap = far.ack_now();
    fill = 0;
    step = 0;
    while (fill < 3 && step < 2000) begin
      full = outstanding_now() == WINDOW && flits_waiting(taken_base, started_base) > 0;

      // once full, one more free and one more flit, so that the last free is just behind
      if (fill == 0 && (full || step % 100 == 99) && seq_diff((far.expect_seq - 1) & 255, far.ack_cap) >= 1 && seq_diff((far.expect_seq - 1) & 255, far.ack_cap) < 128) begin
        far.ack_cap = (far.ack_cap + 1) & 255;
        fill = int'(full);
      end
      else if (fill == 1 && outstanding_now() < WINDOW) begin
        fill = 2;
      end
      else if (fill == 2 && full) begin
        fill = 3;
      end
      cycles(1);
      step++;
      if (step % 20 == 0) begin
        note($sformatf("window fill: outstanding %0d waiting %0d cap %0d expect %0d", outstanding_now(), flits_waiting(taken_base, started_base), far.ack_cap, far.expect_seq));
      end
    end
    replays_before = far.peer_replay_cycles.size();

    // the acknowledgement stays where it is, so nothing is freed until the replay timer acts
    full_from = -1;
    full_to = -1;
    full_cycles = 0;
    idle_full = 0;
    was_full = 0;
    last_start = phy_start_cycle;
    gap_worst = 0;
    ack_at = -1;
    nak_at = -1;
    ack_full = 0;
    nak_full = 0;
    step = 0;
    while (far.peer_replay_cycles.size() == replays_before && step < REPLAY_TIMEOUT + 200) begin
      if (step == 20) begin
        in_order_seq = far.next_seq;
        far.gen_count[0] = 1;
      end
      if (step == 60) begin
        down.add_rule(make_rule(ACT_DROP, KIND_DATA, far.next_seq, 1));
        far.gen_count[1] = 1;
      end
      if (step == 90) begin
        ahead_seq = far.next_seq;
        far.gen_count[2] = 1;
      end
      cycles(1);
      step++;
      full = outstanding_now() == WINDOW && flits_waiting(taken_base, started_base) > 0;
      if (full && full_from < 0) begin
        full_from = cycle;
      end
      if (full) begin
        full_to = cycle;
        full_cycles++;
      end
      if (phy_start_cycle != last_start) begin
        if (was_full && full && phy_start_cycle - last_start > gap_worst) begin
          gap_worst = phy_start_cycle - last_start;
        end
        last_start = phy_start_cycle;
      end
      if (idle_pins_last == cycle - 1 && full) begin
        idle_full++;
      end
      was_full = full;

      // the far end's flit in order and the one ahead of the sequence, each at its last beat at the adapter's pins
      if (ack_at < 0 && step > 20 && far.next_seq != in_order_seq) begin
        ack_at = cycle + 8 + down.delay;
      end
      if (ack_at >= 0 && cycle == ack_at) begin
        ack_full = full;
      end
      if (nak_at < 0 && step > 90 && far.next_seq != ahead_seq) begin
        nak_at = cycle + 8 + down.delay;
      end
      if (nak_at >= 0 && cycle == nak_at) begin
        nak_full = full;
      end
    end
    far.ack_cap = -1;
    north.gap_min = gap_min;
    north.gap_max = gap_max;
    down.clear_rules();
    settle(3000, what);
    far.expect_no_replay = 1;
    $display("%s: %0d outstanding with a data flit waiting for %0d cycles (%0d to %0d), %0d idle flits started in them, longest gap between flit starts %0d cycles, far-end flit in order at the pins in cycle %0d and flit ahead of the sequence in cycle %0d, with the window full at each %0d and %0d",
             what, WINDOW, full_cycles, full_from, full_to, idle_full, gap_worst, ack_at, nak_at, ack_full, nak_full);
    if (full_cycles == 0) begin
      fail($sformatf("%s: the window never held %0d flits with a data flit waiting, so the case was not reached", what, WINDOW));
    end
    else if (!ack_full || !nak_full) begin
      fail($sformatf("%s: the far end's flit in order or its sequence error reached the adapter with the window not full or no data flit waiting, so the case was not reached", what));
    end
    else if (idle_full == 0) begin
      fail($sformatf("%s: no idle flit left in %0d cycles of a full window, although the acknowledgement and a count changed and a NAK was requested", what, full_cycles));
    end
  endtask

  task automatic expect_counters(int crc, int seq, int replays, string what);
    cfg_read(REG_CRC_ERRORS, 32'(crc));
    cfg_read(REG_SEQ_ERRORS, 32'(seq));
    cfg_read(REG_REPLAYS, 32'(replays));
    clear_counters();
  endtask

  // the far end places flits from a start beat in one data link flit, which the channel corrupts once
  task automatic placed_flit(int start_beat, int cls, int flits, int action, string what, output int seq, output int unsigned id);
    settle(2000, what);
    cycles(60);
    seq = far.next_seq;
    id = next_flit_id;
    down.add_rule(make_rule(action, KIND_DATA, seq, 1));
    if (north.given[cls] <= north.used[cls]) begin
      fail($sformatf("%s: the adapter holds no north credit of class %0d", what, cls));
    end
    far.pack_start_beat = start_beat;
    far.gen_count[cls] = flits;
    settle(3000, what);
    cycles(60);
    if (down.rules_left() != 0) begin
      fail($sformatf("%s: the link flit was never corrupted", what));
      down.clear_rules();
    end
  endtask

  // the channel drops a data link flit that holds one whole flit, and the next data link flit holds flits from a start beat
  task automatic dropped_flit(int start_beat, int cls, int flits, string what);
    int seq;
    int unsigned id;
    int whole;
    int aborted;
    int required;
    longint first_whole;
    longint first_aborted;
    int placed_before;
    int crc_before;
    int seq_before;
    int log_before;
    int waited;
    settle(2000, what);
    cycles(60);
    clear_counters();
    log_before = north.rx_id_log.size();
    crc_before = far.shadow_crc_errors;
    seq_before = far.shadow_seq_errors;
    seq = far.next_seq;
    id = next_flit_id;
    if (north.given[cls] <= north.used[cls] || north.given[3] <= north.used[3]) begin
      fail($sformatf("%s: the adapter holds no north credit of class %0d or 3", what, cls));
    end

    // the dropped link flit ends at a flit boundary, so the adapter expects a header at the start of the next one
    down.add_rule(make_rule(ACT_DROP, KIND_DATA, seq, 1));
    far.gen_count[3] = 1;
    waited = 0;
    while (far.next_seq == seq && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (far.next_seq == seq || far.pk_busy) begin
      fail($sformatf("%s: the far end did not send a link flit that ends at a flit boundary", what));
    end
    placed_before = far.offsets_sent[first_payload(start_beat)];
    far.pack_start_beat = start_beat;
    far.gen_count[cls] = flits;
    settle(3000, what);
    cycles(60);
    if (down.rules_left() != 0) begin
      fail($sformatf("%s: the link flit was never dropped", what));
      down.clear_rules();
    end
    if (far.mode == MODE_RETRY_68 && far.offsets_sent[first_payload(start_beat)] != placed_before + 1) begin
      fail($sformatf("%s: the far end did not place a flit at beat %0d of the next link flit", what, start_beat));
    end
    if (far.shadow_seq_errors == seq_before) begin
      fail($sformatf("%s: no link flit reached the adapter ahead of the expected sequence number", what));
    end

    // each flit once whole, and the abort check on the copies of this phase at once
    for (int index = 0; index <= flits; index++) begin
      deliveries_of(id + index, whole, aborted, first_whole, first_aborted);
      if (whole != 1) begin
        fail($sformatf("%s: flit %0d of %0d delivered whole %0d times", what, index + 1, flits + 1, whole));
      end
    end
    judge_copies(what, log_before, required, aborted);
    $display("%s: %0d sequence errors, %0d copies started north from rejected halves, %0d ended with rx_abort, %0d from halves never read", what, far.shadow_seq_errors - seq_before, required, aborted, unread_starts(what, log_before, 0));
    expect_counters(far.shadow_crc_errors - crc_before, far.shadow_seq_errors - seq_before, 0, what);
  endtask

  // the first copy of a flit ended with rx_abort on its third beat
  function automatic bit aborted_in_three(int unsigned id);
    foreach (north.rx_id_log[index]) begin
      if (north.rx_id_log[index] == id) begin
        return north.rx_abort_log[index] && north.rx_beats_log[index] == 3;
      end
    end
    return 0;
  endfunction

  task automatic run_errors();
    int count;
    int seq;
    int unsigned id;
    int whole;
    int aborted;
    longint first_whole;
    longint first_aborted;
    longint earlier_whole;
    int crc_before;
    int seq_before;
    int replays_before;
    int start_seq;
    int highest;
    longint free_time;
    watchdog_cycles = 24000;
    boot(10);
    write_mode(MODE_RETRY_68, "errors mode change");
    clear_counters();

    // receive errors in retry-68, first half only and second half only
    crc_before = far.shadow_crc_errors;
    seq_before = far.shadow_seq_errors;
    far.pad_percent = 0;
    for (int cls = 0; cls < CLASSES; cls++) begin
      far.gen_count[cls] = 40;
    end
    down.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, -1, 3, 4));
    down.add_rule(make_rule(ACT_CORRUPT_SECOND, KIND_DATA, -1, 3, 9));
    settle(4000, "retry-68 receive errors");
    cycles(100);
    expect_counters(far.shadow_crc_errors - crc_before, far.shadow_seq_errors - seq_before, 0, "retry-68 receive errors");

    crc_before = far.shadow_crc_errors;
    seq_before = far.shadow_seq_errors;

    // placed flits with one half corrupted: a flit started north and then aborted, a second half that waits for its first, and a first half kept
    placed_flit(2, 0, 1, ACT_CORRUPT_SECOND, "second half of a flit from beat 2", seq, id);
    deliveries_of(id, whole, aborted, first_whole, first_aborted);
    if (aborted < 1 || whole != 1 || first_aborted > first_whole) begin
      fail($sformatf("flit from beat 2 with its second half corrupted: %0d aborted and %0d whole deliveries, expected it aborted first and then once whole", aborted, whole));
    end
    else if (!aborted_in_three(id)) begin
      fail("flit from beat 2 with its second half corrupted: the abort did not come on its third beat");
    end
    else if (!far.own_replay_at.exists(seq) || first_whole <= far.own_replay_at[seq]) begin
      fail("flit from beat 2 with its second half corrupted: delivered whole before the replay");
    end

    placed_flit(3, 1, 2, ACT_CORRUPT_FIRST, "first half of a flit from beat 3", seq, id);
    for (int index = 0; index < 2; index++) begin
      deliveries_of(id + index, whole, aborted, first_whole, first_aborted);
      if (whole != 1) begin
        fail($sformatf("first half corrupted under a straddling flit: flit %0d of 2 delivered whole %0d times", index + 1, whole));
      end
      else if (!far.own_replay_at.exists(seq) || first_whole <= far.own_replay_at[seq]) begin
        fail($sformatf("first half corrupted under a straddling flit: flit %0d of 2 delivered before the replay", index + 1));
      end
      else if (index == 1 && first_whole <= earlier_whole) begin
        fail("first half corrupted under a straddling flit: the flits were delivered out of order");
      end
      earlier_whole = first_whole;
    end

    placed_flit(0, 2, 3, ACT_CORRUPT_SECOND, "second half after a whole flit in the first", seq, id);
    deliveries_of(id, whole, aborted, first_whole, first_aborted);
    if (whole != 1 || aborted != 0) begin
      fail($sformatf("second half corrupted after a whole flit in the first: that flit delivered %0d times whole and %0d aborted, expected once", whole, aborted));
    end
    for (int index = 1; index < 3; index++) begin
      deliveries_of(id + index, whole, aborted, first_whole, first_aborted);
      if (whole != 1 || !far.own_replay_at.exists(seq) || first_whole <= far.own_replay_at[seq]) begin
        fail($sformatf("second half corrupted after a whole flit in the first: flit %0d of 3 delivered whole %0d times, the first before the replay", index + 1, whole));
      end
    end
    cycles(100);
    expect_counters(far.shadow_crc_errors - crc_before, far.shadow_seq_errors - seq_before, 0, "placed flits with a corrupted half");

    // a dropped link flit, after which the next one arrives ahead of the expected sequence number
    dropped_flit(0, 0, 1, "dropped link flit in retry-68, next flits from beat 0");
    dropped_flit(3, 1, 2, "dropped link flit in retry-68, next flits from beat 3");
    dropped_flit(6, 2, 1, "dropped link flit in retry-68, next flits from beat 6");

    // transmit errors in retry-68: each replay holds a straddling flit back, so the flit behind it starts inside a beat
    begin
      int inside_before;
      int started_inside;
      inside_before = 0;
      for (int position = 0; position < 256; position++) begin
        if (position != first_payload(position / 32)) begin
          inside_before += far.offsets_seen[position];
        end
      end
      for (int cls = 0; cls < CLASSES; cls++) begin
        north.to_send[cls] = 30;
      end
      up.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, -1, 2, 6));
      up.add_rule(make_rule(ACT_CORRUPT_SECOND, KIND_DATA, -1, 2, 20));
      settle(4000, "retry-68 transmit errors");
      cycles(100);
      started_inside = -inside_before;
      for (int position = 0; position < 256; position++) begin
        if (position != first_payload(position / 32)) begin
          started_inside += far.offsets_seen[position];
        end
      end
      if (started_inside == 0) begin
        fail("retry-68 transmit errors: no flit started inside a beat after a replay, so the case was not reached");
      end
      note($sformatf("retry-68 transmit errors: %0d flits started inside a beat", started_inside));
      cfg_read(REG_CRC_ERRORS, 0);
      clear_counters();
    end

    // a full window across a sequence wrap: the sequence runs near 255, then one flit is lost three times and the far end's NAKs are lost too
    north.gap_min = 5;
    north.gap_max = 5;
    far.pad_percent = 90;
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] = 750 / CLASSES;
      far.gen_count[cls] = 90;
    end
    while (far.peer_next_new < 236 && north.to_send_total() > 0) begin
      cycles(1);
    end
    if (far.peer_next_new < 236) begin
      fail($sformatf("sequence reached only %0d before the window test", far.peer_next_new));
    end
    start_seq = 240;
    replays_before = far.peer_replay_cycles.size();
    up.add_rule(make_rule(ACT_DROP, KIND_DATA, start_seq, 3));
    down.add_rule(make_rule(ACT_CORRUPT_SECOND, -1, -1, 12, 0, 1));
    far.check_ack_delay = 0;
    highest = -1;
    while (up.rules_left() > 0) begin
      cycles(1);
      if (seq_diff(far.peer_next_new, start_seq) <= 40) begin
        if (highest < 0 || seq_diff(far.peer_next_new, start_seq) > highest) begin
          highest = seq_diff(far.peer_next_new, start_seq);
        end
      end
    end
    down.clear_rules();
    if (highest != WINDOW) begin
      fail($sformatf("window: %0d flits outstanding from %0d when the transmitter stopped, expected %0d (protocol layer had %0d flits to send and credits %0d %0d %0d %0d)", highest, start_seq, WINDOW, north.to_send_total(), north.credit[0], north.credit[1], north.credit[2], north.credit[3]));
    end
    settle(2000 + 10 * north.to_send_total(), "full window across a wrap");
    if (far.peer_replay_cycles.size() - replays_before < 3) begin
      fail($sformatf("%0d replays for a flit lost three times", far.peer_replay_cycles.size() - replays_before));
    end
    far.check_ack_delay = 1;
    north.gap_min = 0;
    north.gap_max = 0;
    far.pad_percent = 0;
    clear_counters();

    // retry-256 from here
    write_mode(MODE_RETRY_256, "errors mode change");
    clear_counters();
    dropped_flit(0, 1, 2, "dropped link flit in retry-256");

    // transmit errors: first half, second half, and a replayed flit corrupted again
    replays_before = far.peer_replay_cycles.size();
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] = 30;
    end
    up.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, 5, 1));
    up.add_rule(make_rule(ACT_CORRUPT_SECOND, KIND_DATA, 20, 1));
    up.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, 40, 2));
    settle(4000, "transmit errors");
    cycles(100);
    cfg_read(REG_REPLAYS, 32'(far.peer_replay_cycles.size() - replays_before));
    cfg_read(REG_CRC_ERRORS, 0);
    clear_counters();

    // corrupted idle flits and a corrupted replayed flit toward the adapter
    crc_before = far.shadow_crc_errors;
    down.add_rule(make_rule(ACT_CORRUPT_SECOND, KIND_IDLE, -1, 1));
    down.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_IDLE, -1, 1));
    cycles(300);
    far.gen_count[0] = 20;
    down.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, -1, 1, 5));
    down.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, -1, 1, 0, -1, -1, 1));
    settle(3000, "corrupted idle and replayed flits");
    cycles(300);
    cfg_read(REG_CRC_ERRORS, 32'(far.shadow_crc_errors - crc_before));
    clear_counters();

    // lost acknowledgements: the far end's acknowledgements are corrupted for a while
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] = 4;
    end
    down.add_rule(make_rule(ACT_CORRUPT_SECOND, -1, -1, 4));
    settle(3000, "lost acknowledgements");
    cycles(300);
    cfg_read(REG_REPLAYS, 0);
    clear_counters();

    // the adapter still repeats the NAK for the corrupted halves, and a far-end data flit in order ends it
    far.gen_count[0] = 1;
    settle(1000, "NAK ended by data in order");
    cycles(100);

    // a lost NAK from the adapter: its NAK timer repeats it
    begin
      int naks_before;
      naks_before = far.peer_nak_cycles.size();
      for (int cls = 0; cls < CLASSES; cls++) begin
        north.to_send[cls] = 16;
      end
      far.gen_count[1] = 6;
      down.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, -1, 1, 2));
      up.add_rule(make_rule(ACT_CORRUPT_SECOND, -1, -1, 1, 0, 1));
      settle(3000, "lost NAK from the adapter");
      cycles(200);
      if (far.peer_nak_cycles.size() - naks_before < 2) begin
        fail($sformatf("the adapter sent %0d NAKs after its first was lost", far.peer_nak_cycles.size() - naks_before));
      end
      else begin
        longint spacing;
        spacing = far.peer_nak_cycles[naks_before + 1] - far.peer_nak_cycles[naks_before];
        if (spacing < NAK_TIMEOUT || spacing > NAK_TIMEOUT + 24) begin
          fail($sformatf("NAK repeated after %0d cycles, the timer is %0d", spacing, NAK_TIMEOUT));
        end
      end
    end

    // a lost NAK from the far end: the far end's timer repeats it and the adapter replays
    replays_before = far.peer_replay_cycles.size();
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] = 5;
    end
    up.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, -1, 1, 3));
    down.add_rule(make_rule(ACT_CORRUPT_SECOND, -1, -1, 1, 0, 1));
    settle(3000, "lost NAK from the far end");
    cycles(100);
    if (far.peer_replay_cycles.size() - replays_before < 1) begin
      fail("no replay after the far end's repeated NAK");
    end
    clear_counters();

    // replay timer: the last flit of a burst is lost and nothing follows it
    cycles(100);
    north.to_send[2] = 1;
    while (north.to_send[2] > 0) begin
      cycles(1);
    end
    up.add_rule(make_rule(ACT_DROP, KIND_DATA, far.peer_next_new, 1));
    replays_before = far.peer_replay_cycles.size();
    far.check_ack_delay = 0;
    settle(1500, "replay timer");
    far.check_ack_delay = 1;
    if (far.peer_replay_cycles.size() - replays_before != 1) begin
      fail($sformatf("%0d replays after a lost last flit, expected 1 by the timer", far.peer_replay_cycles.size() - replays_before));
    end
    else begin
      free_time = far.acked_time_of(far.peer_replay_seqs[$] - 1);
      if (far.new_starts.size() > 0 && far.new_starts[$] > free_time) begin
        free_time = far.new_starts[$];
      end
      if (far.peer_replay_cycles[$] - free_time < REPLAY_TIMEOUT - 16 || far.peer_replay_cycles[$] - free_time > REPLAY_TIMEOUT + 40) begin
        fail($sformatf("timer replay %0d cycles after the lost flit was sent or the last acknowledgement freed one", far.peer_replay_cycles[$] - free_time));
      end
    end
    cfg_read(REG_REPLAYS, 1);

    // a replay by the timer after the adapter has delivered a far-end flit of the class its first copy reported
    settle(2000, "replay with a current H1");
    cycles(100);
    begin
      int replays_seen;
      int cls;
      int sent_seq;
      longint sent_at;
      far.ack_cap = far.ack_now();
      replays_seen = far.replay_h1_cycle.size();
      sent_seq = far.peer_next_new;
      north.to_send[3] = 1;
      count = 0;
      while (far.peer_next_new == sent_seq && count < 200) begin
        cycles(1);
        count++;
      end
      if (!far.peer_copy.exists(sent_seq)) begin
        fail("replay with a current H1: the adapter's flit did not reach the far end");
      end
      else begin
        sent_at = far.new_starts[$];
        cls = h1_class_of(far.peer_copy[sent_seq]);
        cycles(20);
        far.gen_count[cls] = 1;
        count = 0;
        while (far.replay_h1_cycle.size() == replays_seen && count < REPLAY_TIMEOUT + 200) begin
          cycles(1);
          count++;
        end
        if (far.replay_h1_cycle.size() == replays_seen) begin
          fail("replay with a current H1: no replay by the timer");
        end
        else begin
          int replay_class;
          replay_class = far.replay_h1_class[$];
          if (far.replay_h1_cycle[$] - sent_at < REPLAY_TIMEOUT - 16) begin
            fail($sformatf("replay with a current H1: replay %0d cycles after the first copy", far.replay_h1_cycle[$] - sent_at));
          end
          if (far.replay_h1_ack[$] != ((far.shadow_e - 1) & 255)) begin
            fail($sformatf("replay with a current H1: the replay acknowledges %0d, the adapter has received up to %0d", far.replay_h1_ack[$], (far.shadow_e - 1) & 255));
          end
          if (far.replay_h1_count[$] != (north.delivered_epoch[replay_class] & 31)) begin
            fail($sformatf("replay with a current H1: the replay carries class %0d count %0d, %0d flits of that class were delivered north", replay_class, far.replay_h1_count[$], north.delivered_epoch[replay_class] & 31));
          end
          note($sformatf("replay with a current H1: first copy reported class %0d, replay carries class %0d count %0d", cls, replay_class, far.replay_h1_count[$]));
        end
      end
      far.ack_cap = -1;
    end
    settle(2000, "after the replay with a current H1");
    cfg_read(REG_REPLAYS, 2);
    check_credits("errors");
    nak_end_sweep("NAK ended by a flit in order");
    replay_timer_naks("replay timer with repeated NAKs");
    nak_repeat_from_send("NAK repeat after a later request");
    check_aborts("errors");
  endtask

  // A first half that fails its CRC requests a NAK, and the far end's own replay of the flit, sent
  // before the NAK can leave, ends it. The replay starts at a range of lags so that the flit in order
  // ends the NAK on every cycle from 13 to 21 after the request, with nothing leaving the adapter.
  // A replay right behind the failing flit is left out, because the abort check's window for the
  // failing half closes at the replay's first beat, before the aborted copy starts north
  task automatic nak_end_sweep(string what);
    int seq;
    int offset;
    int reached [int];
    bit quiet;
    longint request;
    longint ended;
    longint start_before;
    longint first_after;
    string missing;
    for (int lag = 3; lag <= 13; lag++) begin
      settle(2000, what);
      cycles(100);

      // start right after a flit of the adapter, so that its keep-alive is far off
      start_before = phy_start_cycle;
      while (phy_start_cycle == start_before) begin
        cycles(1);
      end
      cycles(10);
      seq = far.next_seq;
      far.own_data_at.delete(seq);
      far.own_replay_at.delete(seq);
      down.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, seq, 1));
      far.gen_count[0] = 1;
      while (!far.own_data_at.exists(seq)) begin
        cycles(1);
      end
      request = far.own_data_at[seq] + 3;
      quiet = idle_wait_since < 0;
      cycles(4 + lag);
      far.replay_pending = 1;
      far.replay_seq = seq;
      while (!far.own_replay_at.exists(seq)) begin
        cycles(1);
      end
      ended = far.own_replay_at[seq] + 7;
      offset = int'(ended - request);
      while (cycle <= ended + 1) begin
        cycles(1);
      end
      first_after = phy_start_cycle > request - 4 ? phy_start_cycle - request : -1;
      quiet = quiet && first_after < 0;
      note($sformatf("%s: lag %0d, request at the pins in cycle %0d, flit in order ended the NAK %0d cycles later, nothing waiting before %0d, adapter flit started %0d cycles after the request (-1 for none)",
                     what, lag, request, offset, quiet, first_after));
      $display("%s: lag %0d, NAK ended %0d cycles after its request at the pins, %s", what, lag, offset,
               quiet ? "nothing left the adapter in between" : "case not reached");
      if (quiet) begin
        reached[offset] = 1;
      end
    end
    settle(2000, what);
    missing = "";
    for (int offset_wanted = 13; offset_wanted <= 21; offset_wanted++) begin
      if (!reached.exists(offset_wanted)) begin
        missing = {missing, $sformatf(" %0d", offset_wanted)};
      end
    end
    if (missing != "") begin
      fail($sformatf("%s: the NAK was never ended with nothing else waiting and no adapter flit in between at offsets%s", what, missing));
    end
  endtask

  // replays that the rules of Retry give by the end of a window: one for each NAK in range that reached
  // the adapter, and one for each 256 cycles without a freed flit or a replay
  function automatic int replays_by_rule(longint from, longint naks [$], longint window_end);
    int count;
    longint restart;
    count = 0;
    restart = from;
    foreach (naks[index]) begin
      if (naks[index] >= window_end) begin
        break;
      end
      while (naks[index] - restart >= REPLAY_TIMEOUT) begin
        count++;
        restart += REPLAY_TIMEOUT;
      end
      count++;
      restart = naks[index];
    end
    while (window_end - restart >= REPLAY_TIMEOUT) begin
      count++;
      restart += REPLAY_TIMEOUT;
    end
    return count;
  endfunction

  // Five flits are lost on the way, so that no acknowledgement frees them. A NAK whose acknowledgement
  // lies outside the outstanding range must change nothing. From 150 cycles after the first of them
  // every link flit toward the far end is corrupted, so the far end repeats its NAK every 128 cycles,
  // and REPLAYS is read 100 cycles after each of its first three NAKs reaches the adapter
  task automatic replay_timer_naks(string what);
    int first_seq;
    int stale_ack;
    int replays_before;
    int naks_before;
    int reads;
    int expected;
    longint first_at;
    longint reached [$];
    settle(2000, what);
    cycles(100);
    clear_counters();
    far.check_ack_delay = 0;

    // flits outstanding with nothing acknowledged
    first_seq = far.peer_next_new;
    up.add_rule(make_rule(ACT_DROP, KIND_DATA, -1, 5, 0, -1, -1, 0));
    north.to_send[0] = 5;
    while (up.rules_left() > 0 && cycle < judged_from + watchdog_cycles) begin
      cycles(1);
    end
    first_at = far.new_starts[far.new_starts.size() - 5];

    // a NAK with an acknowledgement 40 behind the oldest outstanding flit
    while (cycle < first_at + 60) begin
      cycles(1);
    end
    replays_before = far.peer_replay_cycles.size();
    naks_before = far.own_nak_at.size();
    stale_ack = (first_seq - 41) & 255;
    far.ack_cap = stale_ack;
    far.nak_due = 1;
    far.keepalive_timer = IDLE_KEEPALIVE;
    while (far.own_nak_at.size() == naks_before && cycle < first_at + 100) begin
      cycles(1);
    end
    far.ack_cap = -1;
    if (far.own_nak_at.size() == naks_before) begin
      fail($sformatf("%s: the far end sent no NAK with acknowledgement %0d, so the case was not reached", what, stale_ack));
    end
    cycles(40);
    cfg_read(REG_REPLAYS, 0);
    if (far.peer_replay_cycles.size() != replays_before) begin
      fail($sformatf("%s: the adapter replayed from %0d after a NAK with acknowledgement %0d, outside the outstanding range %0d to %0d", what, far.peer_replay_seqs[$], stale_ack, first_seq, (first_seq + 4) & 255));
    end
    $display("%s: NAK with acknowledgement %0d outside the outstanding range %0d to %0d, %0d replays", what, stale_ack, first_seq, (first_seq + 4) & 255, far.peer_replay_cycles.size() - replays_before);

    // every link flit toward the far end corrupted, and each NAK sent as soon as it is due
    while (cycle < first_at + 150) begin
      cycles(1);
    end
    naks_before = far.own_nak_at.size();
    up.add_rule(make_rule(ACT_CORRUPT_FIRST, -1, -1, 100000));
    reads = 0;
    while (reads < 3 && cycle < first_at + 1000) begin
      cycles(1);
      if (far.nak_due) begin
        far.keepalive_timer = IDLE_KEEPALIVE;
      end
      if (far.own_nak_at.size() > naks_before + reads && cycle >= far.own_nak_at[naks_before + reads] + 100) begin
        reached.delete();
        for (int index = naks_before; index < far.own_nak_at.size(); index++) begin
          reached.push_back(far.own_nak_at[index]);
        end
        expected = replays_by_rule(first_at, reached, cycle - 20);
        $display("%s: NAK %0d reached the adapter %0d cycles after the first lost flit started, REPLAYS read 100 cycles later, %0d expected", what, reads + 1, far.own_nak_at[naks_before + reads] - first_at, expected);
        cfg_read(REG_REPLAYS, 32'(expected));
        reads++;
      end
    end
    if (reads < 3) begin
      fail($sformatf("%s: %0d NAKs of the far end reached the adapter in %0d cycles, expected 3", what, reads, cycle - first_at));
    end
    else if (far.own_nak_at[naks_before] - first_at > REPLAY_TIMEOUT - 40) begin
      fail($sformatf("%s: the first NAK reached the adapter %0d cycles after the first lost flit started, too late to show the timer", what, far.own_nak_at[naks_before] - first_at));
    end
    up.clear_rules();
    settle(3000, what);
    far.check_ack_delay = 1;
    clear_counters();
  endtask

  // The adapter's first NAK is lost, and a far-end flit ahead of the expected one requests a NAK again
  // 40 cycles after that send, in the same episode. The repeat counts from the send
  task automatic nak_repeat_from_send(string what);
    int naks_before;
    int seq;
    longint sent_at;
    longint request_at;
    longint spacing;
    settle(2000, what);
    cycles(100);
    naks_before = far.peer_nak_cycles.size();
    down.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, -1, 1));
    up.add_rule(make_rule(ACT_CORRUPT_SECOND, -1, -1, 1, 0, 1));
    far.gen_count[1] = 1;
    while (far.peer_nak_cycles.size() == naks_before && cycle < judged_from + watchdog_cycles) begin
      cycles(1);
    end
    sent_at = far.peer_nak_cycles[naks_before];
    cycles(40);
    seq = far.next_seq;
    far.own_data_at.delete(seq);
    far.gen_count[1] = 1;
    while (!far.own_data_at.exists(seq) && cycle < judged_from + watchdog_cycles) begin
      cycles(1);
    end
    request_at = far.own_data_at[seq] + 3;
    while (far.peer_nak_cycles.size() < naks_before + 2 && cycle < sent_at + 400) begin
      cycles(1);
    end
    if (far.peer_nak_cycles.size() < naks_before + 2) begin
      fail($sformatf("%s: the adapter did not repeat its lost NAK within 400 cycles", what));
    end
    else begin
      spacing = far.peer_nak_cycles[naks_before + 1] - sent_at;
      $display("%s: NAK repeated %0d cycles after its first send, with a later request %0d cycles after that send", what, spacing, request_at - sent_at);
      if (request_at - sent_at < 30 || request_at - sent_at > 80) begin
        fail($sformatf("%s: the later request came %0d cycles after the first send, so the case was not reached", what, request_at - sent_at));
      end
      if (spacing < NAK_TIMEOUT || spacing > NAK_TIMEOUT + 24) begin
        fail($sformatf("%s: NAK repeated %0d cycles after its first send, with a later request in the same episode %0d cycles after that send, the timer counts %0d from the send", what, spacing, request_at - sent_at, NAK_TIMEOUT));
      end
    end
    settle(3000, what);
  endtask

  task automatic run_credits();
    int count;
    int earlier [4];
    int held;
    int sent;
    int order_start;
    watchdog_cycles = 30000;
    boot(10);

    // north credits of class 1 withheld while every class streams from the far end
    north.withhold[1] = 1;
    for (int cls = 0; cls < CLASSES; cls++) begin
      far.gen_count[cls] = 40;
      earlier[cls] = north.delivered[cls];
    end
    cycles(700);
    for (int cls = 0; cls < CLASSES; cls++) begin
      if (cls != 1 && north.delivered[cls] - earlier[cls] < STALL_SHARE) begin
        fail($sformatf("class %0d delivered %0d flits in 700 cycles while class 1 was stalled, expected at least %0d", cls, north.delivered[cls] - earlier[cls], STALL_SHARE));
      end
    end
    if (north.delivered[1] - earlier[1] > north.buffer_size[1]) begin
      fail($sformatf("class 1 delivered %0d flits with %0d north credits", north.delivered[1] - earlier[1], north.buffer_size[1]));
    end
    north.release_class(1);
    settle(3000, "north credits withheld");

    // the far end holds class 2, so the adapter runs out of class 2 link credits
    far.hold[2] = 1;
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] = 40;
      earlier[cls] = north.flits_taken[cls];
    end
    cycles(700);
    for (int cls = 0; cls < CLASSES; cls++) begin
      if (cls != 2 && north.flits_taken[cls] - earlier[cls] < STALL_SHARE) begin
        fail($sformatf("class %0d sent %0d flits in 700 cycles while class 2 was stalled at the far end, expected at least %0d", cls, north.flits_taken[cls] - earlier[cls], STALL_SHARE));
      end
    end
    if (north.flits_taken[2] - earlier[2] > pool_of(MODE_RETRY_256)) begin
      fail($sformatf("class 2 sent %0d flits into a far-end pool of %0d", north.flits_taken[2] - earlier[2], pool_of(MODE_RETRY_256)));
    end
    far.hold[2] = 0;
    settle(3000, "far-end class held");
    check_credits("retry-256 credits");

    // class 2 north credits withheld across a retrain: the exchange waits for the queue to drain, and the counts start at 0
    begin
      int delivered_before;
      longint last_north;
      north.withhold[2] = 1;
      delivered_before = north.delivered[2];
      far.gen_count[2] = 10;
      while (far.gen_count[2] > 0) begin
        cycles(1);
      end
      cycles(100);
      far.paused = 1;
      far.retrain = 1;
      wait_link_down(100, "retrain with a class queue held");
      while (!link_up) begin
        cycles(1);
      end
      cycles(300);
      if (far.state == STATE_ACTIVE || far.peer_activated) begin
        fail("retrain with a class queue held: the exchange completed while the adapter's class 2 queue held flits");
      end
      if (far.peer_received_set >= 0) begin
        fail("retrain with a class queue held: the adapter set its received bit while its class 2 queue held flits");
      end
      north.release_class(2);
      count = 0;
      while (north.delivered[2] - delivered_before < 10 && count < 600) begin
        cycles(1);
        count++;
      end
      if (north.delivered[2] - delivered_before != 10) begin
        fail($sformatf("retrain with a class queue held: %0d of 10 class 2 flits delivered north, although all were in the queue before the retrain", north.delivered[2] - delivered_before));
      end
      last_north = north.rx_done_cycles[$];
      wait_link(2000, "retrain with a class queue held");
      if (far.peer_received_set >= 0 && far.peer_received_set < last_north + 10) begin
        fail($sformatf("retrain with a class queue held: received bit set in an init flit at %0d, %0d cycles after the last flit left the queue", far.peer_received_set, far.peer_received_set - last_north));
      end
      count = 0;
      while ((far.first_count[0] < 0 || far.first_count[1] < 0 || far.first_count[2] < 0 || far.first_count[CLASSES - 1] < 0) && count < CLASSES * (IDLE_KEEPALIVE + 12) + 100) begin
        cycles(1);
        count++;
      end
      for (int cls = 0; cls < CLASSES; cls++) begin
        if (far.first_count[cls] != 0) begin
          fail($sformatf("retrain with a class queue held: the first class %0d count after the exchange is %0d, expected 0", cls, far.first_count[cls]));
        end
      end
      far.paused = 0;
      traffic(10);
      settle(3000, "after the retrain with a class queue held");
      check_credits("after the retrain with a class queue held");
    end

    // class 1 north credits withheld for good across a far-end reset: time-out retrains until the credits return
    begin
      int delivered_before;
      int rises_before;
      int exchanges_before;
      longint first_rise;
      clear_counters();
      north.withhold[1] = 1;
      delivered_before = north.delivered[1];
      far.gen_count[1] = 10;
      while (far.gen_count[1] > 0) begin
        cycles(1);
      end
      cycles(100);
      far.no_timeout = 1;
      exchanges_before = far.exchanges;
      rises_before = retrain_rises;
      far.restart(1, 1);
      wait_link_down(100, "far-end reset with a class withheld");
      while (!link_up) begin
        cycles(1);
      end
      first_rise = link_rise_cycle;
      while (retrain_rises == rises_before && cycle < first_rise + EXCHANGE_TIMEOUT + 200) begin
        cycles(1);
      end
      if (retrain_rises == rises_before || retrain_rise_cycle - first_rise < EXCHANGE_TIMEOUT || retrain_rise_cycle - first_rise > EXCHANGE_TIMEOUT + 40) begin
        fail($sformatf("far-end reset with a class withheld: retrain %0d cycles after link_up rose, expected the exchange time-out", retrain_rises == rises_before ? -1 : retrain_rise_cycle - first_rise));
      end
      while (!link_up && cycle < first_rise + EXCHANGE_TIMEOUT + 300) begin
        cycles(1);
      end
      cycles(300);
      if (far.exchanges != exchanges_before || retrain_rises - rises_before != 1) begin
        fail($sformatf("far-end reset with a class withheld: %0d exchanges completed and %0d retrains while class 1 was withheld", far.exchanges - exchanges_before, retrain_rises - rises_before));
      end
      north.release_class(1);
      wait_link(2000, "far-end reset with a class withheld");
      if (north.delivered[1] - delivered_before != 10) begin
        fail($sformatf("far-end reset with a class withheld: %0d of 10 queued class 1 flits delivered north", north.delivered[1] - delivered_before));
      end
      far.no_timeout = 0;
      cfg_read(REG_RESTARTS, 0);
      traffic(10);
      settle(3000, "after the far-end reset with a class withheld");
      check_credits("after the far-end reset with a class withheld");
    end

    // classes served in turn once every class has flits queued and north credits
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.withhold[cls] = 1;
    end
    cycles(20);
    for (int cls = 0; cls < CLASSES; cls++) begin
      far.gen_count[cls] = north.given[cls] - north.used[cls] + TURN_ROUNDS;
    end
    cycles(600);
    order_start = north.start_order.size();
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.release_class(cls);
    end
    settle(3000, "classes in turn");
    if (north.start_order.size() < order_start + TURN_ROUNDS * CLASSES) begin
      fail($sformatf("classes in turn: %0d flits started north after the release, expected %0d", north.start_order.size() - order_start, TURN_ROUNDS * CLASSES));
    end
    else begin
      for (int index = order_start + 1; index < order_start + TURN_ROUNDS * CLASSES; index++) begin
        if (north.start_order[index] != (north.start_order[index - 1] + 1) % CLASSES) begin
          fail($sformatf("classes in turn: class %0d served after class %0d with every class waiting", north.start_order[index], north.start_order[index - 1]));
          break;
        end
      end
    end

    // flits of an unknown class are dropped and counted, which needs a class field value of NUM_CLASSES or more
    if (CLASSES < 4) begin
      clear_counters();
      far.unknown_class_flits = 2;
      far.gen_count[0] = 3;
      settle(2000, "unknown class");
      cycles(50);
      cfg_read(REG_QUEUE_DROPS, 2);
      clear_counters();
    end

    // retry-68 pool with class 0 withheld
    write_mode(MODE_RETRY_68, "credits mode change");
    north.withhold[0] = 1;
    for (int cls = 0; cls < CLASSES; cls++) begin
      far.gen_count[cls] = 40;
    end
    cycles(600);
    north.release_class(0);
    settle(3000, "retry-68 north credits withheld");
    cfg_read(REG_QUEUE_DROPS, 0);
    check_credits("retry-68 credits");

    // north credit maximum: class 3 empty, 256 more credits returned, then every credit withheld while 260 flits arrive
    begin
      int delivered_before;
      int held_before;
      int quiet;
      longint pulse_at;
      longint start_at;
      int starts_before;
      settle(3000, "north credit maximum");
      held_before = north.given[3] - north.used[3];
      north.pending_pulses[3] += 256;
      while (north.pending_pulses[3] > 0) begin
        cycles(1);
      end
      cycles(5);
      north.withhold[3] = 1;
      delivered_before = north.delivered[3];
      far.gen_count[3] = 260;
      quiet = 0;
      while (quiet < 300 && cycle < judged_from + watchdog_cycles) begin
        count = north.delivered[3];
        cycles(1);
        quiet = north.delivered[3] == count ? quiet + 1 : 0;
      end
      $display("north credit maximum: %0d class 3 credits held and 256 returned, %0d class 3 flits went north before the next credit", held_before, north.delivered[3] - delivered_before);
      if (north.delivered[3] - delivered_before != 255) begin
        fail($sformatf("north credit maximum: %0d class 3 flits went north on %0d credits held and 256 returned, expected the maximum of 255", north.delivered[3] - delivered_before, held_before));
      end

      // the credits beyond 255 were refused, so the protocol layer takes them off its own count
      north.given[3] -= held_before + 256 - 255;

      // one credit with flits waiting and the bus free: the flit starts 3 cycles after the pulse
      starts_before = north.rx_start_log.size();
      north.withhold[3] = 0;
      north.pending_pulses[3] = 1;
      pulse_at = -1;
      count = north.given[3];
      while (north.rx_start_log.size() == starts_before && cycle < judged_from + watchdog_cycles) begin
        cycles(1);
        if (pulse_at < 0 && north.given[3] != count) begin
          pulse_at = cycle;
        end
      end
      start_at = north.rx_start_log[starts_before];
      $display("north credit maximum: a credit returned in cycle %0d, the class 3 flit waiting for it started north in cycle %0d", pulse_at, start_at);
      if (start_at - pulse_at != 3) begin
        fail($sformatf("north credit: a flit waiting for a credit returned in cycle %0d started north in cycle %0d, expected 3 cycles later", pulse_at, start_at));
      end
      north.withhold[3] = 1;
      cycles(20);
      north.release_class(3);
      settle(3000, "after the north credit maximum");
    end

    // raw overflow: class 0 has no north credit and its queue overflows
    write_mode(MODE_RAW, "credits raw mode change");
    clear_counters();
    north.withhold[0] = 1;
    cycles(20);
    held = north.given[0] - north.used[0];
    earlier[0] = north.delivered[0];
    sent = 14;
    far.gen_count[0] = sent;
    far.gen_count[1] = 10;
    far.gen_count[2] = 10;
    while (far.gen_count[0] > 0) begin
      cycles(1);
    end
    cycles(60);
    far_to_north.allow_loss_class(0);
    north.release_class(0);
    cycles(300);
    settle(2000, "raw overflow");
    cycles(50);
    if (north.delivered[0] - earlier[0] != held + QUEUE_BEATS / 8) begin
      fail($sformatf("raw overflow: %0d class 0 flits delivered, expected %0d held by credits and %0d in the queue", north.delivered[0] - earlier[0], held, QUEUE_BEATS / 8));
    end
    cfg_read(REG_QUEUE_DROPS, 32'(sent - (north.delivered[0] - earlier[0])));
  endtask

  task automatic run_config();
    watchdog_cycles = 12000;
    boot(10);

    // every register
    cfg_read(REG_ID, 32'hD2D0_0000 + CLASSES);
    cfg_write(REG_ID, 32'h1234_5678, 32'hD2D0_0000 + CLASSES, ALL, 1);
    cfg_read(REG_MODE, 32'(MODE_RETRY_256));
    cfg_write(REG_MODE, 32'd3, 32'(MODE_RETRY_256), ALL, 1);
    cfg_write(REG_MODE, 32'(MODE_RETRY_256), 32'(MODE_RETRY_256));
    cycles(40);
    if (!link_up || far.state != STATE_ACTIVE || link_downs != 0) begin
      fail("a write of the current mode disturbed the link");
    end
    cfg_read(REG_STATUS, status_of(MODE_RETRY_256, 1, 0, 0, 0, 1, 0));
    cfg_write(REG_STATUS, 32'hFFFF_FFFF, status_of(MODE_RETRY_256, 1, 0, 0, 0, 1, 0), ALL, 1);
    cfg_read(REG_FAR_INFO, 32'h100 | (CLASSES << 2) | MODE_RETRY_256);
    cfg_write(REG_FAR_INFO, 32'd0, 32'h100 | (CLASSES << 2) | MODE_RETRY_256, ALL, 1);
    for (int address = REG_CRC_ERRORS; address <= REG_QUEUE_DROPS; address++) begin
      cfg_read(8'(address), 32'd0);
      cfg_write(8'(address), 32'hFFFF_FFFF, 32'd0);
    end
    cfg_read(8'h09, 32'd0, 32'd0, 1);
    cfg_write(8'h09, 32'd1, 32'd0, 32'd0, 1);
    cfg_read(8'h80, 32'd0, 32'd0, 1);
    cfg_write(8'hFF, 32'd1, 32'd0, 32'd0, 1);

    // counters count, and a write clears them
    down.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_IDLE, -1, 2));
    cycles(400);
    cfg_read(REG_CRC_ERRORS, 32'd2);
    cfg_write(REG_CRC_ERRORS, 32'd7, 32'd0);
    cfg_read(REG_CRC_ERRORS, 32'd0);

    // requests against flits streaming both ways
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] = 40;
      far.gen_count[cls] = 40;
    end
    for (int index = 0; index < 12; index++) begin
      cfg_read(REG_STATUS, status_of(MODE_RETRY_256, 1, 0, 0, 0, 1, 0));
      cfg_read(REG_ID, 32'hD2D0_0000 + CLASSES);
      cycles(index * 3);
    end
    settle(3000, "configuration against streaming flits");

    // status with the link held down, then a mode write that waits for link_up
    hold_link_down = 1;
    cycles(40);
    cfg_read(REG_STATUS, status_of(MODE_RETRY_256, 0, 0, 0, 0, 0, 0));
    cfg_write(REG_MODE, 32'(MODE_RETRY_68), 32'(MODE_RETRY_68));
    cfg_read(REG_MODE, 32'(MODE_RETRY_68));
    cfg_read(REG_STATUS, status_of(MODE_RETRY_256, 0, 0, 1, 0, 0, 0));
    hold_link_down = 0;
    wait_link(2000, "mode written while the link was down");
    if (far.mode != MODE_RETRY_68) begin
      fail($sformatf("far end did not take the requested mode, it is in %s", mode_name(far.mode)));
    end
    cfg_read(REG_STATUS, status_of(MODE_RETRY_68, 1, 0, 0, 0, 1, 0));
    cfg_read(REG_FAR_INFO, 32'h100 | (CLASSES << 2) | MODE_RETRY_68);
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] = 10;
      far.gen_count[cls] = 10;
    end
    settle(3000, "configuration in retry-68");
    check_credits("configuration");
  endtask

  task automatic traffic(int count);
    for (int cls = 0; cls < CLASSES; cls++) begin
      north.to_send[cls] += count;
      far.gen_count[cls] += count;
    end
  endtask

  task automatic run_modes();
    int skipped_out;
    int skipped_in;
    watchdog_cycles = 60000;
    boot(10);

    // a write while the far end's receiver is stalled, so the adapter's last flits stay unacknowledged
    north.to_send[0] = 4;
    while (north.to_send_total() > 0 || north.in_flit) begin
      cycles(1);
    end
    up.stall_until = cycle + 60;
    write_mode(MODE_RETRY_68, "retry-256 to retry-68 with acknowledgements held");
    settle(3000, "after retry-256 to retry-68 with acknowledgements held");
    write_mode(MODE_RETRY_256, "retry-68 to retry-256 with no traffic");
    settle(3000, "after retry-68 to retry-256 with no traffic");
    check_credits("retry-256 after the return");

    // retry-256 to retry-68 with traffic both ways: retrain only after the far end's drained flit, and no flit lost
    traffic(30);
    cycles(60);
    skipped_out = north_to_far.skipped_all();
    skipped_in = far_to_north.skipped_all();
    far.drained_at = -1;
    retrain_rise_cycle = -1;
    write_mode(MODE_RETRY_68, "retry-256 to retry-68");
    if (far.drained_at < 0 || retrain_rise_cycle < far.drained_at + 4) begin
      fail($sformatf("retry-256 to retry-68: retrain rose at %0d, the far end's drained flit reached the PHY pins at %0d", retrain_rise_cycle, far.drained_at));
    end
    settle(3000, "after retry-256 to retry-68");
    if (north_to_far.skipped_all() != skipped_out || far_to_north.skipped_all() != skipped_in) begin
      fail($sformatf("retry-256 to retry-68: %0d flits to the far end and %0d to the north lost across an agreed mode change", north_to_far.skipped_all() - skipped_out, far_to_north.skipped_all() - skipped_in));
    end
    cfg_read(REG_MODE, 32'(MODE_RETRY_68));
    check_credits("retry-68 after the change");

    // retry-68 to raw
    traffic(40);
    cycles(50);
    write_mode(MODE_RAW, "retry-68 to raw");
    settle(3000, "after retry-68 to raw");
    cfg_read(REG_STATUS, status_of(MODE_RAW, 1, 0, 0, 0, 1, 0));

    // raw to retry-256, written at the adapter
    traffic(20);
    cycles(40);
    write_mode(MODE_RETRY_256, "raw to retry-256");
    settle(3000, "after raw to retry-256");
    check_credits("retry-256 after raw");

    // retry-256 to raw, written at the far end
    traffic(30);
    cycles(50);
    far_write_mode(MODE_RAW, "far end retry-256 to raw");
    settle(3000, "after far end retry-256 to raw");
    cfg_read(REG_MODE, 32'(MODE_RAW));
    cfg_read(REG_STATUS, status_of(MODE_RAW, 1, 0, 0, 0, 1, 0));

    // raw to retry-68, written at the far end: the adapter drops the 256-byte flits it holds, one count
    clear_counters();
    traffic(20);
    cycles(30);
    north.raw_always = 1;
    far.write_mode(MODE_RETRY_68);
    wait_link_down(3000, "far end raw to retry-68");
    begin
      int taken_before;
      taken_before = north.flits_taken[0] + north.flits_taken[1] + north.flits_taken[2] + north.flits_taken[3];
      cycles(down_cycles - 4);
      north_to_far.allow_loss();
      north.raw_always = 0;
      if (north.flits_taken[0] + north.flits_taken[1] + north.flits_taken[2] + north.flits_taken[3] == taken_before) begin
        fail("the adapter took no raw flit while the link was down, so no discard could be tested");
      end
    end
    wait_link(3000, "far end raw to retry-68");
    settle(3000, "after far end raw to retry-68");
    cfg_read(REG_MODE, 32'(MODE_RETRY_68));
    cfg_read(REG_QUEUE_DROPS, 32'd1);
    check_credits("retry-68 after raw");

    // retry-68 to retry-256 with both ends busy: class 0 north credits withheld, the far end holds class 1
    north.withhold[0] = 1;
    far.hold[1] = 1;
    traffic(40);
    cycles(300);
    cfg_write(REG_MODE, 32'(MODE_RETRY_256), 32'(MODE_RETRY_256));
    north.mode_write_cycle = cycle;
    wait_link_down(3000, "retry-68 to retry-256 with both ends busy");
    north.mode_write_cycle = -1;
    cycles(400);
    if (far.state == STATE_ACTIVE) begin
      fail("exchange completed while both ends still held flits from before it");
    end
    north.release_class(0);
    far.hold[1] = 0;
    wait_link(3000, "retry-68 to retry-256 with both ends busy");
    if (far.mode != MODE_RETRY_256) begin
      fail($sformatf("far end in %s after the busy change", mode_name(far.mode)));
    end
    settle(4000, "after retry-68 to retry-256");
    check_credits("retry-256 after a busy change");

    // a write during a replay: the first mode flit goes ahead of the flits still to be replayed
    begin
      int waited;
      traffic(20);
      cycles(40);
      replay_pins_last = -1;
      up.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, -1, 1, 2));
      waited = 0;
      while (replay_pins_last < 0 && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (replay_pins_last < 0) begin
        fail("mode write during a replay: the adapter did not replay");
      end
      write_mode_watched(MODE_RETRY_68, "mode write during a replay");
      cycles(24);
      if (mode_flit_sampled >= 0 && replay_pins_last <= mode_flit_sampled) begin
        fail($sformatf("mode write during a replay: no replayed flit followed the first mode flit at %0d, the last started at %0d", mode_flit_sampled, replay_pins_last));
      end
      finish_mode_change(MODE_RETRY_68, "mode write during a replay");
      settle(3000, "after the mode write during a replay");
    end

    // a write with the window full, while the far end receives nothing
    // spaced 68-byte flits leave about one per link flit, so the link credits outlast the window
    begin
      int waited;
      north.gap_min = 5;
      north.gap_max = 5;
      for (int cls = 0; cls < CLASSES; cls++) begin
        north.to_send[cls] = 15;
      end
      up.stall_until = cycle + 2000;
      waited = 0;
      while (outstanding_now() != WINDOW && waited < 600) begin
        cycles(1);
        waited++;
      end
      if (outstanding_now() != WINDOW) begin
        fail($sformatf("mode write with the window full: %0d flits outstanding", outstanding_now()));
      end
      write_mode_watched(MODE_RETRY_256, "mode write with the window full");
      if (mode_flit_sampled >= 0 && mode_flit_window != WINDOW) begin
        fail($sformatf("mode write with the window full: %0d flits outstanding at the first mode flit", mode_flit_window));
      end
      up.stall_until = cycle;
      north.gap_min = 0;
      north.gap_max = 0;
      finish_mode_change(MODE_RETRY_256, "mode write with the window full");
      settle(3000, "after the mode write with the window full");
      check_credits("retry-256 after the mode write with the window full");
    end

    // a class count mismatch is held in init and reported
    // the far end advertises one class fewer than the adapter
    far.classes = CLASSES - 1;
    far.restart(1);
    wait_link_down(200, "mismatch");
    cycles(300);
    cfg_read(REG_STATUS, status_of(MODE_RETRY_256, 0, 1, 0, 1, 1, 0));
    cfg_read(REG_FAR_INFO, 32'h100 | ((CLASSES - 1) << 2) | MODE_RETRY_256);
    retrain_rise_cycle = -1;
    cycles(EXCHANGE_TIMEOUT + 200);
    if (retrain_rise_cycle >= 0) begin
      fail("retrain asserted while a mismatch holds the link in init");
    end
    if (far.state == STATE_ACTIVE) begin
      fail("far end active across a class count mismatch");
    end
    cfg_read(REG_STATUS, status_of(MODE_RETRY_256, 0, 1, 0, 1, 1, 0));
    far.classes = CLASSES;
    far.restart(1);
    wait_link(3000, "after the mismatch");
    cfg_read(REG_STATUS, status_of(MODE_RETRY_256, 1, 0, 0, 0, 1, 0));

    // a mode mismatch with no requested bit
    far.mode = MODE_RAW;
    far.restart(1);
    wait_link_down(200, "mode mismatch");
    cycles(200);
    cfg_read(REG_STATUS, status_of(MODE_RETRY_256, 0, 1, 0, 1, 1, 0));
    far.mode = MODE_RETRY_256;
    far.restart(1);
    wait_link(3000, "after the mode mismatch");

    // a class count mismatch that a later init flit of the same exchange clears, with no retrain
    begin
      int downs_before;
      longint agreed_at;
      far.classes = CLASSES - 1;
      far.restart(1);
      wait_link_down(200, "mismatch cleared by a later init flit");
      while (!link_up) begin
        cycles(1);
      end
      cycles(200);
      cfg_read(REG_STATUS, status_of(MODE_RETRY_256, 0, 1, 0, 1, 1, 0));
      downs_before = link_downs;
      far.classes = CLASSES;
      agreed_at = cycle;
      while (!(far.peer_activated && far.state == STATE_ACTIVE) && cycle < agreed_at + 600) begin
        cycles(1);
      end
      $display("mismatch cleared by a later init flit: adapter and far end active %0d cycles after the far end's init flits agree, %0d falls of link_up", cycle - agreed_at, link_downs - downs_before);
      if (!far.peer_activated || far.state != STATE_ACTIVE || link_downs != downs_before) begin
        fail($sformatf("mismatch cleared by a later init flit: the adapter %0s %0d cycles after the far end's init flits agree, with %0d falls of link_up, expected the exchange to complete without a retrain", far.peer_activated ? "completed" : "still in init", cycle - agreed_at, link_downs - downs_before));
      end
      wait_link(3000, "after the mismatch cleared by a later init flit");
      cfg_read(REG_STATUS, status_of(MODE_RETRY_256, 1, 0, 0, 0, 1, 0));
      settle(3000, "after the mismatch cleared by a later init flit");
    end

    // a write of the mode in effect while a change is pending replaces the pending mode, and the change still ends in a retrain
    begin
      int downs_before;
      int inits_before;
      logic [23:0] bytes;
      downs_before = link_downs;
      inits_before = far.peer_init_at.size();
      cfg_write(REG_MODE, 32'(MODE_RETRY_68), 32'(MODE_RETRY_68));
      cfg_write(REG_MODE, 32'(MODE_RETRY_256), 32'(MODE_RETRY_256));
      wait_link_down(3000, "write of the mode in effect while a change is pending");
      wait_link(3000, "write of the mode in effect while a change is pending");
      cfg_read(REG_MODE, 32'(MODE_RETRY_256));
      cfg_read(REG_STATUS, active_status(MODE_RETRY_256));
      if (far.peer_init_at.size() > inits_before) begin
        bytes = far.peer_init_bytes[inits_before];
      end
      $display("write of the mode in effect while a change is pending: %0d falls of link_up, far end in %s, first init flit of the adapter with mode %s and requested bit %0d", link_downs - downs_before, mode_name(far.mode), mode_name(int'(bytes[1:0])), bytes[5]);
      if (link_downs == downs_before || far.mode != MODE_RETRY_256 || far.peer_init_at.size() <= inits_before || bytes[1:0] != 2'(MODE_RETRY_256) || !bytes[5]) begin
        fail($sformatf("write of the mode in effect while a change is pending: %0d falls of link_up and the far end in %s, expected a retrain into retry-256 with the adapter's requested bit set", link_downs - downs_before, mode_name(far.mode)));
      end
      if (far.mode != MODE_RETRY_256) begin
        write_mode(MODE_RETRY_256, "after the write of the mode in effect while a change is pending");
      end
      traffic(10);
      settle(3000, "after the write of the mode in effect while a change is pending");
    end

    // a far-end restart whose init flit requests retry-68 while the adapter's data flits are only in its retry buffer
    begin
      int started;
      clear_counters();
      far.ack_cap = far.ack_now();
      far.check_ack_delay = 0;
      started = far.peer_next_new;
      north.to_send[0] = 3;
      while (far.peer_next_new != ((started + 3) & 255) && cycle < judged_from + watchdog_cycles) begin
        cycles(1);
      end
      cycles(60);
      if (outstanding_now() != 3 || north.to_send_total() != 0) begin
        fail($sformatf("size change with data in the retry buffer: %0d flits outstanding and %0d to send, expected 3 and none", outstanding_now(), north.to_send_total()));
      end
      far.restart(0);
      far.mode = MODE_RETRY_68;
      far.requested = 1;
      far.fresh = 0;
      far.ack_cap = -1;
      wait_link(3000, "size change with data in the retry buffer");
      far.check_ack_delay = 1;
      cfg_read(REG_QUEUE_DROPS, 1);
      cfg_read(REG_RESTARTS, 1);
      cfg_read(REG_MODE, 32'(MODE_RETRY_68));
      $display("size change with data in the retry buffer: the adapter took retry-68 from a far-end restart with 3 flits outstanding");
      traffic(10);
      settle(3000, "after the size change with data in the retry buffer");
      write_mode(MODE_RETRY_256, "back to retry-256");
      settle(3000, "back to retry-256");
      clear_counters();
    end

    // a write while the link is in init retrains at once
    far.mute = 1;
    hold_link_down = 1;
    cycles(30);
    hold_link_down = 0;
    cycles(60);
    retrain_rise_cycle = -1;
    cfg_write(REG_MODE, 32'(MODE_RETRY_68), 32'(MODE_RETRY_68));
    cycles(20);
    if (retrain_rise_cycle < 0) begin
      fail("a mode write in init did not assert retrain");
    end
    far.mute = 0;
    wait_link(3000, "mode write in init");
    if (far.mode != MODE_RETRY_68) begin
      fail($sformatf("far end in %s after a mode write in init", mode_name(far.mode)));
    end
    traffic(10);
    settle(3000, "after the mode write in init");
    check_credits("after the mode write in init");

    drained_flit_sweep();
    check_credits("after the drained flits behind idle flits");
    answer_init_sweep();
    check_credits("after the answers behind data flits");
    write_meets_flit_sweep();
    check_credits("after the writes that meet a mode or init flit");
    restart_with_change_pending();
  endtask

  // The far end restarts once the adapter has taken its mode flit and before the adapter's answer reaches it,
  // so that the far end cannot retrain for the change. It keeps its written change and asserts no retrain
  // of its own, so that only the adapter's retrain can take link_up down.
  task automatic restart_with_change_pending();
    string what;
    int downs_before;
    int inits_before;
    int waited;
    longint written_at;
    longint answer_at;
    logic [7:0] answer_byte;
    bit ready_at_restart;
    longint restart_init_at;
    what = "far-end restart with the far end's change pending at the adapter";
    watchdog_cycles = cycle + RESTART_CYCLES;
    if (far.mode != MODE_RETRY_256) begin
      write_mode(MODE_RETRY_256, $sformatf("%s, to retry-256", what));
    end
    settle(3000, what);
    clear_counters();
    cycles(100);
    downs_before = link_downs;

    // the far end writes retry-68, and the adapter's first mode flit shows the change pending
    written_at = cycle;
    far.write_mode(MODE_RETRY_68);
    answer_at = -1;
    answer_byte = '0;
    waited = 0;
    while (answer_at < 0 && link_up && waited < 200) begin
      cycles(1);
      waited++;
      if (mode_flit_last >= written_at) begin
        answer_at = mode_flit_last;
        answer_byte = d2d_phy_pkg::tx_data[8 * 2 +: 8];
      end
    end
    if (answer_at < 0) begin
      fail($sformatf("%s: no mode flit from the adapter within 200 cycles of the far end's write, link_up %0d", what, link_up));
      return;
    end
    ready_at_restart = tx_ready === 1'b1;
    if (answer_byte[1:0] != 2'(MODE_RETRY_68)) begin
      fail($sformatf("%s: the adapter's first mode flit at the PHY pins in cycle %0d requests %s, expected retry-68", what, answer_at, mode_name(int'(answer_byte[1:0]))));
    end
    if (ready_at_restart) begin
      fail($sformatf("%s: tx_ready high in cycle %0d with the change pending, after the adapter's first mode flit started in cycle %0d", what, cycle, answer_at));
    end

    // restart with a new exchange number while link_up stays high
    inits_before = far.own_init_at.size();
    retrain_rise_cycle = -1;
    far.restart(0);
    far.mode_pending = 1;
    far.pending_mode = MODE_RETRY_68;
    far.requested = 1;
    far.writer = 1;
    waited = 0;
    while (far.own_init_at.size() <= inits_before && link_up && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (far.own_init_at.size() <= inits_before) begin
      fail($sformatf("%s: the far end's restart init flit did not reach the PHY receive pins with link_up high (link_up %0d, adapter retrain rose in cycle %0d)", what, link_up, retrain_rise_cycle));
      return;
    end
    restart_init_at = far.own_init_at[inits_before];
    while (retrain_rise_cycle < 0 && cycle <= restart_init_at + RESTART_RETRAIN_LIMIT) begin
      cycles(1);
    end
    $display("%s: adapter mode flit in cycle %0d, far-end restart init flit at the PHY receive pins in cycle %0d, retrain %s",
             what, answer_at, restart_init_at, retrain_rise_cycle < 0 ? "not asserted" : $sformatf("rose %0d cycles after it", retrain_rise_cycle - restart_init_at));
    if (retrain_rise_cycle < restart_init_at || retrain_rise_cycle > restart_init_at + RESTART_RETRAIN_LIMIT) begin
      fail($sformatf("%s: retrain %s, expected it within %0d cycles of the far end's restart init flit at the PHY receive pins in cycle %0d",
                     what, retrain_rise_cycle < 0 ? $sformatf("not asserted by cycle %0d", cycle) : $sformatf("rose in cycle %0d", retrain_rise_cycle), RESTART_RETRAIN_LIMIT, restart_init_at));
    end
    wait_link_down(200, what);

    // the change takes effect at the entry into init after link_up rises again
    wait_link(3000, what);
    cfg_read(REG_MODE, 32'(MODE_RETRY_68));
    cfg_read(REG_STATUS, active_status(MODE_RETRY_68));
    cfg_read(REG_RESTARTS, 32'd1);
    if (far.mode != MODE_RETRY_68 || link_downs - downs_before != 1) begin
      fail($sformatf("%s: far end in %s after %0d falls of link_up, expected retry-68 after one", what, mode_name(far.mode), link_downs - downs_before));
    end
    traffic(10);
    settle(3000, $sformatf("after the %s", what));
    check_credits($sformatf("after the %s", what));
  endtask

  // a MODE write swept across the cycle in which the adapter takes a far-end mode flit, or an init flit that it would adopt
  // one write a step, with its gap to the flit's first beat at the PHY receive pins
  task automatic meet_mode_flit(int delay, output longint gap);
    int downs_before;
    int flits_before;
    string what;
    what = $sformatf("write meets a mode flit, write %0d cycles after the far end's", delay);
    downs_before = link_downs;
    flits_before = far.own_mode_at.size();
    far.write_mode(MODE_RETRY_68);
    cycles(delay);
    north.cfg(1, REG_MODE, 32'(MODE_RAW), 0, 32'(MODE_RAW), ALL);
    wait_cfg(what);
    gap = far.own_mode_at.size() > flits_before ? north.cfg_taken - far.own_mode_at[flits_before] : 1000;
    wait_link_down(3000, what);
    wait_link(3000, what);
    cfg_read(REG_MODE, 32'(MODE_RAW));
    cfg_read(REG_STATUS, active_status(MODE_RAW));
    if (far.own_mode_at.size() <= flits_before || link_downs - downs_before != 1 || far.mode != MODE_RAW) begin
      fail($sformatf("%s: %0d falls of link_up, far end in %s, expected one fall and both ends in raw, the lower code of the two written modes", what, link_downs - downs_before, mode_name(far.mode)));
    end
    write_mode(MODE_RETRY_256, $sformatf("%s, back to retry-256", what));
    settle(3000, $sformatf("%s, back to retry-256", what));
  endtask

  // order 0 the write first, 1 the same cycle, 2 the init flit first, -1 none of these
  task automatic meet_init_flit(int delay, output longint gap, output int order);
    int downs_before;
    int inits_before;
    int peer_before;
    int waited;
    bit set_seen;
    bit adopted;
    int late_reads;
    longint flit_at;
    longint next_at;
    longint fell_at;
    longint read_at [$];
    logic [31:0] read_value [$];
    string what;
    what = $sformatf("write meets an adoptable init flit, write %0d cycles after the far-end restart", delay);
    downs_before = link_downs;
    inits_before = far.own_init_at.size();
    peer_before = far.peer_init_at.size();

    // the slower PHY lets the next init flits through before link_up falls
    retrain_lag = MEET_RETRAIN_LAG;
    far.restart(0);
    far.mode = MODE_RETRY_68;
    far.requested = 1;
    far.fresh = 0;
    cycles(delay);
    north.cfg(1, REG_MODE, 32'(MODE_RAW), 0, 32'(MODE_RAW), ALL);
    wait_cfg(what);
    gap = far.own_init_at.size() > inits_before ? north.cfg_taken - far.own_init_at[inits_before] : 1000;

    // STATUS read back to back until link_up falls
    waited = 0;
    while (link_up && waited < 300) begin
      north.cfg(0, REG_STATUS, 32'd0, 0, 32'd0, 32'd0);
      wait_cfg(what);
      read_at.push_back(north.cfg_taken);
      read_value.push_back(north.cfg_last[63:32]);
      waited += 8;
    end
    fell_at = link_down_cycle;
    retrain_lag = 0;
    wait_link(3000, what);
    cfg_read(REG_MODE, 32'(MODE_RAW));
    cfg_read(REG_STATUS, active_status(MODE_RAW));

    flit_at = far.own_init_at.size() > inits_before ? far.own_init_at[inits_before] : -1;
    next_at = far.own_init_at.size() > inits_before + 1 ? far.own_init_at[inits_before + 1] : -1;
    adopted = 0;
    for (int index = peer_before; index < far.peer_init_at.size(); index++) begin
      if (far.peer_init_at[index] > flit_at && far.peer_init_at[index] < fell_at && far.peer_init_bytes[index][1:0] == 2'(MODE_RETRY_68)) begin
        adopted = 1;
      end
    end
    set_seen = 0;
    late_reads = 0;
    foreach (read_at[index]) begin
      if (read_value[index][6] && read_value[index][5]) begin
        set_seen = 1;
      end
      if (next_at >= 0 && read_at[index] >= next_at + MEET_INIT_TAKEN && read_value[index][6]) begin
        late_reads++;
        if (read_value[index][5]) begin
          fail($sformatf("%s: mismatch bit of STATUS still set in a read taken %0d cycles after the next init flit of the far end reached the PHY pins, expected it cleared by that flit", what, read_at[index] - next_at));
        end
      end
    end
    order = adopted ? (set_seen ? -1 : 2) : (set_seen ? 1 : 0);
    $display("%s: gap %0d cycles from the init flit at the PHY pins, %0d STATUS reads before link_up fell, mismatch %0s, adapter init flits in %s, %0d falls of link_up",
             what, gap, read_at.size(), set_seen ? "set" : "never set", adopted ? "retry-68" : "retry-256", link_downs - downs_before);
    if (flit_at < 0 || next_at < 0 || next_at >= fell_at) begin
      fail($sformatf("%s: the far end's init flits did not both reach the PHY pins before link_up fell", what));
    end
    if (set_seen && late_reads == 0) begin
      fail($sformatf("%s: no STATUS read after the next init flit before link_up fell, so the clearing could not be judged", what));
    end
    if (order < 0 || link_downs - downs_before != 1 || far.mode != MODE_RAW) begin
      fail($sformatf("%s: mismatch %0d with the adapter's init flits in %s, %0d falls of link_up, far end in %s, an outcome of no order", what, set_seen, adopted ? "retry-68" : "retry-256", link_downs - downs_before, mode_name(far.mode)));
    end
    write_mode(MODE_RETRY_256, $sformatf("%s, back to retry-256", what));
    settle(3000, $sformatf("%s, back to retry-256", what));
  endtask

  task automatic write_meets_flit_sweep();
    longint gaps [$];
    int orders [$];
    int same;
    int last;
    string seen;
    watchdog_cycles = cycle + MEET_CYCLES;
    cycles(100);

    for (int delay = MEET_FIRST; delay <= MEET_LAST; delay++) begin
      longint gap;
      meet_mode_flit(delay, gap);
      gaps.push_back(gap);
      cycles(100);
    end
    $display("write meets a mode flit: write at gaps %0d to %0d cycles from the far end's mode flit at the PHY pins, MODE and both ends in raw after one retrain at every gap", gaps[0], gaps[$]);

    gaps.delete();
    for (int delay = MEET_FIRST; delay <= MEET_LAST; delay++) begin
      longint gap;
      int order;
      meet_init_flit(delay, gap, order);
      gaps.push_back(gap);
      orders.push_back(order);
      cycles(100);
    end

    // write first, then exactly one gap in the same cycle, then the init flit first
    same = 0;
    last = 0;
    seen = "";
    foreach (orders[index]) begin
      seen = {seen, $sformatf(" %0d:%0d", gaps[index], orders[index])};
      same += int'(orders[index] == 1);
      if (orders[index] < last || (index > 0 && gaps[index] <= gaps[index - 1])) begin
        last = 3;
      end
      else begin
        last = orders[index];
      end
    end
    $display("write meets an adoptable init flit: gap:order%s (0 write first, 1 same cycle, 2 init flit first)", seen);
    if (same != 1 || orders[0] != 0 || orders[$] != 2 || last == 3) begin
      fail($sformatf("write meets an adoptable init flit: gap:order%s, expected the write first, the same-cycle outcome at exactly one gap, then the init flit first", seen));
    end
  endtask

  // one north credit of a withheld class
  task automatic give_credit(int cls);
    north.pending_pulses[cls]++;
    if (north.withheld_count[cls] > 0) begin
      north.withheld_count[cls]--;
    end
    north.withhold[cls] = 0;
    cycles(1);
    north.withhold[cls] = 1;
  endtask

  // the far end holds back the acknowledgement of the last data flit, so that the drained mode flit and retrain come together
  // a lag below 0 is chosen once the idle flit is at the pins, to place the fall at the offset given
  // a credit delay below 0 makes no idle flit, and the phy then waits for the drained flit, which times it on a quiet link
  task automatic drained_flit_attempt(int lag, int offset, int credit_delay, output queued_case_t seen);
    int target;
    int data_seq;
    int waited;
    bit lag_open;
    longint mode_mark;
    longint first_mode;
    target = far.mode == MODE_RETRY_256 ? MODE_RETRY_68 : MODE_RETRY_256;

    // two class 0 flits held in the adapter
    north.withhold[0] = 1;
    far.gen_count[0] = north.given[0] - north.used[0] + 2;
    cycles(150);

    // one data flit outstanding
    far.check_ack_delay = 0;
    far.ack_cap = far.ack_now();
    data_seq = far.peer_next_new;
    north.to_send[1] = 1;
    waited = 0;
    while (far.peer_next_new == data_seq && waited < 100) begin
      cycles(1);
      waited++;
    end
    cycles(60);

    // the write, a class 0 flit north for idle flits, and the acknowledgement
    lag_open = lag < 0;
    retrain_lag = lag_open ? 1000 : lag;
    mode_mark = mode_flit_last;
    far.drained_at = -1;
    north.cfg(1, REG_MODE, 32'(target), 0, 32'(target), ALL);
    north.mode_write_cycle = cycle;
    waited = 0;
    while (mode_flit_last == mode_mark && waited < 100) begin
      cycles(1);
      waited++;
    end
    first_mode = mode_flit_last;
    seen = '{busy_start: -1, trigger_at: -1, retrain_at: -1, due_start: -1, due_gap: 0, fell: -1};
    waited = 0;
    while ((seen.fell < 0 || cycle < seen.fell + 12) && waited < 300) begin
      if (credit_delay >= 0 && cycle == first_mode + credit_delay) begin
        give_credit(0);
      end
      else begin
        cycles(1);
      end
      waited++;
      if (cycle == first_mode + 20) begin
        far.ack_cap = -1;
      end
      if (idle_pins_last > first_mode && drained_pins_last <= first_mode) begin
        seen.busy_start = idle_pins_last;
      end
      if (seen.due_start < 0 && drained_pins_last > first_mode) begin
        seen.due_start = drained_pins_last;
        seen.due_gap = drained_pins_last - start_pins_before;
      end
      if (seen.retrain_at < 0 && retrain_rise_cycle > first_mode) begin
        seen.retrain_at = retrain_rise_cycle;
      end
      if (seen.fell < 0 && !link_up) begin
        seen.fell = link_down_cycle + 1;
      end

      // the acknowledgement that drains the adapter, intact at the receive pins after the far end's drained flit
      if (seen.trigger_at < 0 && seen.fell < 0 && far.ack_value.size() > 0 && far.ack_value[$] == data_seq) begin
        if (far.drained_at >= 0 && far.drained_at < far.ack_time[$] - 7) begin
          seen.trigger_at = far.ack_time[$] - 7;
        end
      end

      // an idle flit at the pins from 2 cycles before retrain is the one in progress when the drained flit is requested
      if (lag_open && retrain_rise_cycle > first_mode) begin
        if (credit_delay < 0) begin
          if (seen.due_start >= 0 || cycle > retrain_rise_cycle + 40) begin
            retrain_lag = 0;
            lag_open = 0;
          end
        end
        else if (idle_pins_last >= retrain_rise_cycle - 2 && idle_pins_last + offset - 1 > cycle) begin
          retrain_lag = int'(idle_pins_last + offset - 1 - retrain_rise_cycle);
          lag_open = 0;
        end
        else if (cycle > retrain_rise_cycle + 5) begin
          retrain_lag = 0;
          lag_open = 0;
        end
      end
    end
    if (seen.fell < 0) begin
      fail($sformatf("drained flit behind an idle flit: link_up did not fall after the write of %s", mode_name(target)));
    end
    north.mode_write_cycle = -1;
    retrain_lag = 0;
    north.release_class(0);
    far.ack_cap = -1;
    wait_link(3000, "drained flit behind an idle flit");
    far.check_ack_delay = 1;
    if (far.mode != target) begin
      fail($sformatf("drained flit behind an idle flit: far end in %s after the write of %s", mode_name(far.mode), mode_name(target)));
    end
    settle(3000, "after a drained flit behind an idle flit");
  endtask

  // the adapter's flit fell due while the flit in progress held the slot, and at the packer by the fall, 5 cycles ahead of the pins
  function automatic bit due_behind(queued_case_t seen, int due_delay);
    longint due;
    due = seen.trigger_at + due_delay;
    return seen.busy_start >= 0 && seen.trigger_at >= 0 && seen.fell >= 0 && seen.trigger_at + 7 < seen.fell
      && due > seen.busy_start && due < seen.busy_start + 8 && due <= seen.fell + 5;
  endfunction

  // link-downs by offset, and those followed by a late beat
  function automatic void queued_summary(string what, int attempts, int made, int placed [QUEUED_OFFSETS], int late [QUEUED_OFFSETS]);
    string counts;
    string late_offsets;
    counts = "";
    late_offsets = "";
    for (int index = 0; index < QUEUED_OFFSETS; index++) begin
      counts = {counts, $sformatf(" %0d:%0d", index + QUEUED_FIRST, placed[index])};
      if (late[index] > 0) begin
        late_offsets = {late_offsets, $sformatf(" %0d", index + QUEUED_FIRST)};
      end
    end
    $display("%s: %0d link-downs, %0d set up as planned, by offset from the first beat at the PHY pins of the flit in progress%s", what, attempts, made, counts);
    $display("%s: late beats after the link-downs at offsets%s", what, late_offsets == "" ? " none" : late_offsets);
    for (int index = 0; index < QUEUED_OFFSETS; index++) begin
      if (placed[index] == 0) begin
        fail($sformatf("%s: no link-down at offset %0d set up as planned", what, index + QUEUED_FIRST));
      end
    end
  endfunction

  // link_up falls at a retrain while the drained mode flit waits behind an idle flit
  task automatic drained_flit_sweep();
    int placed [QUEUED_OFFSETS];
    int late [QUEUED_OFFSETS];
    int due_delay [4];
    int retrain_delay [4];
    int attempts;
    int made;
    int from_mode;
    bit set_up;
    queued_case_t seen;

    // delays from the acknowledgement to the drained flit and to retrain, on a quiet link in each retry mode
    foreach (due_delay[index]) begin
      due_delay[index] = -1;
      retrain_delay[index] = -1;
    end
    for (int tries = 0; tries < 4 && (due_delay[MODE_RETRY_256] < 0 || due_delay[MODE_RETRY_68] < 0); tries++) begin
      from_mode = far.mode;
      drained_flit_attempt(-1, 0, -1, seen);
      note($sformatf("drained flit on a quiet link from %s: acknowledgement at %0d, retrain at %0d, drained flit at %0d, %0d cycles after the flit before it", mode_name(from_mode), seen.trigger_at, seen.retrain_at, seen.due_start, seen.due_gap));
      if (seen.trigger_at >= 0 && seen.retrain_at >= 0 && seen.due_start >= 0 && seen.due_gap > 8 && seen.due_start < seen.fell) begin
        due_delay[from_mode] = int'(seen.due_start - seen.trigger_at);
        retrain_delay[from_mode] = int'(seen.retrain_at - seen.trigger_at);
      end
    end
    if (due_delay[MODE_RETRY_256] < 0 || due_delay[MODE_RETRY_68] < 0) begin
      fail("drained flit behind an idle flit: no delay measured on a quiet link in each retry mode");
      return;
    end
    $display("drained mode flit behind an idle flit: on a quiet link the drained flit starts at the PHY pins %0d and %0d cycles, and retrain rises %0d and %0d cycles, after the acknowledgement reaches the receive pins (retry-256, retry-68)",
             due_delay[MODE_RETRY_256], due_delay[MODE_RETRY_68], retrain_delay[MODE_RETRY_256], retrain_delay[MODE_RETRY_68]);

    foreach (placed[index]) begin
      placed[index] = 0;
      late[index] = 0;
    end
    attempts = 0;
    made = 0;

    // up to offset 3 the phy acts on retrain within 2 cycles and the class 0 flit moves the idle flit, so the offset reached varies
    // from offset 4 the lag is chosen once the idle flit is at the pins
    for (int offset = QUEUED_FIRST; offset <= QUEUED_LAST; offset++) begin
      for (int tries = 0; placed[offset - QUEUED_FIRST] == 0 && tries < (offset < 4 ? 24 : 3); tries++) begin
        cycles(attempts % 5);
        from_mode = far.mode;
        if (offset < 4) begin
          drained_flit_attempt(attempts % 3, 0, 1 + attempts % 8, seen);
        end
        else begin
          drained_flit_attempt(-1, offset, 1 + attempts % 8, seen);
        end
        attempts++;
        set_up = due_behind(seen, due_delay[from_mode]) && seen.retrain_at == seen.trigger_at + retrain_delay[from_mode];
        note($sformatf("drained flit behind an idle flit: idle flit at %0d, acknowledgement at %0d, retrain at %0d, link_up fell at %0d, set up %0d, late beat %0d", seen.busy_start, seen.trigger_at, seen.retrain_at, seen.fell, set_up, late_reported == seen.fell - 1));
        if (set_up) begin
          made++;
          if (seen.fell - seen.busy_start >= QUEUED_FIRST && seen.fell - seen.busy_start <= QUEUED_LAST) begin
            placed[int'(seen.fell - seen.busy_start) - QUEUED_FIRST]++;
            late[int'(seen.fell - seen.busy_start) - QUEUED_FIRST] += int'(late_reported == seen.fell - 1);
          end
        end
      end
    end
    queued_summary("drained mode flit behind an idle flit", attempts, made, placed, late);
  endtask

  // a lone data flit, and a far-end init flit whose answer falls due 2 cycles after the data flit starts
  task automatic answer_init_attempt(int data_delay, int send_delay, int answer_delay, int offset, output queued_case_t seen, output longint data_at);
    longint data_set;
    longint answer_set;
    longint hold_set;
    int inits_before;
    int waited;

    // start just after a far-end flit, so that its keep-alive cannot delay its init flit
    waited = 0;
    while (far.keepalive_timer > 1 && waited < 100) begin
      cycles(1);
      waited++;
    end
    data_at = cycle + 60;
    data_set = data_at - data_delay;
    answer_set = data_at + 2 - answer_delay - send_delay;
    hold_set = data_at + offset - 2;
    inits_before = far.answerable_at.size();
    seen = '{busy_start: -1, trigger_at: -1, retrain_at: -1, due_start: -1, due_gap: 0, fell: -1};
    waited = 0;
    while ((seen.fell < 0 || cycle < seen.fell + 12) && waited < 200) begin
      cycles(1);
      waited++;
      if (cycle == data_set) begin
        north.to_send[1] = 1;
      end
      if (cycle == answer_set) begin
        far.stale_inits = 1;
        if (!down.free_now()) begin
          note("answer behind a data flit: the far end's channel is busy, so its init flit will be late");
        end
      end
      if (cycle == hold_set) begin
        hold_link_down = 1;
      end
      if (seen.fell < 0 && !link_up) begin
        seen.fell = link_down_cycle + 1;
      end
      if (seen.busy_start < 0 && data_pins_last > data_set) begin
        seen.busy_start = data_pins_last;
      end
      if (seen.trigger_at < 0 && seen.fell < 0 && far.answerable_at.size() > inits_before) begin
        seen.trigger_at = far.answerable_at[inits_before] - 7;
      end
    end
    cycles(20);
    hold_link_down = 0;
    far.stale_inits = 0;
    wait_link(3000, "answer behind a data flit");
    settle(3000, "after an answer behind a data flit");
  endtask

  // link_up falls while an init flit in answer waits behind a data flit
  task automatic answer_init_sweep();
    int placed [QUEUED_OFFSETS];
    int late [QUEUED_OFFSETS];
    int data_delay;
    int send_delay;
    int answer_delay;
    int attempts;
    int made;
    int inits_before;
    int waited;
    bit set_up;
    longint data_gap;
    longint answer_gap;
    longint offered;
    longint trigger_at;
    longint answer_at;
    longint data_at;
    queued_case_t seen;
    if (far.mode != MODE_RETRY_256) begin
      write_mode(MODE_RETRY_256, "answer behind a data flit");
      settle(3000, "answer behind a data flit");
    end

    // delays to the pins on a quiet link
    cycles(100);
    data_delay = -1;
    data_gap = 0;
    offered = cycle;
    north.to_send[1] = 1;
    waited = 0;
    while (data_pins_last <= offered && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (data_pins_last > offered) begin
      data_delay = int'(data_pins_last - offered);
      data_gap = data_pins_last - start_pins_before;
    end
    cycles(100);
    waited = 0;
    while (!down.free_now() && waited < 20) begin
      cycles(1);
      waited++;
    end
    inits_before = far.answerable_at.size();
    send_delay = -1;
    answer_delay = -1;
    answer_gap = 0;
    trigger_at = -1;
    answer_at = -1;
    offered = cycle;
    far.stale_inits = 1;
    waited = 0;
    while (answer_at < 0 && waited < 100) begin
      cycles(1);
      waited++;
      if (trigger_at < 0 && far.answerable_at.size() > inits_before) begin
        trigger_at = far.answerable_at[inits_before] - 7;
      end
      if (init_pins_last > offered) begin
        answer_at = init_pins_last;
        answer_gap = init_pins_last - start_pins_before;
      end
    end
    if (trigger_at >= 0 && answer_at > trigger_at) begin
      send_delay = int'(trigger_at - offered);
      answer_delay = int'(answer_at - trigger_at);
    end
    far.stale_inits = 0;
    settle(2000, "answer behind a data flit");
    note($sformatf("answer behind a data flit: data flit at the pins %0d cycles after it is offered, %0d after the flit before it; far-end init flit at the receive pins %0d cycles after it is asked for; answer %0d cycles after that, %0d after the flit before it", data_delay, data_gap, send_delay, answer_delay, answer_gap));
    if (data_delay < 0 || answer_delay < 0 || data_gap <= 8 || answer_gap <= 8) begin
      fail($sformatf("answer behind a data flit: no delay measured on a quiet link (data flit %0d, %0d after the flit before it, answer %0d, %0d after the flit before it)", data_delay, data_gap, answer_delay, answer_gap));
      return;
    end
    $display("answer init flit behind a data flit: on a quiet link the data flit starts at the PHY pins %0d cycles after it is offered, and the answer %0d cycles after the far-end init flit reaches the receive pins", data_delay, answer_delay);

    foreach (placed[index]) begin
      placed[index] = 0;
      late[index] = 0;
    end
    attempts = 0;
    made = 0;
    for (int offset = QUEUED_FIRST; offset <= QUEUED_LAST; offset++) begin
      for (int tries = 0; placed[offset - QUEUED_FIRST] == 0 && tries < 3; tries++) begin
        cycles(17 * tries);
        answer_init_attempt(data_delay, send_delay, answer_delay, offset, seen, data_at);
        attempts++;
        set_up = seen.busy_start == data_at && seen.trigger_at == data_at + 2 - answer_delay && seen.fell == data_at + offset && due_behind(seen, answer_delay);
        note($sformatf("answer init flit behind a data flit: data flit at %0d, far-end init flit at %0d, link_up fell at %0d, planned %0d, set up %0d, late beat %0d", seen.busy_start, seen.trigger_at, seen.fell, data_at, set_up, late_reported == seen.fell - 1));
        if (set_up) begin
          made++;
          placed[offset - QUEUED_FIRST]++;
          late[offset - QUEUED_FIRST] += int'(late_reported == seen.fell - 1);
        end
      end
    end
    queued_summary("answer init flit behind a data flit", attempts, made, placed, late);
  endtask

  // a mode written at both ends before either change has been through an exchange
  task automatic write_both(int adapter_mode, int far_mode, string what);
    int waited;
    bounce_link(what);
    cycles(2);
    cfg_write(REG_MODE, 32'(adapter_mode), 32'(adapter_mode));
    far.write_mode(far_mode);
    waited = 0;
    while (link_up && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (link_up) begin
      fail($sformatf("%s: link_up did not fall after the writes in init", what));
    end
    wait_link(3000, what);
    if (far.mode != MODE_RAW || far.state != STATE_ACTIVE || far.mismatch) begin
      fail($sformatf("%s: far end in %s, state %0d, mismatch %0d, expected active in raw", what, mode_name(far.mode), far.state, far.mismatch));
    end
    cfg_read(REG_MODE, 32'(MODE_RAW));
    cfg_read(REG_STATUS, active_status(MODE_RAW));
  endtask

  task automatic run_exchange();
    int inits_before;
    int restarts_before;
    int late_inits;
    logic [23:0] bytes;
    watchdog_cycles = 20000;
    boot(10);

    // a write in init, and the exchange completes before link_up falls, so only the requested bit can carry the change
    // mode flits that the adapter sends while active before the fall are lost, so that the far end cannot learn of it from them
    retrain_lag = 300;
    up.add_rule(make_rule(ACT_DROP, KIND_MODE, -1, 1000));
    bounce_link("write in init");
    cycles(2);
    cfg_write(REG_MODE, 32'(MODE_RETRY_68), 32'(MODE_RETRY_68));
    if (far.state != STATE_INIT) begin
      fail("write in init: the far end had left init before the write was answered");
    end
    while (link_up && cycle < link_rise_cycle + 600) begin
      cycles(1);
    end
    if (link_up) begin
      fail("write in init: link_up did not fall");
    end
    if (!far.peer_activated || far.state != STATE_ACTIVE) begin
      fail("write in init: the exchange did not complete before link_up fell");
    end
    inits_before = far.peer_init_at.size();
    retrain_lag = 0;
    wait_link(3000, "write in init");
    up.clear_rules();
    if (far.peer_init_at.size() <= inits_before) begin
      fail("write in init: no init flit after link_up rose");
    end
    else begin
      bytes = far.peer_init_bytes[inits_before];
      if (bytes[1:0] != 2'(MODE_RETRY_68) || !bytes[5]) begin
        fail($sformatf("write in init: the first init flit after the retrain carries mode %s with the requested bit %0d", mode_name(int'(bytes[1:0])), bytes[5]));
      end
    end
    if (far.mode != MODE_RETRY_68) begin
      fail($sformatf("write in init: far end in %s, expected retry-68", mode_name(far.mode)));
    end
    cfg_read(REG_MODE, 32'(MODE_RETRY_68));
    cfg_read(REG_STATUS, active_status(MODE_RETRY_68));
    traffic(10);
    settle(3000, "after the write in init");
    check_credits("after the write in init");

    // raw at one end and retry-256 at the other within one exchange: both take the lower code, raw
    write_both(MODE_RAW, MODE_RETRY_256, "raw at the adapter and retry-256 at the far end");
    traffic(10);
    settle(3000, "after raw and retry-256 written");
    write_mode(MODE_RETRY_68, "raw to retry-68");
    write_both(MODE_RETRY_256, MODE_RAW, "retry-256 at the adapter and raw at the far end");
    traffic(10);
    settle(3000, "after retry-256 and raw written");

    // raw exchange with the far end held until the adapter's final init flit, and its periodic init flits still in flight
    // One far init flit in three gets through, as if the channel lost the others, so that the adapter's first raw flit
    // finds a gap among the init flits that it must answer, and later ones arrive behind it. The raw flit waits in the
    // ingress queue from the start of init.
    clear_counters();
    restarts_before = far.restarts;
    down.delay = 64;
    far.init_interval = 3 * INIT_INTERVAL;
    far.hold_exchange = 1;
    bounce_link("raw exchange");
    north.raw_always = 1;
    north.to_send[0] = 1;
    while (north.to_send[0] > 0 && cycle < link_rise_cycle + 1000) begin
      cycles(1);
    end
    north.raw_always = 0;
    while (!far.peer_activated && cycle < link_rise_cycle + 1000) begin
      cycles(1);
    end
    if (!far.peer_activated) begin
      fail("raw exchange: the adapter did not complete");
    end
    far.peer_first_raw_at = -1;
    inits_before = far.inits_after_raw;
    cycles(400);
    if (far.state != STATE_ACTIVE) begin
      fail("raw exchange: the far end did not complete on the adapter's final init flit");
    end
    if (far.peer_first_raw_at < 0) begin
      fail("raw exchange: the adapter sent no raw flit");
    end
    late_inits = 0;
    foreach (far.own_init_at[index]) begin
      if (far.own_init_at[index] > far.peer_first_raw_at && !far.own_init_complete[index]) begin
        late_inits++;
      end
    end
    if (late_inits == 0) begin
      fail("raw exchange: no init flit of the far end reached the adapter after its first raw flit, so the sequence was not reached");
    end
    foreach (far.peer_init_at[index]) begin
      if (far.peer_init_at[index] > far.peer_first_raw_at && far.peer_first_raw_at >= 0) begin
        fail($sformatf("raw exchange: the adapter sent an init flit at %0d after its first raw flit at %0d, answering one of %0d init flits still in flight", far.peer_init_at[index], far.peer_first_raw_at, late_inits));
        break;
      end
    end
    if (far.inits_after_raw != inits_before) begin
      fail("raw exchange: the far end received an init flit after the adapter's first raw flit");
    end
    cfg_read(REG_RESTARTS, 0);
    cfg_read(REG_STATUS, active_status(MODE_RAW));
    traffic(10);
    settle(3000, "after the raw exchange");
    far.hold_exchange = 0;
    far.init_interval = INIT_INTERVAL;
    down.delay = 0;
    bounce_link("after the raw exchange");
    wait_link(3000, "after the raw exchange");
    traffic(10);
    settle(3000, "after the raw exchange");

    raw_flit_across_activation();
    exchange_sweeps();
  endtask

  // raw data from the far end right behind its final init flit, so that a raw flit is arriving as the adapter becomes active
  // both ends hold a flit in a class queue into the exchange, the adapter's is released first, and the far end then stops its periodic init flits
  task automatic raw_flit_across_activation();
    int inits_from;
    far.hold[1] = 1;
    north.to_send[1] = 2;
    while (far.held[1] < 2 && cycle < link_rise_cycle + 2000) begin
      cycles(1);
    end
    north.withhold[0] = 1;
    far.gen_count[0] = 6;
    while (far.gen_count[0] > 0) begin
      cycles(1);
    end
    cycles(100);
    bounce_link("raw flit across the activation");
    inits_from = far.peer_init_at.size();
    cycles(120);
    far.silent_init = 1;
    north.release_class(0);
    cycles(80);
    for (int cls = 0; cls < CLASSES; cls++) begin
      far.gen_count[cls] = 6;
    end
    far.hold[1] = 0;
    while (far.state != STATE_ACTIVE && cycle < link_rise_cycle + 1000) begin
      cycles(1);
    end

    // raw flits that reach the adapter before it is active are lost
    cycles(24);
    far_to_north.allow_loss();
    far.silent_init = 0;
    for (int index = inits_from; index < far.peer_init_at.size(); index++) begin
      if (far.peer_init_bytes[index][17]) begin
        fail("raw flit across the activation: the adapter completed ahead of the far end, so the case was not reached");
        break;
      end
    end
    settle(3000, "raw flit across the activation");
    cfg_read(REG_STATUS, active_status(MODE_RAW));
  endtask

  // whole link flits of the adapter as the far end's pins take them
  function automatic void sweep_note(link_flit flit);
    bit init;
    init = flit.data[15:0] == 16'(KIND_INIT) && half_ok(flit.data, 0) && half_ok(flit.data, 1);
    sweep_flit_at.push_back(flit.start_cycle);
    sweep_flit_init.push_back(init);
    sweep_flit_bytes.push_back(flit.data[8 * 2 +: 24]);
    if (!init && far.mode != MODE_RAW && nak_of(flit.data)) begin
      sweep_nak_at.push_back(flit.start_cycle);
      sweep_nak_ack.push_back(ack_of(flit.data));
    end
    if (far.mode != MODE_RAW && kind_of(flit.data) == KIND_MODE && half_ok(flit.data, 0) && half_ok(flit.data, 1)) begin
      sweep_mode_at.push_back(flit.start_cycle);
      sweep_mode_byte.push_back(flit.data[8 * 2 +: 8]);
    end
  endfunction

  // the adapter's init flits with the complete bit as given, started between two cycles
  function automatic int adapter_inits(longint after_at, longint before_at, bit complete_bit, output longint first_at, output longint last_at);
    int count;
    count = 0;
    first_at = -1;
    last_at = -1;
    foreach (sweep_flit_at[index]) begin
      if (sweep_flit_init[index] && sweep_flit_bytes[index][17] == complete_bit && sweep_flit_at[index] > after_at && sweep_flit_at[index] < before_at) begin
        if (count == 0) begin
          first_at = sweep_flit_at[index];
        end
        last_at = sweep_flit_at[index];
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint adapter_init_before(longint at);
    longint found;
    found = -1;
    foreach (sweep_flit_at[index]) begin
      if (sweep_flit_init[index] && sweep_flit_at[index] <= at) begin
        found = sweep_flit_at[index];
      end
    end
    return found;
  endfunction

  function automatic longint adapter_other_after(longint from);
    foreach (sweep_flit_at[index]) begin
      if (!sweep_flit_init[index] && sweep_flit_at[index] > from) begin
        return sweep_flit_at[index];
      end
    end
    return -1;
  endfunction

  // the far end's init flits at the PHY receive pins from an index on, skipping as many as asked
  function automatic int far_init_index(int from, int skip, bit received, bit complete_bit);
    for (int index = from; index < far.own_init_at.size(); index++) begin
      if (far.own_init_bytes[index][16] == received && far.own_init_bytes[index][17] == complete_bit) begin
        if (skip == 0) begin
          return index;
        end
        skip--;
      end
    end
    return -1;
  endfunction

  task automatic read_register(logic [7:0] address, output int value);
    cfg_read(address, 32'd0, 32'd0);
    value = int'(north.cfg_last[63:32]);
  endtask

  // link down and up with the far end silent after its first init flit, until the adapter's first init flit with the received bit
  task automatic sweep_bring_up(int plan, int shift, string what, output longint received_at);
    int sent;
    far.hold_exchange = plan == PLAN_ADAPTER_FIRST;
    far.silent_init = 0;
    far.init_now = 0;
    up.delay = plan == PLAN_FAR_FIRST ? shift : (plan == PLAN_BOTH ? shift + 2 : 0);
    sweep_watch = 1;
    bounce_link(what);
    watch_init_at.delete();
    watch_init_bytes.delete();
    sweep_flit_at.delete();
    sweep_flit_init.delete();
    sweep_flit_bytes.delete();
    sweep_nak_at.delete();
    sweep_nak_ack.delete();
    sweep_mode_at.delete();
    sweep_mode_byte.delete();
    sent = far.init_flits_sent;
    received_at = -1;
    while (received_at < 0 && cycle < link_rise_cycle + 300) begin
      cycles(1);
      if (far.init_flits_sent != sent) begin
        far.silent_init = 1;
      end
      for (int index = 0; index < watch_init_at.size() && received_at < 0; index++) begin
        if (watch_init_bytes[index][16]) begin
          received_at = watch_init_at[index];
        end
      end
    end
    if (far.init_flits_sent != sent + 1) begin
      fail($sformatf("%s: not set up as planned, the far end sent %0d init flits before the adapter's received bit showed", what, far.init_flits_sent - sent));
    end
    if (received_at < 0) begin
      fail($sformatf("%s: no init flit of the adapter showed its received bit within 300 cycles of the rise of link_up in cycle %0d", what, link_rise_cycle));
    end
  endtask

  // one more init flit of the far end, sent shift + 2 cycles after the adapter's init flit that first showed its received bit
  task automatic sweep_release(longint received_at, int shift, string what);
    while (cycle < received_at + 1 + shift) begin
      cycles(1);
    end
    if (far.state != STATE_INIT || !far.received_bit()) begin
      fail($sformatf("%s: not set up as planned, the far end %0s when its init flit was due", what, far.state == STATE_INIT ? "had its received bit clear" : "had left init"));
    end
    far.init_now = 1;
    cycles(1);
  endtask

  // the first wrong observation of a step
  function automatic void first_wrong(inout string found, input bit wrong, input string message);
    if (wrong && found == "") begin
      found = message;
    end
  endfunction

  // One bring-up with far data or raw flits behind the far end's flit that completes the adapter's exchange.
  // Far end first: the far end completes on the adapter's first init flit with the received bit, which the channel
  // delays by shift cycles, and its final init flit completes the adapter. Adapter first: one far init flit with
  // the complete bit clear, shift + 3 cycles after that adapter flit, completes the adapter, and the far end takes
  // only an init flit with the complete bit. Both: the same far init flit, with the far end's final right behind it.
  task automatic completion_step(int plan, int mode, int shift, string what, output int phase, output bit failed);
    longint received_at;
    longint planned;
    longint completing_at;
    longint first_at;
    longint last_at;
    longint data_at;
    int far_from;
    int rx_from;
    int replays_before;
    int errors_before;
    int index;
    int final_index;
    int finals;
    int expected;
    int seq_errors;
    int crc_errors;
    int replays;
    int missing;
    int unsigned missing_id;
    bit planned_ok;
    string wrong;

    errors_before = error_count;
    phase = -1;
    far_from = far.own_init_at.size();
    rx_from = north.rx_id_log.size();
    replays_before = far.replays;
    far.taken_ids.delete();
    sweep_bring_up(plan, shift, what, received_at);
    for (int cls = 0; cls < CLASSES; cls++) begin
      far.gen_count[cls] = mode == MODE_RAW || cls >= 2 ? 1 : 2;
    end
    if (plan != PLAN_FAR_FIRST && received_at >= 0) begin
      sweep_release(received_at, shift, what);
    end
    while (far.state != STATE_ACTIVE && cycle < link_rise_cycle + 500) begin
      cycles(1);
    end
    while ((far.gen_total() > 0 || far.pk_busy) && cycle < link_rise_cycle + 800) begin
      cycles(1);
    end
    cycles(SWEEP_QUIET);

    // the far end's flits as planned
    index = far_init_index(far_from, 0, 1, plan == PLAN_FAR_FIRST);
    final_index = far_init_index(far_from, 0, 1, 1);
    completing_at = index >= 0 ? far.own_init_at[index] : -1;
    planned = received_at + (plan == PLAN_FAR_FIRST ? 9 : 3) + shift;
    planned_ok = received_at >= 0 && index >= 0 && completing_at == planned && far.own_init_intact[index];
    if (plan == PLAN_FAR_FIRST) begin
      planned_ok &= far_init_index(far_from, 0, 1, 0) < 0 && far.active_since == received_at + 8 + shift;
    end
    if (plan == PLAN_ADAPTER_FIRST) begin
      planned_ok &= final_index < 0;
    end
    if (plan == PLAN_BOTH) begin
      planned_ok &= final_index >= 0 && far.own_init_at[final_index] == completing_at + 8;
    end

    // counters, also for a step not set up as planned, so that the next step starts from 0
    seq_errors = 0;
    crc_errors = 0;
    replays = 0;
    if (mode != MODE_RAW) begin
      read_register(REG_SEQ_ERRORS, seq_errors);
      read_register(REG_CRC_ERRORS, crc_errors);
      read_register(REG_REPLAYS, replays);
      clear_counters();
    end
    if (!planned_ok) begin
      fail($sformatf("%s, shift %0d: not set up as planned, the far end's init flit that completes the adapter's exchange reached the PHY receive pins in cycle %0d against %0d planned", what, shift, completing_at, planned));
    end
    else begin
      phase = int'(completing_at - adapter_init_before(completing_at));
      wrong = "";

      // one final init flit, and none when the far end's final completed the exchange
      expected = plan == PLAN_FAR_FIRST ? 0 : 1;
      finals = adapter_inits(link_rise_cycle, cycle + 1, 1, first_at, last_at);
      first_wrong(wrong, finals != expected, $sformatf("%0d init flits with the complete bit set left the PHY transmit pins after the far end's %0s reached the receive pins in cycle %0d, expected %0d, the last in cycle %0d", finals, plan == PLAN_FAR_FIRST ? "final init flit" : "init flit with the complete bit clear", completing_at, expected, last_at));
      if (plan == PLAN_ADAPTER_FIRST && shift == ANSWER_SHIFT && finals > 0) begin
        final_delay[mode] = first_at - received_at;
      end

      // far data taken in order, with no sequence error, NAK or replay
      data_at = far.taken_ids.size() > 0 && far_to_north.last_in.exists(far.taken_ids[0]) ? far_to_north.last_in[far.taken_ids[0]] - 7 : -1;
      first_wrong(wrong, seq_errors != 0, $sformatf("SEQ_ERRORS reads %0d, expected 0, with the far end's first data flit at the PHY receive pins from cycle %0d", seq_errors, data_at));
      first_wrong(wrong, crc_errors != 0, $sformatf("CRC_ERRORS reads %0d, expected 0", crc_errors));
      first_wrong(wrong, replays != 0, $sformatf("REPLAYS reads %0d, expected 0", replays));
      first_wrong(wrong, sweep_nak_at.size() > 0, $sformatf("the adapter sent a NAK with acknowledgement %0d in a flit that started at the PHY transmit pins in cycle %0d, with the far end's first data flit at the receive pins from cycle %0d", sweep_nak_ack.size() > 0 ? sweep_nak_ack[0] : -1, sweep_nak_at.size() > 0 ? sweep_nak_at[0] : -1, data_at));
      first_wrong(wrong, far.replays != replays_before, $sformatf("the far end started a replay in cycle %0d, with its first data flit at the PHY receive pins from cycle %0d", far.last_replay_at, data_at));
      missing = 0;
      missing_id = 0;
      foreach (far.taken_ids[flit_index]) begin
        bit found;
        found = 0;
        for (int entry = rx_from; entry < north.rx_id_log.size(); entry++) begin
          found |= north.rx_id_log[entry] == far.taken_ids[flit_index] && !north.rx_abort_log[entry];
        end
        if (!found && missing == 0) begin
          missing_id = far.taken_ids[flit_index];
        end
        missing += int'(!found);
      end
      first_wrong(wrong, missing > 0, $sformatf("%0d of %0d flits from the far end were not delivered north, the first of them (id %0d) at the PHY receive pins from cycle %0d", missing, far.taken_ids.size(), missing_id, far_to_north.last_in.exists(missing_id) ? far_to_north.last_in[missing_id] - 7 : -1));
      if (wrong != "") begin
        fail($sformatf("%s, phase %0d: %s", what, phase, wrong));
      end
      cfg_read(REG_STATUS, active_status(mode));
    end

    // a lost flit is judged above, so the scoreboard starts the next step empty
    far_to_north.allow_loss();
    void'(far_to_north.settle_losses());
    failed = error_count != errors_before;
  endtask

  task automatic completion_sweep(int plan, int mode, string what);
    bit reached [INIT_INTERVAL];
    string failing;
    string missing;
    int phase;
    int count;
    bit failed;
    failing = "";
    missing = "";
    count = 0;
    foreach (reached[index]) begin
      reached[index] = 0;
    end
    if (far.mode != mode) begin
      fail($sformatf("%s: the far end is in %s", what, mode_name(far.mode)));
    end
    for (int shift = 0; shift < INIT_INTERVAL; shift++) begin
      completion_step(plan, mode, shift, what, phase, failed);
      if (phase >= INIT_INTERVAL) begin
        fail($sformatf("%s, shift %0d: the adapter's last init flit started %0d cycles before the far end's flit, more than its interval", what, shift, phase));
      end
      else if (phase >= 0 && !reached[phase]) begin
        reached[phase] = 1;
        count++;
      end
      if (failed) begin
        failing = {failing, phase >= 0 ? $sformatf(" %0d", phase) : $sformatf(" (shift %0d)", shift)};
      end
    end
    foreach (reached[index]) begin
      if (!reached[index]) begin
        missing = {missing, $sformatf(" %0d", index)};
      end
    end
    if (missing != "") begin
      fail($sformatf("%s: no bring-up placed the far end's flit at phase%s after an init flit of the adapter", what, missing));
    end
    $display("%s: %0d of %0d phases reached, failing at%s", what, count, INIT_INTERVAL, failing == "" ? " none" : failing);
  endtask

  // One bring-up as for the adapter first, and one more far init flit with the complete bit clear that reaches the
  // PHY receive pins gap cycles after the end of the one that completed the adapter's exchange. The far end is still
  // in init when it sends it, because the adapter's final has not reached it whole. With corrupt its first half fails.
  task automatic answer_step(int mode, bit corrupt, int gap, string what, output bit made, output longint offset);
    longint received_at;
    longint first_send;
    longint final_at;
    longint second_at;
    longint answer_at;
    longint raw_at;
    longint nak_at;
    longint last_at;
    int far_from;
    int index;
    int sent;
    int answers;
    int expected;
    int crc_errors;
    int nak_ack;
    bit in_init;
    string wrong;

    far_from = far.own_init_at.size();
    sweep_bring_up(PLAN_ADAPTER_FIRST, ANSWER_SHIFT, what, received_at);
    if (received_at >= 0) begin
      sweep_release(received_at, ANSWER_SHIFT, what);
    end
    first_send = received_at + 2 + ANSWER_SHIFT;
    while (cycle < first_send + 7 + gap) begin
      cycles(1);
    end
    in_init = far.state == STATE_INIT;
    if (corrupt) begin
      down.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_INIT));

      // the adapter's receiver knows of the failing first half from its last beat
      far.rx_nak_at.push_back(first_send + 9 + gap + 3);
      far.rx_nak_request.push_back(1);
    end
    sent = far.init_flits_sent;
    far.init_now = 1;
    cycles(1);
    in_init &= far.init_flits_sent == sent + 1;
    far.init_now = 0;
    if (mode == MODE_RAW) begin
      while (cycle < first_send + 9 + gap + 7 + ANSWER_RAW_OFFER) begin
        cycles(1);
      end
      north.to_send[0] = 2;
    end
    while (cycle < first_send + 9 + gap + ANSWER_WINDOW) begin
      cycles(1);
    end
    down.clear_rules();
    crc_errors = 0;
    if (corrupt) begin
      read_register(REG_CRC_ERRORS, crc_errors);
      clear_counters();
    end

    index = far_init_index(far_from, 1, 1, 0);
    second_at = index >= 0 ? far.own_init_at[index] : -1;
    void'(adapter_inits(link_rise_cycle, cycle + 1, 1, final_at, last_at));
    made = received_at >= 0 && in_init && final_at >= 0 && second_at == first_send + 9 + gap && far.own_init_intact[index] == !corrupt;
    offset = second_at - final_at;
    note($sformatf("%s, gap %0d: far init flit at %0d, %0d cycles after the adapter's final init flit at %0d, %0s", what, gap, second_at, offset, final_at, made ? "as planned" : "not as planned"));
    if (made) begin
      wrong = "";
      answers = adapter_inits(second_at, cycle + 1, 1, answer_at, last_at);
      expected = 1 + int'(final_at > second_at);
      if (!corrupt) begin
        raw_at = adapter_other_after(final_at);
        first_wrong(wrong, answers < expected, $sformatf("no init flit answered the far end's init flit with the complete bit clear at the PHY receive pins from cycle %0d, %0d cycles after the adapter's final init flit started at the transmit pins in cycle %0d", second_at, offset, final_at));
        first_wrong(wrong, answers > expected, $sformatf("%0d init flits with the complete bit set started after the far end's init flit with the complete bit clear at the PHY receive pins from cycle %0d, expected %0d, the last in cycle %0d", answers, second_at, expected, last_at));
        first_wrong(wrong, mode == MODE_RAW && raw_at < 0, "no raw flit left the adapter after its final init flit");
        first_wrong(wrong, mode == MODE_RAW && raw_at >= 0 && answers > 0 && raw_at < last_at, $sformatf("the answer to the far end's init flit at the PHY receive pins from cycle %0d started in cycle %0d, behind a raw flit started in cycle %0d", second_at, last_at, raw_at));
      end
      else begin
        nak_at = -1;
        nak_ack = -1;
        foreach (sweep_nak_at[nak_index]) begin
          if (nak_at < 0 && sweep_nak_at[nak_index] >= second_at) begin
            nak_at = sweep_nak_at[nak_index];
            nak_ack = sweep_nak_ack[nak_index];
          end
        end
        first_wrong(wrong, nak_at < 0 || nak_at > second_at + 7 + NAK_SEND_LIMIT, $sformatf("no NAK within %0d cycles of the far end's init flit whose first half failed its CRC at the PHY receive pins from cycle %0d, %0d cycles after the adapter's final init flit started at the transmit pins in cycle %0d (first NAK in cycle %0d)", NAK_SEND_LIMIT, second_at, offset, final_at, nak_at));
        first_wrong(wrong, nak_ack >= 0 && nak_ack != 255, $sformatf("the NAK in the flit started at the PHY transmit pins in cycle %0d carries acknowledgement %0d, expected 255", nak_at, nak_ack));
        first_wrong(wrong, answers >= expected, $sformatf("the adapter sent an init flit in cycle %0d in answer to the far end's init flit whose first half failed its CRC", last_at));
        first_wrong(wrong, crc_errors != 1, $sformatf("CRC_ERRORS reads %0d, expected 1", crc_errors));
      end
      if (wrong != "") begin
        fail($sformatf("%s, offset %0d: %s", what, offset, wrong));
      end
    end
    settle(600, what);
  endtask

  // the far init flit from right behind the one that completed the adapter's exchange to ANSWER_AFTER cycles after the final
  task automatic answer_sweep(int mode, bit corrupt, string what);
    bit reached [ANSWER_AFTER + 1];
    string failing;
    string missing;
    int errors_before;
    int tries;
    int last_gap;
    longint offset;
    longint least;
    longint most;
    bit made;
    failing = "";
    missing = "";
    least = 0;
    most = 0;
    foreach (reached[index]) begin
      reached[index] = 0;
    end
    if (far.mode != mode) begin
      fail($sformatf("%s: the far end is in %s", what, mode_name(far.mode)));
    end
    if (final_delay[mode] < 0) begin
      fail($sformatf("%s: no delay from the adapter's first init flit with the received bit to its final was measured", what));
      return;
    end
    last_gap = int'(final_delay[mode]) + ANSWER_AFTER - ANSWER_SHIFT - 11;
    for (int gap = 0; gap <= last_gap; gap++) begin
      made = 0;
      tries = 0;
      errors_before = error_count;
      while (!made && tries < ANSWER_TRIES) begin
        answer_step(mode, corrupt, gap, what, made, offset);
        tries++;
      end
      if (!made) begin
        missing = {missing, $sformatf(" %0d", gap)};
        continue;
      end
      if (gap == 0 || offset < least) begin
        least = offset;
      end
      if (gap == 0 || offset > most) begin
        most = offset;
      end
      if (offset >= 1 && offset <= ANSWER_AFTER) begin
        reached[offset] = 1;
      end
      if (error_count != errors_before) begin
        failing = {failing, $sformatf(" %0d", offset)};
      end
    end
    if (missing != "") begin
      fail($sformatf("%s: gaps%s behind the completing init flit not set up as planned in %0d tries each", what, missing, ANSWER_TRIES));
    end
    for (int index = 1; index <= ANSWER_AFTER; index++) begin
      if (!reached[index]) begin
        fail($sformatf("%s: no far init flit reached the PHY receive pins %0d cycles after the adapter's final init flit started at the transmit pins", what, index));
      end
    end
    $display("%s: final init flit %0d cycles after the adapter's first init flit with the received bit, far init flits from %0d to %0d cycles after it, failing at%s", what, final_delay[mode], least, most, failing == "" ? " none" : failing);
  endtask

  // One bring-up as for the far end first, in which the far end writes new_mode as it sends its final init flit, so
  // that its mode flit, with the drained bit clear, follows the final back to back. At some phases the adapter's
  // receiver takes that mode flit while the adapter's own last init flit is still leaving.
  task automatic mode_behind_final_step(int new_mode, int shift, string what, output int phase, output longint lead, output bit failed);
    longint received_at;
    longint completing_at;
    longint planned;
    longint mode_at;
    longint first_other;
    longint last_init_at;
    longint retrain_at;
    longint fell_at;
    longint drained_mode_at;
    int far_from;
    int mode_from;
    int index;
    int rises;
    int errors_before;
    int value;
    bit far_retrained;
    bit ready_at_fall;
    bit planned_ok;
    string wrong;

    errors_before = error_count;
    phase = -1;
    lead = 0;
    far_from = far.own_init_at.size();
    mode_from = far.own_mode_at.size();
    far.write_after_final = new_mode;
    sweep_bring_up(PLAN_FAR_FIRST, shift, what, received_at);

    // until link_up falls, which the far end's retrain must cause
    retrain_at = -1;
    while (link_up && cycle < link_rise_cycle + MODE_BEHIND_LIMIT) begin
      cycles(1);
      if (dut_retrain && retrain_at < 0) begin
        retrain_at = cycle;
      end
    end
    fell_at = link_up ? -1 : link_down_cycle;
    far_retrained = !link_up && far.retrain;
    ready_at_fall = tx_ready === 1'b1;
    rises = retrain_rises;

    // the far end's flits as planned, before the next exchange adds its own
    index = far_init_index(far_from, 0, 1, 1);
    completing_at = index >= 0 ? far.own_init_at[index] : -1;
    planned = received_at + 9 + shift;
    mode_at = far.own_mode_at.size() > mode_from ? far.own_mode_at[mode_from] : -1;
    planned_ok = received_at >= 0 && index >= 0 && completing_at == planned && far.own_init_intact[index];
    planned_ok &= far_init_index(far_from, 0, 1, 0) < 0 && far.active_since == received_at + 8 + shift && far.write_after_final < 0;
    planned_ok &= mode_at == completing_at + 8;
    far.write_after_final = -1;
    far.silent_init = 0;
    up.delay = 0;
    if (link_up) begin
      fail($sformatf("%s: link_up did not fall within %0d cycles of its rise in cycle %0d", what, MODE_BEHIND_LIMIT, link_rise_cycle));
      bounce_link(what);
    end
    wait_link(3000, what);

    if (!planned_ok) begin
      fail($sformatf("%s, shift %0d: not set up as planned, the far end's final init flit reached the PHY receive pins in cycle %0d against %0d planned, and its mode flit in cycle %0d", what, shift, completing_at, planned, mode_at));
    end
    else begin
      phase = int'(completing_at - adapter_init_before(completing_at));
      first_other = adapter_other_after(received_at);
      last_init_at = adapter_init_before(first_other >= 0 ? first_other : cycle);
      lead = last_init_at - mode_at;
      wrong = "";

      // only the writing end retrains, once it has the adapter's drained mode flit
      first_wrong(wrong, retrain_at >= 0, $sformatf("the adapter asserted retrain in cycle %0d, %0d cycles after the last beat of the far end's mode flit (drained bit clear) at the PHY receive pins, before the far end retrained", retrain_at, retrain_at - mode_at - 7));
      first_wrong(wrong, !far_retrained, $sformatf("link_up fell in cycle %0d without a retrain of the far end", fell_at));
      drained_mode_at = -1;
      foreach (sweep_mode_at[flit_index]) begin
        if (drained_mode_at < 0 && sweep_mode_byte[flit_index][2] && sweep_mode_at[flit_index] < fell_at) begin
          drained_mode_at = sweep_mode_at[flit_index];
        end
      end
      first_wrong(wrong, sweep_mode_at.size() == 0 || sweep_mode_at[0] > fell_at, $sformatf("the adapter sent no mode flit before link_up fell in cycle %0d", fell_at));
      first_wrong(wrong, sweep_mode_at.size() > 0 && int'(sweep_mode_byte[0][1:0]) != new_mode, $sformatf("the adapter's first mode flit, started at the PHY transmit pins in cycle %0d, requests %s, expected %s", sweep_mode_at.size() > 0 ? sweep_mode_at[0] : -1, mode_name(int'(sweep_mode_byte[0][1:0])), mode_name(new_mode)));
      first_wrong(wrong, drained_mode_at < 0, $sformatf("no mode flit of the adapter with the drained bit set started before link_up fell in cycle %0d", fell_at));
      first_wrong(wrong, ready_at_fall, $sformatf("tx_ready high when link_up fell in cycle %0d, with the change pending", fell_at));
      first_wrong(wrong, rises != retrain_rises, $sformatf("the adapter asserted retrain in cycle %0d, after link_up fell", retrain_rise_cycle));

      // the change completes in the new mode
      read_register(REG_MODE, value);
      first_wrong(wrong, value != new_mode, $sformatf("MODE reads %s after the change, expected %s", mode_name(value & 3), mode_name(new_mode)));
      read_register(REG_STATUS, value);
      first_wrong(wrong, 32'(value) != active_status(new_mode), $sformatf("STATUS reads %h after the change, expected %h", value, active_status(new_mode)));
      first_wrong(wrong, far.mode != new_mode, $sformatf("the far end is in %s after the change", mode_name(far.mode)));
      if (wrong != "") begin
        fail($sformatf("%s, phase %0d: %s", what, phase, wrong));
      end
    end
    failed = error_count != errors_before;
  endtask

  // retry-256 to retry-68 and back at each shift, so that both retry modes see every phase
  task automatic mode_behind_final_sweep(string what);
    bit reached [2][INIT_INTERVAL];
    string failing;
    string missing;
    string ahead [2];
    int modes [2];
    int phase;
    longint lead;
    bit failed;
    modes = '{MODE_RETRY_68, MODE_RETRY_256};
    failing = "";
    missing = "";
    foreach (reached[turn, index]) begin
      reached[turn][index] = 0;
    end
    ahead = '{"", ""};
    if (far.mode != MODE_RETRY_256) begin
      fail($sformatf("%s: the far end is in %s", what, mode_name(far.mode)));
    end
    for (int shift = 0; shift < INIT_INTERVAL; shift++) begin
      for (int turn = 0; turn < 2; turn++) begin
        mode_behind_final_step(modes[turn], shift, $sformatf("%s, %s to %s", what, mode_name(modes[1 - turn]), mode_name(modes[turn])), phase, lead, failed);
        if (phase >= 0 && phase < INIT_INTERVAL) begin
          reached[turn][phase] = 1;
        end
        if (phase >= 0 && lead > 0) begin
          ahead[turn] = {ahead[turn], $sformatf(" %0d", phase)};
        end
        if (failed) begin
          failing = {failing, $sformatf(" %0d/%s", phase, mode_name(modes[turn]))};
        end
      end
    end
    for (int turn = 0; turn < 2; turn++) begin
      foreach (reached[turn][index]) begin
        if (!reached[turn][index]) begin
          missing = {missing, $sformatf(" %0d/%s", index, mode_name(modes[turn]))};
        end
      end
      if (ahead[turn] == "") begin
        fail($sformatf("%s: in no step toward %s did the far end's mode flit end at the PHY receive pins ahead of the last beat of the adapter's last init flit at the transmit pins", what, mode_name(modes[turn])));
      end
    end
    if (missing != "") begin
      fail($sformatf("%s: no bring-up placed the far end's final init flit at phase%s", what, missing));
    end
    $display("%s: mode flit ahead of the adapter's last init flit at phases%s toward retry-68 and%s toward retry-256, failing at%s", what, ahead[0], ahead[1], failing == "" ? " none" : failing);
  endtask

  // One bring-up in raw mode with a class 0 flit held in the adapter's queue by withheld north credits, so that its
  // received bit stays clear while the far end's init flits name it. The far end then falls silent, the credits
  // are released, and gap cycles after the release the far end sends one more init flit, whose second half is
  // corrupted on the channel. The exchange completes once the held flit has drained, which can fall inside that flit.
  task automatic raw_held_step(int gap, string what, output bit made, output longint offset, output int whole);
    longint released_at;
    longint sent_at;
    longint opened_at;
    longint drained_at;
    flit_t bad;
    pflit_t optional_flit;
    int unsigned held_id;
    int far_from;
    int named;
    int bad_index;
    int sent;
    int value;
    bit clear_before;
    string wrong;

    made = 0;
    offset = 0;
    whole = 0;

    // four flits spend the adapter's north credits of class 0, and the fifth waits in its queue
    north.withhold[0] = 1;
    far.gen_count[0] = 5;
    while ((far.gen_count[0] > 0 || far.pk_busy) && cycle < link_rise_cycle + 2000) begin
      cycles(1);
    end
    held_id = far.taken_ids.size() > 0 ? far.taken_ids[$] : 0;
    cycles(40);

    // named by the far end, then silent
    far.hold_exchange = 0;
    far.silent_init = 0;
    far.init_now = 0;
    far_from = far.own_init_at.size();
    bounce_link(what);
    sweep_watch = 1;
    watch_init_at.delete();
    watch_init_bytes.delete();
    north_flit_at.delete();
    north_flit_data.delete();
    north_flit_beats.delete();
    north_watch_beats = 0;
    north_watch = 1;
    raw_bad_known = 0;
    named = -1;
    while (named < 0 && cycle < link_rise_cycle + 300) begin
      cycles(1);
      for (int index = far_from; index < far.own_init_at.size(); index++) begin
        if (far.own_init_bytes[index][16] && far.own_init_intact[index]) begin
          named = index;
        end
      end
    end
    far.silent_init = 1;
    cycles(24);

    // the release, and gap cycles later the corrupted far init flit
    released_at = cycle;
    sent_at = cycle + gap;
    sent = far.init_flits_sent;
    bad = '0;
    while (far.init_flits_sent == sent && cycle < sent_at + 20) begin
      if (cycle == released_at) begin
        north.release_class(0);
      end
      if (cycle == sent_at) begin
        down.add_rule(make_rule(ACT_CORRUPT_SECOND, KIND_INIT));
        far.init_now = 1;
      end
      cycles(1);
      if (far.init_flits_sent == sent + 1 && !raw_bad_known && down.sending != null) begin
        bad = down.sending.data;
        raw_bad = bad;
        raw_bad_opened = down.sending.start_cycle;
        raw_bad_known = 1;
      end
    end
    far.init_now = 0;

    // a whole copy of that flit is raw data when it opens after the receiver is active
    optional_flit.id = id_in(bad, 0);
    optional_flit.cls = class_in(bad, 0);
    optional_flit.short68 = 0;
    optional_flit.data = bad;
    far_to_north.add(optional_flit, MODE_RAW);
    far_to_north.may_skip[optional_flit.cls][far_to_north.may_skip[optional_flit.cls].size() - 1] = 1'b1;

    // the far end completes on the adapter's final init flit, and traffic goes on both ways
    while (far.state != STATE_ACTIVE && cycle < released_at + 600) begin
      cycles(1);
    end
    down.clear_rules();
    far.silent_init = 0;
    for (int cls = 0; cls < CLASSES; cls++) begin
      far.gen_count[cls] = 1;
    end
    north.to_send[0] = 1;
    settle(3000, what);
    cycles(20);
    north_watch = 0;
    raw_bad_known = 0;

    // as planned: the adapter's init flits showed the received bit clear until the release, the far end had named
    // the adapter, the corrupted flit left, and the held flit drained north after the release
    clear_before = 1;
    foreach (watch_init_at[index]) begin
      if (watch_init_at[index] <= released_at && watch_init_bytes[index][16]) begin
        clear_before = 0;
      end
    end
    bad_index = -1;
    for (int index = far_from; index < far.own_init_at.size(); index++) begin
      if (!far.own_init_intact[index] && bad_index < 0) begin
        bad_index = index;
      end
    end
    opened_at = bad_index >= 0 ? far.own_init_at[bad_index] : -1;
    drained_at = -1;
    foreach (north_flit_at[index]) begin
      if (id_in(north_flit_data[index], 0) == held_id && north_flit_beats[index] == 8) begin
        drained_at = north_flit_at[index] + 7;
      end
    end
    made = named >= 0 && clear_before && bad_index >= 0 && drained_at > released_at && far.state == STATE_ACTIVE;
    offset = opened_at - drained_at;
    note($sformatf("%s, gap %0d: held flit north until %0d, corrupted far init flit at %0d, offset %0d, %0s", what, gap, drained_at, opened_at, offset, made ? "as planned" : "not as planned"));
    if (made) begin
      wrong = "";

      // copies in part failed as they ended
      foreach (north_flit_at[index]) begin
        if (north_flit_at[index] >= opened_at && north_flit_beats[index] == 8 && north_flit_data[index] == bad) begin
          whole++;
        end
      end
      first_wrong(wrong, whole > 1, $sformatf("the far init flit whose second half failed its CRC, at the PHY receive pins from cycle %0d, went north %0d times", opened_at, whole));
      read_register(REG_STATUS, value);
      first_wrong(wrong, 32'(value) != active_status(MODE_RAW), $sformatf("STATUS reads %h, expected %h", value, active_status(MODE_RAW)));
      if (wrong != "") begin
        fail($sformatf("%s, offset %0d: %s", what, offset, wrong));
      end
    end
    void'(far_to_north.settle_losses());
  endtask

  // The held flit's last beat north against the corrupted far init flit's first beat at the receive pins. Offsets
  // before the receiver became active must leave the flit out, and later ones deliver it whole, so the sweep needs
  // the change from one to the other with the 7 offsets below it, whose flits were in progress as it became active.
  task automatic raw_held_sweep(string what);
    int outcome [longint];
    string failing;
    string shown;
    string missing;
    int errors_before;
    int tries;
    int whole;
    longint offset;
    longint first_whole;
    longint last_left;
    longint least;
    longint most;
    bit made;
    failing = "";
    least = 0;
    most = -1;
    missing = "";
    first_whole = -1;
    last_left = -1000;
    if (far.mode != MODE_RAW) begin
      fail($sformatf("%s: the far end is in %s", what, mode_name(far.mode)));
    end
    for (int gap = RAW_HELD_FIRST; gap <= RAW_HELD_LAST; gap++) begin
      made = 0;
      tries = 0;
      errors_before = error_count;
      while (!made && tries < RAW_HELD_TRIES) begin
        raw_held_step(gap, what, made, offset, whole);
        tries++;
      end
      if (!made) begin
        missing = {missing, $sformatf(" %0d", gap)};
        continue;
      end
      outcome[offset] = whole > 0;
      if (outcome.num() == 1 || offset < least) begin
        least = offset;
      end
      if (outcome.num() == 1 || offset > most) begin
        most = offset;
      end
      if (error_count != errors_before) begin
        failing = {failing, $sformatf(" %0d", offset)};
      end
    end
    shown = "";
    for (longint offset_seen = least; offset_seen <= most; offset_seen++) begin
      if (!outcome.exists(offset_seen)) begin
        continue;
      end
      shown = {shown, $sformatf(" %0d:%0s", offset_seen, outcome[offset_seen] ? "whole" : "left out")};
      if (outcome[offset_seen] && first_whole < 0) begin
        first_whole = offset_seen;
      end
      if (!outcome[offset_seen]) begin
        last_left = offset_seen;
      end
    end
    if (missing != "") begin
      fail($sformatf("%s: gaps%s not set up as planned in %0d tries each", what, missing, RAW_HELD_TRIES));
    end
    if (first_whole < 0 || last_left > first_whole) begin
      fail($sformatf("%s: the far init flit was not left out at every offset below those at which it went north whole (%s)", what, shown));
    end
    else begin
      for (longint index = first_whole - 7; index < first_whole; index++) begin
        if (!outcome.exists(index)) begin
          fail($sformatf("%s: no step placed the far init flit at offset %0d, inside the 7 offsets below the first whole delivery at %0d", what, index, first_whole));
        end
      end
    end
    $display("%s: offsets and outcomes%s, failing at%s", what, shown, failing == "" ? " none" : failing);
  endtask

  task automatic sweep_end(string what);
    sweep_watch = 0;
    far.hold_exchange = 0;
    far.silent_init = 0;
    up.delay = 0;
    bounce_link(what);
    wait_link(3000, what);
  endtask

  // Raw first, the mode that the run is in. Each sweep is called from one place, because the simulator
  // copies a task into every place that calls it and the bench then takes much longer to compile.
  task automatic exchange_sweeps();
    int plans [3];
    string plan_names [3];
    int mode;
    plans = '{PLAN_FAR_FIRST, PLAN_BOTH, PLAN_ADAPTER_FIRST};
    plan_names = '{"far end completes first", "both ends complete together", "adapter completes first"};
    watchdog_cycles = cycle + 200000;
    for (int index = 0; index < 3; index++) begin
      final_delay[index] = -1;
    end
    for (int pass = 0; pass < 2; pass++) begin
      mode = pass == 0 ? MODE_RAW : MODE_RETRY_256;
      if (pass > 0) begin
        write_mode(mode, "exchange sweeps in retry-256");
        clear_counters();
      end
      for (int index = 0; index < 3; index++) begin
        completion_sweep(plans[index], mode, $sformatf("%s in %s", plan_names[index], mode_name(mode)));
      end
      for (int corrupt = 0; corrupt <= pass; corrupt++) begin
        string kind;
        kind = "answer";
        if (corrupt) begin
          kind = "NAK";
        end
        answer_sweep(mode, corrupt, $sformatf("%s after completion in %s", kind, mode_name(mode)));
      end
      sweep_end($sformatf("exchange sweeps in %s", mode_name(mode)));
    end

    // after the nine sweeps above, so that their failures come first
    mode_behind_final_sweep("mode flit behind the far end's final init flit");
    sweep_end("mode flit sweep");
    write_mode(MODE_RAW, "held flit sweep in raw");
    raw_held_sweep("held flit drained inside a far init flit in raw");
    sweep_end("held flit sweep");
    write_mode(MODE_RETRY_256, "after the held flit sweep");
    traffic(10);
    settle(3000, "after the exchange sweeps");
    check_credits("after the exchange sweeps");
  endtask

  // drop the idle flit that carries the last class 1 count, then wait for the keep-alive to carry it again
  task automatic keepalive_repair(link_channel channel, int count, string what);
    int dropped_before;
    longint dropped_at;
    longint limit;
    bit repaired;
    dropped_before = channel.dropped;
    channel.add_rule(make_rule(ACT_DROP, KIND_IDLE, -1, 1, 0, -1, 1, -1, count));
    dropped_at = cycle;
    while (channel.dropped == dropped_before && cycle < dropped_at + 600) begin
      cycles(1);
    end
    if (channel.dropped == dropped_before) begin
      fail($sformatf("keep-alive %s: no idle flit carried class 1 count %0d to drop", what, count));
      channel.clear_rules();
      return;
    end
    dropped_at = cycle;
    // the count comes back after one keep-alive flit for each class, each 64 cycles after the last flit
    limit = CLASSES * (IDLE_KEEPALIVE + 8 + 4) + 30;
    repaired = 0;
    while (!repaired && cycle < dropped_at + limit + 200) begin
      cycles(1);
      repaired = channel == down ? north.credit[1] == pool_of(far.mode) : far.credit[1] == pool_of(far.mode);
    end
    if (!repaired) begin
      fail($sformatf("keep-alive %s: the class 1 credits are still missing %0d cycles after the idle flit was dropped", what, cycle - dropped_at));
    end
    else if (cycle - dropped_at > limit) begin
      fail($sformatf("keep-alive %s: the class 1 credits came back %0d cycles after the idle flit was dropped, later than %0d", what, cycle - dropped_at, limit));
    end
    note($sformatf("keep-alive %s: repaired %0d cycles after the drop", what, cycle - dropped_at));
  endtask

  task automatic run_link();
    int restarts_before;
    int inits_before;
    int resets_before;
    int downs_before;
    int peer_inits_before;
    int own_inits_before;
    watchdog_cycles = 24000;
    boot(10);

    // link down and up in mid-traffic
    traffic(40);
    cycles(150);
    resets_before = north.credit_resets;
    hold_link_down = 1;
    cycles(30);
    hold_link_down = 0;
    wait_link(2000, "link down and up");
    if (north.credit_resets - resets_before != 1) begin
      fail($sformatf("%0d credit_reset pulses for one exchange", north.credit_resets - resets_before));
    end
    settle(3000, "after link down and up");
    check_credits("after link down and up");

    // far-end restart in mid-traffic, seen by its init flits alone
    clear_counters();
    traffic(40);
    cycles(150);
    far.restart(0);
    cycles(20);
    wait_link(2000, "far-end restart");
    settle(3000, "after far-end restart");
    cfg_read(REG_RESTARTS, 1);
    check_credits("after far-end restart");

    // far-end restart with retrain
    traffic(30);
    cycles(120);
    far.restart(1);
    wait_link_down(100, "far-end restart with retrain");
    wait_link(2000, "far-end restart with retrain");
    settle(3000, "after far-end restart with retrain");
    cfg_read(REG_RESTARTS, 1);

    // far-end restarts against a transmit stream, one in each beat of the adapter's link flit
    // the far end's init flit leaves at once on a free channel, so each offset meets another beat
    clear_counters();
    for (int offset = 0; offset < 8; offset++) begin
      longint aligned_by;
      for (int cls = 0; cls < CLASSES; cls++) begin
        north.to_send[cls] += 12;
      end
      cycles(80);
      aligned_by = cycle + 400;
      while (!(phy_start_cycle == cycle - 1 - offset && down.free_now() && far.state == STATE_ACTIVE) && cycle < aligned_by) begin
        cycles(1);
      end
      if (cycle >= aligned_by) begin
        fail($sformatf("restart in beat %0d: the adapter was not streaming with the far end's channel free", offset));
      end
      far.restart(0);
      cycles(20);
      wait_link(2000, $sformatf("far-end restart in beat %0d", offset));
      settle(3000, $sformatf("after the far-end restart in beat %0d", offset));
    end
    cfg_read(REG_RESTARTS, 8);
    check_credits("after far-end restarts against a stream");

    // init flits still in flight after the exchange, with and without the complete bit
    clear_counters();
    traffic(20);
    cycles(40);
    resets_before = north.credit_resets;
    inits_before = far.peer_init_cycles.size();
    far.peer_init_allowance += 4;
    far.stale_inits = 2;
    cycles(100);
    if (far.peer_init_cycles.size() - inits_before != 2) begin
      fail($sformatf("%0d init flits answered two in-flight init flits of the current exchange", far.peer_init_cycles.size() - inits_before));
    end
    inits_before = far.peer_init_cycles.size();
    far.complete_inits = 2;
    cycles(100);
    if (far.peer_init_cycles.size() != inits_before) begin
      fail("init flits with the complete bit set were answered");
    end
    settle(3000, "init flits in flight");
    if (north.credit_resets != resets_before) begin
      fail("an init flit of the current exchange restarted the exchange");
    end
    cfg_read(REG_RESTARTS, 0);

    // an idle far end: the idle flit carrying a new class 1 count is corrupted, and the keepalive repairs it
    north.to_send[1] = 3;
    far.gen_count[1] = 3;
    down.add_rule(make_rule(ACT_CORRUPT_SECOND, KIND_IDLE, -1, 1, 0, -1, 1));
    up.add_rule(make_rule(ACT_CORRUPT_SECOND, KIND_IDLE, -1, 1, 0, -1, 1));
    settle(2000, "corrupted idle flits");
    check_credits("corrupted idle flits");

    // an exchange with init flits in flight both ways: no restart, and at most one answer per init flit with the complete bit clear
    clear_counters();
    resets_before = north.credit_resets;
    downs_before = link_downs;
    up.delay = 40;
    down.delay = 40;
    far.peer_init_allowance += 8;
    peer_inits_before = far.peer_init_at.size();
    own_inits_before = far.own_init_at.size();
    bounce_link("init flits in flight both ways");
    wait_link(3000, "init flits in flight both ways");
    cycles(400);
    begin
      longint final_at;
      int answers;
      int answerable;
      final_at = -1;
      answers = 0;
      answerable = 0;
      for (int index = peer_inits_before; index < far.peer_init_at.size(); index++) begin
        if (far.peer_init_bytes[index][17]) begin
          if (final_at < 0) begin
            final_at = far.peer_init_at[index];
          end
          answers++;
        end
        if (far.peer_init_at[index] > cycle - 250) begin
          fail($sformatf("init flits in flight both ways: the adapter still sends init flits at %0d, %0d cycles after the exchange", far.peer_init_at[index], far.peer_init_at[index] - link_rise_cycle));
          break;
        end
      end
      for (int index = own_inits_before; index < far.own_init_at.size(); index++) begin
        if (!far.own_init_complete[index] && final_at >= 0 && far.own_init_at[index] >= final_at - 40) begin
          answerable++;
        end
        if (far.own_init_at[index] > cycle - 250) begin
          fail("init flits in flight both ways: the far end still sends init flits");
          break;
        end
      end
      if (final_at < 0) begin
        fail("init flits in flight both ways: the adapter sent no init flit with its complete bit set");
      end
      if (answers > answerable + 1) begin
        fail($sformatf("init flits in flight both ways: %0d init flits with the complete bit from the adapter for %0d init flits with the complete bit clear that reached it", answers, answerable));
      end
      note($sformatf("init flits in flight both ways: %0d answers for %0d answerable init flits", answers, answerable));
    end
    if (north.credit_resets - resets_before != 1 || link_downs - downs_before != 1 || far.state != STATE_ACTIVE) begin
      fail($sformatf("init flits in flight both ways: %0d credit_reset pulses and %0d link downs, far end state %0d", north.credit_resets - resets_before, link_downs - downs_before, far.state));
    end
    cfg_read(REG_RESTARTS, 0);
    traffic(20);
    settle(3000, "init flits in flight both ways");
    up.delay = 0;
    down.delay = 0;
    bounce_link("after init flits in flight");
    wait_link(2000, "after init flits in flight");
    far.peer_init_allowance -= 8;
    check_credits("after init flits in flight");

    // a dropped idle flit with the last count, toward the adapter: the far end's keep-alive repairs it
    far.hold[1] = 1;
    north.to_send[1] = 5;
    while (north.to_send[1] > 0 || north.in_flit) begin
      cycles(1);
    end
    cycles(100);
    far.hold[1] = 0;
    while (far.held[1] > 0) begin
      cycles(1);
    end
    keepalive_repair(down, far.delivered[1] & 31, "toward the adapter");

    // and toward the far end: the adapter's keep-alive repairs it
    north.withhold[1] = 1;
    far.gen_count[1] = 8;
    while (far.gen_count[1] > 0) begin
      cycles(1);
    end
    cycles(150);
    north.release_class(1);
    while (far_to_north.pending(1) > 0 || north.rx_in) begin
      cycles(1);
    end
    keepalive_repair(up, north.delivered_epoch[1] & 31, "toward the far end");

    // an exchange that never completes: retrain after 4096 cycles, and init flits every 16 cycles
    far.mute = 1;
    hold_link_down = 1;
    cycles(30);
    hold_link_down = 0;
    retrain_rise_cycle = -1;
    while (!link_up) begin
      cycles(1);
    end
    while (retrain_rise_cycle < 0 && cycle < link_rise_cycle + EXCHANGE_TIMEOUT + 200) begin
      cycles(1);
    end
    if (retrain_rise_cycle < 0 || retrain_rise_cycle - link_rise_cycle < EXCHANGE_TIMEOUT || retrain_rise_cycle - link_rise_cycle > EXCHANGE_TIMEOUT + 40) begin
      fail($sformatf("exchange time-out: retrain %0d cycles after link_up rose", retrain_rise_cycle < 0 ? -1 : retrain_rise_cycle - link_rise_cycle));
    end
    begin
      int intervals;
      intervals = 0;
      for (int index = 1; index < far.peer_init_cycles.size(); index++) begin
        if (far.peer_init_cycles[index - 1] > link_rise_cycle + 8 && far.peer_init_cycles[index] < retrain_rise_cycle) begin
          intervals++;
          if (far.peer_init_cycles[index] - far.peer_init_cycles[index - 1] != INIT_INTERVAL) begin
            fail($sformatf("init flits %0d cycles apart in init, expected %0d", far.peer_init_cycles[index] - far.peer_init_cycles[index - 1], INIT_INTERVAL));
            break;
          end
        end
      end
      if (intervals < 200) begin
        fail($sformatf("only %0d init flit intervals seen during the exchange time-out", intervals));
      end
    end
    far.mute = 0;
    wait_link(2000, "after the exchange time-out");
    traffic(10);
    settle(2000, "after the exchange time-out");
  endtask

  task automatic run_reset();
    int count;
    int exchanges_before;
    int inits_before;
    int writes_before;
    watchdog_cycles = 40000;

    // a random start: junk on the inputs, then rst_n for exactly its minimum
    rst_n = 1'b1;
    cycles(5);
    reset_after_tick(8, 0.1 + 0.8 * real'($urandom_range(100)) / 100.0);
    wait_link(600, "first exchange");

    // an access in the first cycle after the ports open, and a single north credit given in it
    north.buffer_size[0] = 1;
    #(0.4 * period_ns);
    fork
      reset_for(8, 0.4);
    join_none
    #(0.01 * period_ns);
    north.cfg(0, REG_MODE, 32'd0, 0, 32'(MODE_RETRY_256), ALL);
    while (fall_cycle >= 0) begin
      cycles(1);
    end
    if (north.cfg_busy == 0 && north.cfg_queue.size() != 0) begin
      fail("configuration request not taken in the first open cycle");
    end
    wait_cfg("access in the first cycle after reset");
    wait_link(800, "after reset");
    far.gen_count[0] = 3;
    cycles(150);
    if (north.delivered[0] < 1) begin
      fail("no class 0 flit delivered on the north credit returned in the first open cycle");
    end
    north.buffer_size[0] = 4;
    north.pending_pulses[0] += 3;
    settle(2000, "after the first access");

    // rst_n in every beat of a north transmit flit
    for (int beat = 0; beat < 8; beat++) begin
      traffic(30);
      count = 0;
      while (!(north.in_flit && north.beat == beat + 1) && count < 400) begin
        cycles(1);
        count++;
      end
      reset_after_tick(8 + beat % 3, 0.05 + 0.1 * real'(beat));
      wait_link(1000, $sformatf("reset in transmit beat %0d", beat));
      settle(3000, $sformatf("after reset in transmit beat %0d", beat));
    end

    // rst_n in every beat of a north receive flit
    for (int beat = 0; beat < 8; beat++) begin
      traffic(30);
      count = 0;
      while (!(north.rx_in && north.rx_beats == beat + 1) && count < 400) begin
        cycles(1);
        count++;
      end
      reset_after_tick(8, 0.9 - 0.1 * real'(beat));
      wait_link(1000, $sformatf("reset in receive beat %0d", beat));
      settle(3000, $sformatf("after reset in receive beat %0d", beat));
    end

    // rst_n in every beat of a link flit at the phy, both ways
    for (int beat = 0; beat < 8; beat++) begin
      traffic(30);
      count = 0;
      while (!(up.assembled == beat + 1 && down.sending_beat == beat + 1) && count < 600) begin
        cycles(1);
        count++;
      end
      reset_after_tick(8, 0.5);
      wait_link(1000, $sformatf("reset in link beat %0d", beat));
      settle(3000, $sformatf("after reset in link beat %0d", beat));
    end
    check_credits("after the resets");

    // a reset in raw mode with traffic: retrain holds until link_up falls, and the fresh adapter takes raw without a write
    write_mode(MODE_RAW, "raw mode for the reset");
    traffic(30);
    cycles(100);
    retrain_lag = 30;
    exchanges_before = far.exchanges;
    inits_before = far.peer_init_at.size();
    writes_before = north.mode_writes;
    reset_after_tick(8, 0.3);
    begin
      bit seen;
      bit fell;
      seen = 0;
      fell = 0;
      count = 0;
      while (link_up && count < 200) begin
        if (dut_retrain) begin
          seen = 1;
        end
        else if (seen) begin
          fell = 1;
        end
        cycles(1);
        count++;
      end
      if (!seen || fell || link_up) begin
        fail($sformatf("raw mode reset: retrain %0s before link_up fell%0s", !seen ? "never asserted" : fell ? "fell" : "held", link_up ? ", and link_up never fell" : ""));
      end
      count = 0;
      while (dut_retrain && count < 40) begin
        cycles(1);
        count++;
      end
      if (dut_retrain) begin
        fail("raw mode reset: retrain still asserted 40 cycles after link_up fell");
      end

      // take the link down by hand after a failure, so that the phases below still run
      retrain_lag = 0;
      if (link_up) begin
        bounce_link("raw mode reset");
      end
    end
    wait_link(3000, "raw mode after its reset");
    if (far.exchanges == exchanges_before || far.mode != MODE_RAW) begin
      fail($sformatf("raw mode reset: far end ran %0d exchanges and is in %s", far.exchanges - exchanges_before, mode_name(far.mode)));
    end
    if (far.peer_init_at.size() <= inits_before) begin
      fail("raw mode reset: no init flit from the adapter after its reset");
    end
    else if (!far.peer_init_bytes[inits_before][18]) begin
      fail($sformatf("raw mode reset: the adapter's first init flit after its reset has its fresh bit clear (bytes 2 to 4 %h)", far.peer_init_bytes[inits_before]));
    end
    else if (far.peer_init_bytes[far.peer_init_bytes.size() - 1][1:0] != 2'(MODE_RAW)) begin
      fail("raw mode reset: the adapter's last init flit does not carry raw");
    end
    if (north.mode_writes != writes_before) begin
      fail("raw mode reset: a write of MODE came during the exchange");
    end
    cfg_read(REG_MODE, 32'(MODE_RAW));
    cfg_read(REG_STATUS, active_status(MODE_RAW));
    settle(3000, "after the raw mode reset");

    // the far end reset in raw mode comes back fresh in retry-256 and takes raw from the adapter
    traffic(20);
    cycles(80);
    far.restart(1, 1);
    wait_link_down(200, "far-end reset in raw mode");
    wait_link(3000, "far-end reset in raw mode");
    if (far.mode != MODE_RAW) begin
      fail($sformatf("far-end reset in raw mode: far end in %s, expected raw", mode_name(far.mode)));
    end
    cfg_read(REG_MODE, 32'(MODE_RAW));
    cfg_read(REG_STATUS, active_status(MODE_RAW));
    settle(3000, "after the far-end reset in raw mode");

    // a raw flit arriving as the adapter becomes active, after the resets in raw mode
    raw_flit_across_activation();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    cycle = 0;
    error_count = 0;
    error_limit = 200;
    next_flit_id = 1;
    fail_kinds.delete();
    crc_build();
    protocol_bytes_ready = 0;
    void'(retry256_mask());
    watchdog_cycles = 50000;
    rst_n = 1'b0;
    tx_valid = 1'b0;
    tx_data = '0;
    tx_cfg = 1'b0;
    rx_credit = '0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    fall_cycle = -1;
    rise_cycle = -1;
    last_disturb = 0;
    link_up = 0;
    hold_link_down = 0;
    down_left = 20;
    down_cycles = 24;
    link_downs = 0;
    link_rise_cycle = -1;
    retrain_rise_cycle = -1;
    dut_retrain = 0;
    dut_retrain_before = 0;
    partial_seen = 0;
    late_beat_worst = 0;
    late_reported = -1;
    phy_start_cycle = -1;
    retrain_lag = 0;
    retrain_waited = 0;
    retrain_rises = 0;
    mode_writes_seen = 0;
    mode_flit_writes = 0;
    mode_change_open = 0;
    mode_flit_from = -1;
    mode_flit_request = -1;
    mode_flit_last = -1;
    mode_flit_worst = 0;
    mode_flit_worst_request = 0;
    mode_flit_samples = 0;
    mode_flit_sampled = -1;
    mode_flit_window = 0;
    replay_pins_last = -1;
    idle_pins_last = -1;
    drained_pins_last = -1;
    data_pins_last = -1;
    init_pins_last = -1;
    start_pins_before = -1;
    credit_reset_at = -1;
    first_credit_at = -1;
    exchange_known = 0;
    exchange_number = '0;
    activation_judged = 0;
    init_start_at = -1;
    init_beats = 0;
    init_end_at = -1;
    credit_exchanges = 0;
    credit_gap_least = -1;
    retry_activations = 0;
    judging = 0;
    judged_from = -1;
    link_down_cycle = 0;
    early_outputs = '0;
    d2d_phy_pkg::rx_valid = 1'b0;
    d2d_phy_pkg::rx_start = 1'b0;
    d2d_phy_pkg::rx_data = '0;
    d2d_phy_pkg::link_up = 1'b0;
    if (crc16({1792'd0, 256'h39_38_37_36_35_34_33_32_31} , 0, 9) != 16'h29B1) begin
      fail("bench CRC-16 does not give 16'h29B1 for \"123456789\"");
    end
    north_to_far = new("north to far end");
    far_to_north = new("far end to north");
    up = new("from the adapter");
    down = new("to the adapter");
    far = new("far end", north_to_far, far_to_north, down, up);
    north = new(north_to_far, far_to_north);
    idle_ack = new(256, 255);
    foreach (idle_count[cls]) begin
      idle_count[cls] = new(32, 0);
    end
    idle_nak_active = 0;
    idle_nak_waiting = 0;
    idle_nak_request = -1;
    idle_nak_sent = -1;
    idle_wait_since = -1;
    idle_beat = -1;
    idle_kind = KIND_IDLE;
    idle_judged = 0;
    idle_for_change = 0;
    idle_for_keepalive = 0;
    idle_for_both = 0;
    idle_uncaused = 0;
    idle_for_replay = 0;
    replay_slot_at = -1;
    replay_slot_seq = 0;
    replay_began_at = -1;
    idle_least_wait = -1;
    idle_least_quiet = -1;
    sweep_watch = 0;
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "stream68": run_stream68();
      "errors": run_errors();
      "credits": run_credits();
      "config": run_config();
      "modes": run_modes();
      "link": run_link();
      "exchange": run_exchange();
      "reset": run_reset();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
