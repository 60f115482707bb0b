module link_ctrl
  import d2d_pkg::*;
#(
  parameter int NUM_CLASSES = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // link state and mode
  output logic [1:0]  mode,
  output logic        link_active,
  output logic        receive_active,
  output logic        link_init,
  output logic        link_clear,
  output logic        tx_hold,
  output logic        tx_flush,
  output logic        retrain,
  input  logic        link_up,

  // init and mode flits
  output logic        init_request,
  output logic [23:0] init_info,
  input  logic        init_sent,
  output logic        mode_request,
  output logic [7:0]  mode_info,
  input  logic        mode_sent,
  input  logic        init_received,
  input  logic [23:0] init_received_info,
  input  logic        mode_received,
  input  logic [7:0]  mode_received_info,
  input  logic        flit_waiting,
  output logic        raw_open,

  // transmit and receive status
  input  logic        tx_drained,
  input  logic        rx_queues_empty,
  input  logic        replay_started,
  input  logic        crc_error,
  input  logic        seq_error,
  input  logic        rx_queue_drop,

  // configuration
  input  logic        cfg_request_valid,
  input  logic [63:0] cfg_request,
  output logic        cfg_ready,
  output logic        cfg_response_valid,
  output logic [63:0] cfg_response,
  input  logic        cfg_response_taken
);

  localparam int INIT_TIMEOUT = 4096;
  localparam int INIT_PERIOD = 16;
  localparam int MODE_REPEAT = 64;
  localparam logic [2:0] CLASS_COUNT = 3'(NUM_CLASSES);
  localparam logic [31:0] ID_VALUE = 32'hD2D0_0000 + 32'(NUM_CLASSES);
  localparam logic [1:0] MODE_ILLEGAL = 2'd3;

  // link state registers
  logic [3:0]  exchange_number;
  logic [3:0]  far_number;
  logic        far_valid;
  logic        queues_clear;
  logic        far_named_us;
  logic        far_done;
  logic        mismatch;
  logic        exchange_done;
  logic        activation_requested;
  logic [11:0] init_timer;
  logic [3:0]  init_wait;
  logic        init_outstanding;
  logic        answer_pending;
  logic        received_valid;
  logic        fresh;

  // mode change registers
  logic [1:0]  mode_target;
  logic        change_pending;
  logic        change_writer;
  logic        mode_requested;
  logic        far_drained;
  logic [4:0]  hold_timer;
  logic        drained;
  logic [5:0]  mode_wait;
  logic        mode_outstanding;
  logic        drained_reported;

  // counters and far end information
  logic [15:0] crc_errors;
  logic [15:0] seq_errors;
  logic [15:0] replays;
  logic [15:0] restarts;
  logic [15:0] queue_drops;
  logic [1:0]  far_info_mode;
  logic [2:0]  far_info_classes;
  logic        far_info_valid;

  // configuration access in progress
  logic        access_pending;
  logic [15:0] response_value;
  logic        response_id;
  logic        response_error;
  logic [7:0]  response_address;
  logic        response_write;

  function automatic logic size_changes(input logic [1:0] old_mode, input logic [1:0] new_mode);
    return (old_mode == MODE_RETRY_68) != (new_mode == MODE_RETRY_68);
  endfunction

  function automatic logic [15:0] count_up(input logic [15:0] value, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // received init flit fields
  logic [1:0] far_mode;
  logic [2:0] far_classes;
  logic       far_requested;
  logic [3:0] far_exchange;
  logic [3:0] far_names;
  logic       far_received;
  logic       far_complete;
  logic       far_fresh;

  assign far_mode = init_received_info[1:0];
  assign far_classes = init_received_info[4:2];
  assign far_requested = init_received_info[5];
  assign far_exchange = init_received_info[11:8];
  assign far_names = init_received_info[15:12];
  assign far_received = init_received_info[16];
  assign far_complete = init_received_info[17];
  assign far_fresh = init_received_info[18];

  // received mode flit fields
  logic [1:0] received_mode;
  logic       received_drained;

  assign received_mode = mode_received_info[1:0];
  assign received_drained = mode_received_info[2];

  // configuration request fields
  logic       request_take;
  logic       request_write;
  logic [7:0] request_address;
  logic [1:0] request_mode;
  logic       request_known;
  logic       request_read_only;
  logic       request_error;
  logic       mode_write;

  assign request_take = cfg_request_valid && cfg_ready;
  assign request_write = cfg_request[0];
  assign request_address = cfg_request[15:8];
  assign request_mode = cfg_request[33:32];
  assign request_known = request_address <= REG_FAR_INFO;
  assign request_read_only = request_address == REG_ID || request_address == REG_STATUS || request_address == REG_FAR_INFO;
  assign request_error = !request_known || (request_write && request_read_only) || (request_write && request_address == REG_MODE && request_mode == MODE_ILLEGAL);
  assign mode_write = request_take && request_write && !request_error && request_address == REG_MODE && request_mode != mode_target;

  // reserved fields
  logic unused_fields;

  assign unused_fields = ^{init_received_info[23:19], init_received_info[7:6], mode_received_info[7:3], cfg_request[63:34], cfg_request[31:16], cfg_request[7:1]};

  // state transitions
  logic link_down;
  logic link_rise;
  logic restart;
  logic enter_init;
  logic init_flit_in_init;
  logic init_flit_taken;
  logic become_active;

  assign link_down = !link_init && !link_active;
  assign link_rise = link_down && link_up && !retrain;
  assign restart = exchange_done && init_received && far_exchange != far_number;
  assign enter_init = link_rise || restart;
  assign init_flit_in_init = link_init && !exchange_done && init_received;
  assign init_flit_taken = init_flit_in_init || restart;
  assign become_active = link_init && (far_done ? exchange_done && !init_outstanding : activation_requested && init_sent);

  // exchange checks on a received init flit, a restart flit included
  logic class_match;
  logic mode_match;
  logic far_legal;
  logic both_requested;
  logic none_requested;
  logic far_wins;
  logic own_wins;
  logic adopt;
  logic far_will_adopt;
  logic mismatch_now;
  logic named_now;
  logic complete;

  assign class_match = far_classes == CLASS_COUNT;
  assign mode_match = far_mode == mode;
  assign far_legal = far_mode != MODE_ILLEGAL;
  assign both_requested = far_requested && mode_requested;
  assign none_requested = !far_requested && !mode_requested;

  // requested beats not requested, the lower code wins between two requests, and a fresh end follows
  assign far_wins = (far_requested && !mode_requested) || (both_requested && far_mode < mode) || (none_requested && fresh && !far_fresh);
  assign own_wins = (mode_requested && !far_requested) || (both_requested && mode < far_mode) || (none_requested && far_fresh && !fresh);
  assign adopt = init_flit_taken && class_match && !mode_match && far_legal && far_wins && !mode_write;
  assign far_will_adopt = class_match && !mode_match && far_legal && own_wins;
  assign mismatch_now = !class_match || (!mode_match && !adopt && !far_will_adopt);
  assign named_now = class_match && (mode_match || adopt) && far_received && far_names == exchange_number;
  assign complete = link_init && !exchange_done && far_named_us && queues_clear && !mismatch;

  // init flit requests
  logic init_settled;
  logic periodic_issue;
  logic activation_issue;
  logic answer_issue;
  logic init_issue;

  assign init_settled = |init_timer[11:4];
  assign periodic_issue = link_init && !exchange_done && !complete && init_wait == 4'd0 && !init_outstanding;
  assign activation_issue = link_init && exchange_done && !far_done && !activation_requested && !init_outstanding;
  assign answer_issue = link_active && answer_pending && !init_outstanding;
  assign init_issue = periodic_issue || activation_issue || answer_issue;

  // mode flit requests
  logic mode_flit;
  logic mode_issue;

  assign mode_flit = mode_received && exchange_done && mode != MODE_RAW && received_mode != MODE_ILLEGAL;
  assign mode_issue = link_active && mode != MODE_RAW && change_pending && !mode_outstanding && (mode_wait == 6'd0 || (drained && !drained_reported));

  // Retrain causes. A far end's mode flit taken once the exchange has completed waits for the active
  // state, because the far end retrains only after this end has drained
  logic timeout_cause;
  logic pending_init_cause;
  logic raw_cause;
  logic retry_cause;

  assign timeout_cause = link_init && !exchange_done && !mismatch && init_timer == 12'(INIT_TIMEOUT - 1);
  assign pending_init_cause = link_init && change_pending && (change_writer || !exchange_done);
  assign raw_cause = link_active && change_pending && mode == MODE_RAW && drained;
  assign retry_cause = link_active && change_pending && change_writer && mode != MODE_RAW && drained && far_drained;

  // The link state, mode and counters hold while the link is active with link_up high and neither
  // an init flit, a mode flit, a configuration request nor a counted event arrives
  logic state_clock;

  clock_gate u_state_gate (
    .clk        (clk),
    .enable     (reset || !link_active || !link_up || init_received || mode_received || request_take || crc_error || seq_error || replay_started || rx_queue_drop),
    .test_enable(scan_en),
    .gated_clk  (state_clock)
  );

  // link state
  always_ff @(posedge state_clock) begin
    if (reset || !link_up) begin
      link_init <= 1'b0;
      link_active <= 1'b0;
    end
    else if (enter_init) begin
      link_init <= 1'b1;
      link_active <= 1'b0;
    end
    else if (become_active) begin
      link_init <= 1'b0;
      link_active <= 1'b1;
    end
  end

  always_ff @(posedge state_clock) begin
    if (reset) begin
      link_clear <= 1'b0;
      exchange_number <= 4'd0;
    end
    else begin
      link_clear <= enter_init;
      if (enter_init) begin
        exchange_number <= exchange_number + 4'd1;
      end
    end
  end

  // retrain after reset, on the init time-out and for a mode change
  always_ff @(posedge clk) begin
    if (reset) begin
      retrain <= 1'b1;
    end
    else if (!link_up) begin
      retrain <= 1'b0;
    end
    else if (timeout_cause || pending_init_cause || raw_cause || retry_cause) begin
      retrain <= 1'b1;
    end
  end

  // far exchange number
  always_ff @(posedge state_clock) begin
    if (reset) begin
      far_number <= 4'd0;
      far_valid <= 1'b0;
    end
    else if (restart || init_flit_in_init) begin
      far_number <= far_exchange;
      far_valid <= 1'b1;
    end
    else if (link_rise) begin
      far_valid <= 1'b0;
    end
  end

  // the received bit waits for the class queues to empty after the pipeline settles
  always_ff @(posedge state_clock) begin
    if (reset || enter_init) begin
      queues_clear <= 1'b0;
    end
    else if (link_init && init_settled && rx_queues_empty) begin
      queues_clear <= 1'b1;
    end
  end

  // a restart flit opens the new exchange, and cannot yet name its number
  always_ff @(posedge state_clock) begin
    if (reset || link_rise) begin
      mismatch <= 1'b0;
      far_named_us <= 1'b0;
      far_done <= 1'b0;
    end
    else if (restart) begin
      mismatch <= mismatch_now;
      far_named_us <= 1'b0;
      far_done <= 1'b0;
    end
    else if (init_flit_in_init) begin
      mismatch <= mismatch_now;
      far_named_us <= named_now;
      far_done <= named_now && far_complete;
    end
  end

  // The receive side is active from the cycle after the exchange completes, while the transmit side
  // waits for the last init flit of the exchange to leave
  assign receive_active = exchange_done;

  always_ff @(posedge state_clock) begin
    if (reset || !link_up || enter_init) begin
      exchange_done <= 1'b0;
      activation_requested <= 1'b0;
    end
    else begin
      if (complete) begin
        exchange_done <= 1'b1;
      end
      if (activation_issue) begin
        activation_requested <= 1'b1;
      end
      else if (become_active) begin
        activation_requested <= 1'b0;
      end
    end
  end

  // the timer stops at its last value until the next exchange
  always_ff @(posedge state_clock) begin
    if (reset || enter_init) begin
      init_timer <= 12'd0;
    end
    else if (link_init && !exchange_done && init_timer != 12'(INIT_TIMEOUT - 1)) begin
      init_timer <= init_timer + 12'd1;
    end
  end

  // init flits
  always_ff @(posedge clk) begin
    if (reset || enter_init) begin
      init_wait <= 4'd0;
    end
    else if (periodic_issue) begin
      init_wait <= 4'(INIT_PERIOD - 1);
    end
    else if (init_wait != 4'd0) begin
      init_wait <= init_wait - 4'd1;
    end
  end

  // an outstanding request is kept across link_clear, because the framer still sends it
  always_ff @(posedge clk) begin
    if (reset) begin
      init_outstanding <= 1'b0;
    end
    else if (init_issue) begin
      init_outstanding <= 1'b1;
    end
    else if (init_sent) begin
      init_outstanding <= 1'b0;
    end
  end

  // Answer only a far end that has not completed, so two active ends never answer each other. A final
  // init flit requested after the far one was taken is its answer
  logic answer_now;

  assign answer_now = exchange_done && init_received && !far_complete && !restart && !raw_open;

  always_ff @(posedge clk) begin
    if (reset || !link_up || enter_init || answer_issue || activation_issue) begin
      answer_pending <= 1'b0;
    end
    else if (answer_now) begin
      answer_pending <= 1'b1;
    end
  end

  // The first raw flit after an exchange waits for this grant, which ends the answers. It is
  // given only with no answer due, so every answer leaves ahead of the raw flits.
  always_ff @(posedge clk) begin
    if (reset || !link_active || enter_init) begin
      raw_open <= 1'b0;
    end
    else if (mode == MODE_RAW && flit_waiting && !answer_now && !answer_pending && !init_outstanding) begin
      raw_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || enter_init) begin
      received_valid <= 1'b0;
    end
    else begin
      received_valid <= far_valid && queues_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      init_request <= 1'b0;
    end
    else begin
      init_request <= init_issue;
    end
  end

  assign init_info = {5'd0, fresh, exchange_done, received_valid, far_number, exchange_number, 2'd0, mode_requested, CLASS_COUNT, mode};

  // mode, pending mode and adoption
  logic [1:0] mode_next;
  logic [1:0] target_next;
  logic       pending_next;
  logic       writer_next;
  logic       requested_next;
  logic       fresh_next;
  logic       far_drained_next;
  logic       flush_next;
  logic       drop_event;
  logic       mode_timer_restart;

  always_comb begin
    mode_next = mode;
    target_next = mode_target;
    pending_next = change_pending;
    writer_next = change_writer;
    requested_next = mode_requested;
    fresh_next = fresh;
    far_drained_next = far_drained;
    flush_next = 1'b0;
    drop_event = 1'b0;
    mode_timer_restart = 1'b0;

    if (link_rise) begin
      mode_next = mode_target;
      pending_next = 1'b0;
      writer_next = 1'b0;
      far_drained_next = 1'b0;
      flush_next = size_changes(mode, mode_target);
      drop_event = size_changes(mode, mode_target) && !tx_drained;
    end

    if (init_flit_taken && mode_match && !change_pending) begin
      requested_next = 1'b0;
    end

    if (adopt) begin
      mode_next = far_mode;
      target_next = far_mode;
      fresh_next = 1'b0;
      pending_next = 1'b0;
      writer_next = 1'b0;
      far_drained_next = 1'b0;
      flush_next = size_changes(mode, far_mode);
      drop_event = size_changes(mode, far_mode) && !tx_drained;
    end

    if (mode_flit) begin
      if (change_pending) begin
        if (!change_writer) begin
          target_next = received_mode;
        end
        if (received_drained) begin
          far_drained_next = 1'b1;
        end
      end
      else if (received_mode != mode) begin
        target_next = received_mode;
        pending_next = 1'b1;
        writer_next = 1'b0;
        far_drained_next = 1'b0;
        mode_timer_restart = 1'b1;
      end
    end

    // Cleared as the exchange completes, so the final init flit already shows them clear. A change
    // written in init keeps its requested bit through an exchange that ends before the retrain
    if (complete) begin
      fresh_next = 1'b0;
      if (!change_pending) begin
        requested_next = 1'b0;
      end
    end

    if (mode_write) begin
      target_next = request_mode;
      pending_next = 1'b1;
      writer_next = 1'b1;
      requested_next = 1'b1;
      fresh_next = 1'b0;
      mode_timer_restart = 1'b1;
      if (!change_pending) begin
        far_drained_next = 1'b0;
      end
    end
  end

  always_ff @(posedge state_clock) begin
    if (reset) begin
      mode <= MODE_RETRY_256;
      mode_target <= MODE_RETRY_256;
      change_pending <= 1'b0;
      change_writer <= 1'b0;
      mode_requested <= 1'b0;
      fresh <= 1'b1;
      far_drained <= 1'b0;
    end
    else begin
      mode <= mode_next;
      mode_target <= target_next;
      change_pending <= pending_next;
      change_writer <= writer_next;
      mode_requested <= requested_next;
      fresh <= fresh_next;
      far_drained <= far_drained_next;
    end
  end

  // an adoption can make the link active in the cycle after it, which closes the gate above, so the
  // flush pulse stays on the root clock
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_flush <= 1'b0;
    end
    else begin
      tx_flush <= flush_next;
    end
  end

  assign tx_hold = change_pending;

  // tx_drained is trusted only after tx_hold has had time to stop the north input
  always_ff @(posedge clk) begin
    if (reset || !change_pending) begin
      hold_timer <= 5'd0;
      drained <= 1'b0;
    end
    else begin
      if (!hold_timer[4]) begin
        hold_timer <= hold_timer + 5'd1;
      end
      drained <= tx_drained && hold_timer[4];
    end
  end

  // mode flits
  always_ff @(posedge clk) begin
    if (reset || mode_timer_restart) begin
      mode_wait <= 6'd0;
      drained_reported <= 1'b0;
    end
    else if (mode_issue) begin
      mode_wait <= 6'(MODE_REPEAT - 1);
      drained_reported <= drained;
    end
    else if (mode_wait != 6'd0) begin
      mode_wait <= mode_wait - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_outstanding <= 1'b0;
    end
    else if (mode_issue) begin
      mode_outstanding <= 1'b1;
    end
    else if (mode_sent) begin
      mode_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_request <= 1'b0;
    end
    else begin
      mode_request <= mode_issue;
    end
  end

  assign mode_info = {5'd0, drained, mode_target};

  // error counters, cleared by a write
  logic clear_crc_errors;
  logic clear_seq_errors;
  logic clear_replays;
  logic clear_restarts;
  logic clear_queue_drops;
  logic [1:0] drop_step;

  assign clear_crc_errors = request_take && request_write && request_address == REG_CRC_ERRORS;
  assign clear_seq_errors = request_take && request_write && request_address == REG_SEQ_ERRORS;
  assign clear_replays = request_take && request_write && request_address == REG_REPLAYS;
  assign clear_restarts = request_take && request_write && request_address == REG_RESTARTS;
  assign clear_queue_drops = request_take && request_write && request_address == REG_QUEUE_DROPS;
  assign drop_step = {1'b0, rx_queue_drop} + {1'b0, drop_event};

  // an event in the cycle of a clear is kept, so none is lost
  always_ff @(posedge state_clock) begin
    if (reset) begin
      crc_errors <= 16'd0;
      seq_errors <= 16'd0;
      replays <= 16'd0;
      restarts <= 16'd0;
      queue_drops <= 16'd0;
    end
    else begin
      crc_errors <= count_up(clear_crc_errors ? 16'd0 : crc_errors, {1'b0, crc_error});
      seq_errors <= count_up(clear_seq_errors ? 16'd0 : seq_errors, {1'b0, seq_error});
      replays <= count_up(clear_replays ? 16'd0 : replays, {1'b0, replay_started});
      restarts <= count_up(clear_restarts ? 16'd0 : restarts, {1'b0, restart});
      queue_drops <= count_up(clear_queue_drops ? 16'd0 : queue_drops, drop_step);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      far_info_mode <= 2'd0;
      far_info_classes <= 3'd0;
      far_info_valid <= 1'b0;
    end
    else if (init_received) begin
      far_info_mode <= far_mode;
      far_info_classes <= far_classes;
      far_info_valid <= 1'b1;
    end
  end

  // configuration access, the response value is read one cycle after the write
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ready <= 1'b1;
    end
    else if (request_take) begin
      cfg_ready <= 1'b0;
    end
    else if (cfg_response_taken) begin
      cfg_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
    end
    else begin
      access_pending <= request_take;
    end
  end

  logic request_clock;

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (reset || request_take),
    .test_enable(scan_en),
    .gated_clk  (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (reset) begin
      response_error <= 1'b0;
      response_address <= 8'd0;
      response_write <= 1'b0;
    end
    else begin
      response_error <= request_error;
      response_address <= request_address;
      response_write <= request_write;
    end
  end

  logic [15:0] read_value;

  always_comb begin
    case (response_address)
      REG_ID:         read_value = ID_VALUE[15:0];
      REG_MODE:       read_value = {14'd0, mode_target};
      REG_STATUS:     read_value = {8'd0, retrain, link_up, mismatch, change_pending, link_init, link_active, mode};
      REG_CRC_ERRORS: read_value = crc_errors;
      REG_SEQ_ERRORS: read_value = seq_errors;
      REG_REPLAYS:    read_value = replays;
      REG_RESTARTS:   read_value = restarts;
      REG_QUEUE_DROPS:  read_value = queue_drops;
      REG_FAR_INFO:   read_value = {7'd0, far_info_valid, 3'd0, far_info_classes, far_info_mode};
      default:        read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_response_valid <= 1'b0;
    end
    else if (access_pending) begin
      cfg_response_valid <= 1'b1;
    end
    else if (cfg_response_taken) begin
      cfg_response_valid <= 1'b0;
    end
  end

  logic response_clock;

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (reset || access_pending),
    .test_enable(scan_en),
    .gated_clk  (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (reset) begin
      response_value <= 16'd0;
      response_id <= 1'b0;
    end
    else begin
      response_value <= read_value;
      response_id <= response_address == REG_ID;
    end
  end

  // only ID has upper bits set
  assign cfg_response = {response_id ? ID_VALUE[31:16] : 16'd0, response_value, 15'd0, response_error, response_address, 7'd0, response_write};

`ifndef SYNTHESIS
  // assertions wait for the first reset, so a four-state start stays quiet until it has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // interface hazards
  a_one_request: assert property (@(posedge clk) disable iff (!reset_seen || reset) !cfg_request_valid || cfg_ready);
  a_init_sent: assert property (@(posedge clk) disable iff (!reset_seen || reset) !init_sent || init_outstanding);
  a_mode_sent: assert property (@(posedge clk) disable iff (!reset_seen || reset) !mode_sent || mode_outstanding);
  a_state: assert property (@(posedge clk) disable iff (!reset_seen || reset) !(link_init && link_active));
  a_done_state: assert property (@(posedge clk) disable iff (!reset_seen || reset) !exchange_done || link_init || link_active);
  a_periodic_open: assert property (@(posedge clk) disable iff (!reset_seen || reset) $past(periodic_issue) |-> !exchange_done);
  a_mode_stable: assert property (@(posedge clk) disable iff (!reset_seen || reset) !link_active || !$past(link_active) || mode == $past(mode));
  a_raw_after_answers: assert property (@(posedge clk) disable iff (!reset_seen || reset) !(raw_open && (answer_pending || init_outstanding)));
`endif

endmodule
