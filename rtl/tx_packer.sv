module tx_packer
  import d2d_pkg::*;
#(
  parameter int NUM_CLASSES = 3
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [1:0]             mode,
  input  logic                   link_active,
  input  logic                   link_init,
  input  logic                   link_clear,
  input  logic                   tx_flush,
  input  logic                   init_request,
  input  logic                   mode_request,
  input  logic                   raw_open,

  // from tx_ingress
  input  logic                   beat_valid,
  input  logic [255:0]           beat_data,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic                   flit_taken,
  input  logic [1:0]             flit_taken_class,
  input  logic                   flit_waiting,
  input  logic                   ingress_empty,
  output logic                   packer_take,

  // from retry_buffer and tx_framer
  input  logic                   window_full,
  input  logic                   replay_active,
  input  logic                   retry_empty,
  input  logic                   idle_due,
  input  logic                   framer_idle,

  // link beats to tx_framer and retry_buffer
  output logic                   link_valid,
  output logic [2:0]             link_beat,
  output logic [1:0]             link_kind,
  output logic                   link_replay,
  output logic                   link_framed,
  output logic [255:0]           link_data,
  output logic                   link_squash,
  output logic                   init_dropped,
  output logic                   mode_dropped,

  // link credits
  input  logic                   far_ack_valid,
  input  logic [1:0]             far_credit_class,
  input  logic [4:0]             far_credit_count,
  output logic [NUM_CLASSES-1:0] tx_credit,
  output logic                   credit_reset,
  output logic                   tx_drained
);

  // mode changes only while the link is not active, so its decode is registered
  logic mode_68;
  logic mode_retry;
  logic [5:0] credit_pool;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_68 <= 1'b0;
      mode_retry <= 1'b1;
      credit_pool <= 6'd8;
    end
    else begin
      mode_68 <= mode == MODE_RETRY_68;
      mode_retry <= mode != MODE_RAW;
      case (mode)
        MODE_RETRY_256: credit_pool <= 6'd8;
        MODE_RETRY_68:  credit_pool <= 6'd21;
        default:        credit_pool <= 6'd0;
      endcase
    end
  end

  function automatic logic [4:0] lane_low(input logic [1:0] index);
    return (index == 2'd0) ? 5'd2 : 5'd0;
  endfunction

  function automatic logic [5:0] lane_high(input logic [1:0] index);
    return (index == 2'd3) ? 6'd30 : 6'd32;
  endfunction

  // slot sequencing
  logic       slot_busy;
  logic [2:0] slot_beat;
  logic [1:0] slot_kind;
  logic       slot_replay;
  logic       slot_framed;
  logic       slot_data;
  logic       reserve;
  logic       replay_gap;
  logic       init_pending;
  logic       mode_pending;
  logic       init_live;
  logic       mode_live;
  logic       held_bytes;
  logic       replay_wait;
  logic       data_admit;
  logic       first_arrives;
  logic       start;
  logic [1:0] start_kind;
  logic       start_replay;

  assign slot_data = slot_kind == KIND_DATA && !slot_replay;
  assign first_arrives = beat_valid && beat_first;
  assign data_admit = link_active && (mode_retry ? !window_full : raw_open);
  assign replay_wait = replay_active && mode_retry && link_active;

  // A queued init flit starts only while the link is in init or active, and a queued mode flit
  // only while it is active; otherwise the request is dropped, and the link controller takes the
  // drop as its end. So once link_up has fallen no flit starts after the one in progress
  assign init_live = init_pending && (link_init || link_active);
  assign mode_live = mode_pending && link_active;
  assign init_dropped = init_pending && !(link_init || link_active);
  assign mode_dropped = mode_pending && !link_active;

  // A reserved flit goes first, since its beats are already on their way. A data flit that the
  // window cannot admit is not ready to send, so it does not hold back an idle flit
  always_comb begin
    start = 1'b0;
    start_kind = KIND_DATA;
    start_replay = 1'b0;
    if (!slot_busy) begin
      if (reserve && first_arrives && link_active) begin
        start = 1'b1;
      end
      else if (init_live) begin
        start = 1'b1;
        start_kind = KIND_INIT;
      end
      else if (mode_live) begin
        start = 1'b1;
        start_kind = KIND_MODE;
      end
      else if (replay_wait) begin
        start = !replay_gap;
        start_replay = 1'b1;
      end
      else if (mode_68 && held_bytes && data_admit) begin
        start = 1'b1;
      end
      else if (idle_due && mode_retry && link_active && !beat_valid && (window_full || (!flit_waiting && !held_bytes))) begin
        start = 1'b1;
        start_kind = KIND_IDLE;
      end
    end
  end

  logic       data_beat_now;
  logic [2:0] current_beat;
  logic       slot_busy_next;
  logic       slot_data_next;

  assign data_beat_now = slot_busy ? slot_data : start && start_kind == KIND_DATA && !start_replay;
  assign current_beat = (slot_busy && slot_data) ? slot_beat : 3'd0;
  assign slot_busy_next = slot_busy ? slot_beat != 3'd7 : start;
  assign slot_data_next = slot_busy ? slot_data : data_beat_now;

  // Entering init drops a data flit whose first beat has not yet reached the PHY output
  // register, so no data flit starts at the PHY after credit_reset. A flit further on is
  // finished whole, because the PHY takes a link flit only as eight consecutive beats.
  assign link_squash = link_clear && link_valid && link_kind == KIND_DATA && link_beat <= 3'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= 1'b0;
      slot_beat <= 3'd0;
      slot_kind <= KIND_DATA;
      slot_replay <= 1'b0;
      slot_framed <= 1'b0;
      replay_gap <= 1'b0;
      init_pending <= 1'b0;
      mode_pending <= 1'b0;
    end
    else begin
      if (link_squash) begin
        slot_busy <= 1'b0;
      end
      else if (slot_busy) begin
        slot_busy <= slot_beat != 3'd7;
        slot_beat <= slot_beat + 3'd1;
      end
      else if (start) begin
        slot_busy <= 1'b1;
        slot_beat <= 3'd1;
        slot_kind <= start_kind;
        slot_replay <= start_replay;
        slot_framed <= mode_retry || start_kind != KIND_DATA;
      end

      // the retry SRAMs are single-port, so a replay read waits one cycle after the last write
      replay_gap <= slot_busy && slot_data && slot_beat == 3'd7 && mode_retry;

      init_pending <= init_request || (init_live && !(start && start_kind == KIND_INIT));
      mode_pending <= mode_request || (mode_live && !(start && start_kind == KIND_MODE));
    end
  end

  // retry-68 write position, as a beat offset from the current link beat and a lane
  logic [1:0]   write_beat;
  logic [4:0]   write_lane;
  logic         flit_open;
  logic         discard;
  logic         discard_next;
  logic [255:0] hold_beat [3];
  logic [63:0]  hold_tail;

  logic [1:0] current_index;
  logic [1:0] write_index;
  logic       append;
  logic       drop_first;
  logic       skip;
  logic [2:0] start_slot;
  logic [4:0] start_lane;
  logic [7:0] start_position;
  logic [1:0] start_index;
  logic [2:0] gap_slot;
  logic [8:0] gap_position;
  logic [8:0] span_end;
  logic       crosses;
  logic [8:0] end_position;

  assign current_index = current_beat[1:0];
  assign write_index = current_index + write_beat;
  assign append = mode_68 && beat_valid && !discard && (!beat_first || link_active);
  assign drop_first = beat_valid && beat_first && !link_active;
  assign held_bytes = mode_68 && (write_beat != 2'd0 || write_lane != lane_low(current_index));

  // a header never splits across beats, so one lane left before a new flit is padding
  assign skip = beat_first && (lane_high(write_index) - {1'b0, write_lane} == 6'd1);
  assign start_slot = {1'b0, write_beat} + {2'd0, skip};
  assign start_lane = skip ? lane_low(write_index + 2'd1) : write_lane;
  assign start_position = {start_slot, start_lane};
  assign start_index = current_index + start_slot[1:0];
  assign gap_slot = start_slot + {1'b0, 2'd3 - start_index};
  assign gap_position = {1'b0, gap_slot, 5'd30};
  assign span_end = {1'b0, start_position} + (beat_last ? 9'd4 : 9'd32);
  assign crosses = span_end > gap_position;
  assign end_position = span_end + (crosses ? 9'd4 : 9'd0);

  // byte rotation of the incoming beat to its lanes
  logic [255:0] rotated;
  logic [255:0] rotated_gap;

  always_comb begin
    rotated = beat_data;
    for (int level = 0; level < 5; level++) begin
      if (start_lane[level]) begin
        rotated = (rotated << (8 << level)) | (rotated >> (256 - (8 << level)));
      end
    end
  end

  // lanes past a header and CRC gap take the rotation four lanes further
  assign rotated_gap = {rotated[223:0], rotated[255:224]};

  logic [255:0] new_bytes [4];

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    logic [1:0]   slot_index;
    logic [255:0] source;

    assign slot_index = current_index + 2'(slot);
    if (slot == 0) begin : gen_before_gap
      assign source = rotated;
    end
    else begin : gen_after_gap
      assign source = (3'(slot) > gap_slot) ? rotated_gap : rotated;
    end

    for (genvar lane = 0; lane < 32; lane++) begin : gen_lane
      logic payload;
      logic enable;

      assign payload = !(slot_index == 2'd0 && lane < 2) && !(slot_index == 2'd3 && lane >= 30);
      assign enable = append && payload && 9'(32 * slot + lane) >= {1'b0, start_position} && 9'(32 * slot + lane) < end_position;
      assign new_bytes[slot][8 * lane +: 8] = enable ? source[8 * lane +: 8] : 8'h00;
    end
  end

  // fill position after this beat, moved past the link bytes
  logic [8:0] fill_position;
  logic [2:0] fill_slot_raw;
  logic [1:0] fill_index;
  logic [2:0] fill_slot;
  logic [4:0] fill_lane;
  logic       open_after;

  assign fill_position = append ? end_position : {2'd0, write_beat, write_lane};
  assign fill_slot_raw = fill_position[7:5];

  assign fill_index = current_index + fill_slot_raw[1:0];
  assign open_after = append ? !beat_last : flit_open;

  always_comb begin
    fill_slot = fill_slot_raw;
    fill_lane = fill_position[4:0];
    if (fill_index == 2'd3 && fill_position[4:0] >= 5'd30) begin
      fill_slot = fill_slot_raw + 3'd1;
      fill_lane = 5'd2;
    end
    else if (fill_index == 2'd0 && fill_position[4:0] < 5'd2) begin
      fill_lane = 5'd2;
    end
  end

  // pad marker where the stream ends inside the beat
  logic         pack_out;
  logic         pad_marker;
  logic [255:0] pad_bytes;
  logic [255:0] packed_beat;

  assign pack_out = mode_68 && data_beat_now;
  assign pad_marker = pack_out && !open_after && fill_slot == 3'd0 && lane_high(current_index) - {1'b0, fill_lane} >= 6'd2;

  for (genvar lane = 0; lane < 32; lane++) begin : gen_pad
    logic marker_low;
    logic marker_high;

    assign marker_low = pad_marker && fill_lane == 5'(lane);
    assign marker_high = pad_marker && fill_lane + 5'd1 == 5'(lane);
    assign pad_bytes[8 * lane +: 8] = ({8{marker_low}} & PAD_MARKER[7:0]) | ({8{marker_high}} & PAD_MARKER[15:8]);
  end

  assign packed_beat = hold_beat[0] | new_bytes[0] | pad_bytes;

  logic       clear_stream;
  logic [1:0] write_beat_next;
  logic [4:0] write_lane_next;
  logic [1:0] next_index;

  assign clear_stream = tx_flush || link_clear;
  assign next_index = pack_out ? current_index + 2'd1 : current_index;

  always_comb begin
    if (clear_stream) begin
      write_beat_next = 2'd0;
      write_lane_next = lane_low(next_index);
    end
    else if (pack_out && fill_slot == 3'd0) begin
      write_beat_next = 2'd0;
      write_lane_next = lane_low(next_index);
    end
    else if (pack_out) begin
      write_beat_next = 2'(fill_slot - 3'd1);
      write_lane_next = fill_lane;
    end
    else begin
      write_beat_next = fill_slot[1:0];
      write_lane_next = fill_lane;
    end
  end

  // write_moved is held_bytes outside a data slot, registered so that the clock gates below take
  // it without the lane compare
  logic write_moved;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_beat <= 2'd0;
      write_lane <= 5'd2;
      write_moved <= 1'b0;
      flit_open <= 1'b0;
      discard <= 1'b0;
    end
    else begin
      write_beat <= write_beat_next;
      write_lane <= write_lane_next;
      write_moved <= write_beat_next != 2'd0 || write_lane_next != 5'd2;
      flit_open <= !clear_stream && open_after;

      discard <= discard_next;
    end
  end

  // outside a data slot and with no beat offered, the held beats change only while bytes are held
  logic hold_clock;

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (reset || clear_stream || (mode_68 && (beat_valid || slot_busy || write_moved))),
    .test_enable(scan_en),
    .gated_clk  (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (reset || clear_stream) begin
      hold_beat[0] <= '0;
      hold_beat[1] <= '0;
      hold_beat[2] <= '0;
      hold_tail <= '0;
    end
    else if (pack_out) begin
      hold_beat[0] <= hold_beat[1] | new_bytes[1];
      hold_beat[1] <= hold_beat[2] | new_bytes[2];
      hold_beat[2] <= {192'd0, hold_tail | new_bytes[3][63:0]};
      hold_tail <= '0;
    end
    else begin
      hold_beat[0] <= hold_beat[0] | new_bytes[0];
      hold_beat[1] <= hold_beat[1] | new_bytes[1];
      hold_beat[2] <= hold_beat[2] | new_bytes[2];
      hold_tail <= hold_tail | new_bytes[3][63:0];
    end
  end

  // drop the rest of a flit that cannot be sent
  always_comb begin
    if (tx_flush) begin
      discard_next = 1'b0;
    end
    else if (discard) begin
      discard_next = !(beat_valid && beat_last);
    end
    else if (drop_first) begin
      discard_next = !beat_last;
    end
    else begin
      discard_next = link_clear && mode_68 && open_after;
    end
  end

  // flit admission for the next cycle
  logic new_slot_ok;

  assign new_slot_ok = !slot_busy_next && data_admit && !init_live && !mode_live && !init_request && !mode_request && !replay_wait;

  always_comb begin
    if (mode_68) begin
      packer_take = link_active && !discard_next && !open_after && write_beat_next == 2'd0 && (new_slot_ok || (slot_busy_next && slot_data_next));
    end
    else begin
      packer_take = new_slot_ok && !discard_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve <= 1'b0;
    end
    else begin
      reserve <= packer_take;
    end
  end

  // link beat register
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      link_beat <= 3'd0;
      link_kind <= KIND_DATA;
      link_replay <= 1'b0;
      link_framed <= 1'b0;
    end
    else begin
      link_valid <= (slot_busy || start) && !link_squash;
      link_beat <= slot_busy ? slot_beat : 3'd0;
      link_kind <= slot_busy ? slot_kind : start_kind;
      link_replay <= slot_busy ? slot_replay : start_replay;
      link_framed <= slot_busy ? slot_framed : (mode_retry || start_kind != KIND_DATA);
    end
  end

  // a superset of data_beat_now, since link_data is read only behind a data beat
  logic link_data_clock;

  clock_gate u_link_data_gate (
    .clk        (clk),
    .enable     ((slot_busy && slot_data) || beat_valid || (mode_68 && write_moved)),
    .test_enable(scan_en),
    .gated_clk  (link_data_clock)
  );

  always_ff @(posedge link_data_clock) begin
    if (!data_beat_now) begin
      link_data <= '0;
    end
    else if (mode_68) begin
      link_data <= packed_beat;
    end
    else begin
      link_data <= beat_valid ? beat_data : '0;
    end
  end

  // link credits
  logic [1:0] beat_class;
  logic       active_seen;
  logic [5:0] held_count [4];
  logic [5:0] credit_pending [4];
  logic [4:0] far_count [4];
  logic [3:0] pending_left;
  logic       credit_busy;
  logic       held_clock;
  logic       credit_clock;

  assign beat_class = mode_68 ? beat_data[1:0] : beat_data[17:16];

  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (reset || tx_flush || flit_taken || first_arrives),
    .test_enable(scan_en),
    .gated_clk  (held_clock)
  );

  // the pending counts change only on a grant (the first active cycle or an H1 from the far end)
  // or while a count is left, which credit_busy holds from the cycle before
  clock_gate u_credit_gate (
    .clk        (clk),
    .enable     (reset || link_clear || far_ack_valid || (link_active && !active_seen) || credit_busy),
    .test_enable(scan_en),
    .gated_clk  (credit_clock)
  );

  for (genvar class_index = 0; class_index < 4; class_index++) begin : gen_class
    logic [5:0] grant;
    logic [5:0] far_delta;
    logic [5:0] pending_next;

    assign far_delta = {1'b0, far_credit_count - far_count[class_index]};

    always_comb begin
      grant = 6'd0;
      if (class_index < NUM_CLASSES) begin
        if (link_active && !active_seen && credit_pool > held_count[class_index]) begin
          grant = credit_pool - held_count[class_index];
        end
        else if (far_ack_valid && mode_retry && far_credit_class == 2'(class_index)) begin
          grant = far_delta;
        end
      end
    end

    always_ff @(posedge held_clock) begin
      if (reset || tx_flush) begin
        held_count[class_index] <= 6'd0;
      end
      else begin
        held_count[class_index] <= held_count[class_index]
          + {5'd0, flit_taken && flit_taken_class == 2'(class_index)}
          - {5'd0, first_arrives && beat_class == 2'(class_index)};
      end
    end

    assign pending_next = credit_pending[class_index] - {5'd0, credit_pending[class_index] != 6'd0} + grant;
    assign pending_left[class_index] = pending_next != 6'd0;

    always_ff @(posedge credit_clock) begin
      if (reset || link_clear) begin
        credit_pending[class_index] <= 6'd0;
        far_count[class_index] <= 5'd0;
      end
      else begin
        credit_pending[class_index] <= pending_next;
        if (far_ack_valid && mode_retry && far_credit_class == 2'(class_index)) begin
          far_count[class_index] <= far_credit_count;
        end
      end
    end

    if (class_index < NUM_CLASSES) begin : gen_port
      always_ff @(posedge clk) begin
        if (reset || link_clear) begin
          tx_credit[class_index] <= 1'b0;
        end
        else begin
          tx_credit[class_index] <= credit_pending[class_index] != 6'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      credit_busy <= 1'b0;
    end
    else begin
      credit_busy <= pending_left != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_seen <= 1'b0;
      credit_reset <= 1'b0;
      tx_drained <= 1'b0;
    end
    else begin
      active_seen <= link_active && !link_clear;
      credit_reset <= link_clear;
      tx_drained <= ingress_empty && !held_bytes && !flit_open && !(slot_busy && slot_kind == KIND_DATA) && !(link_valid && link_kind == KIND_DATA) && framer_idle && retry_empty;
    end
  end

`ifndef SYNTHESIS
  // assertions wait for the first reset, so a four-state start stays quiet until it has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  packer_fill_range: assert property (@(posedge clk) disable iff (!reset_seen || reset) !fill_position[8]);
  packer_tail_fits: assert property (@(posedge clk) disable iff (!reset_seen || reset) new_bytes[3][255:64] == '0);
  packer_position_fits: assert property (@(posedge clk) disable iff (!reset_seen || reset) !(append && end_position > 9'd128));
  packer_first_reserved: assert property (@(posedge clk) disable iff (!reset_seen || reset) (first_arrives && !discard) |-> reserve);
  packer_pass_through: assert property (@(posedge clk) disable iff (!reset_seen || reset || tx_flush) (!mode_68 && data_beat_now) |-> (beat_valid && beat_first == (current_beat == 3'd0)));
`endif

endmodule
