module tx_framer
  import d2d_pkg::*;
#(
  parameter int NUM_CLASSES = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   mode,
  input  logic         link_active,
  input  logic         link_clear,
  input  logic         init_request,
  input  logic [23:0]  init_info,
  input  logic         mode_request,
  input  logic [7:0]   mode_info,

  // receive state for H1
  input  logic [7:0]   local_ack,
  input  logic         local_nak,
  input  logic [19:0]  local_credit_count,

  // link beats from tx_packer
  input  logic         link_valid,
  input  logic [2:0]   link_beat,
  input  logic [1:0]   link_kind,
  input  logic         link_replay,
  input  logic         link_framed,
  input  logic [255:0] link_data,
  input  logic         link_squash,

  // retry_buffer
  input  logic [255:0] replay_data,
  input  logic [7:0]   frame_seq,
  input  logic         frame_cancel,
  output logic         store_valid,
  output logic [2:0]   store_beat,
  output logic [255:0] store_data,

  // to tx_phy_if
  output logic         out_valid,
  output logic         out_start,
  output logic [255:0] out_data,

  output logic         init_sent,
  output logic         mode_sent,
  output logic         nak_sent,
  output logic         idle_due,
  output logic         framer_idle
);

  // undo sixteen zero-bit steps of the CRC register
  function automatic logic [15:0] crc_unshift16(input logic [15:0] value);
    logic [15:0] state;
    state = value;
    for (int step = 0; step < 16; step++) begin
      if (state[0]) begin
        state = {1'b1, state[15:1] ^ CRC_POLY[15:1]};
      end
      else begin
        state = {1'b0, state[15:1]};
      end
    end
    return state;
  endfunction

  // CRC steps as XOR masks, so that each bit is a balanced tree
  function automatic logic [15:0][255:0] beat_masks();
    logic [15:0][255:0] masks;
    logic [15:0]        column;
    for (int position = 0; position < 256; position++) begin
      column = crc16_bytes(16'h0000, 256'(1) << position, 32);
      for (int bit_out = 0; bit_out < 16; bit_out++) begin
        masks[bit_out][position] = column[bit_out];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][15:0] seed_masks(input logic undo);
    logic [15:0][15:0] masks;
    logic [15:0]       column;
    for (int position = 0; position < 16; position++) begin
      column = undo ? crc_unshift16(16'(1) << position) : crc16_bytes(16'(1) << position, 256'd0, 32);
      for (int bit_out = 0; bit_out < 16; bit_out++) begin
        masks[bit_out][position] = column[bit_out];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][255:0] BEAT_MASKS = beat_masks();
  localparam logic [15:0][15:0] SHIFT_MASKS = seed_masks(1'b0);
  localparam logic [15:0][15:0] UNSHIFT_MASKS = seed_masks(1'b1);

  // init and mode flit payloads
  logic [23:0] init_info_q;
  logic [7:0]  mode_info_q;
  logic        init_info_clock;
  logic        mode_info_clock;

  clock_gate u_init_info_gate (
    .clk        (clk),
    .enable     (init_request),
    .test_enable(scan_en),
    .gated_clk  (init_info_clock)
  );

  clock_gate u_mode_info_gate (
    .clk        (clk),
    .enable     (mode_request),
    .test_enable(scan_en),
    .gated_clk  (mode_info_clock)
  );

  always_ff @(posedge init_info_clock) begin
    init_info_q <= init_info;
  end

  always_ff @(posedge mode_info_clock) begin
    mode_info_q <= mode_info;
  end

  // bus register
  logic         bus_valid;
  logic [2:0]   bus_beat;
  logic [1:0]   bus_kind;
  logic         bus_replay;
  logic         bus_framed;
  logic [255:0] bus_data;
  logic         bus_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= 1'b0;
    end
    else begin
      bus_valid <= link_valid && !link_squash;
    end
  end

  // the stages from here to the output register load only with a beat, and hold it otherwise
  clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (link_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    if (reset) begin
      bus_beat <= 3'd0;
      bus_kind <= KIND_DATA;
      bus_replay <= 1'b0;
      bus_framed <= 1'b0;
    end
    else begin
      bus_beat <= link_beat;
      bus_kind <= link_kind;
      bus_replay <= link_replay;
      bus_framed <= link_framed;
    end
    bus_data <= link_data;
  end

  assign store_valid = bus_valid && bus_kind == KIND_DATA && !bus_replay && bus_framed;
  assign store_beat = bus_beat;
  assign store_data = bus_data;

  // flit mux of new, replay, idle, init and mode flits
  logic [1:0]   kind_now;
  logic         use_new;
  logic         use_replay;
  logic [1:0]   credit_class;
  logic [4:0]   credit_now;
  logic [15:0]  header0;
  logic [15:0]  header1;
  logic [255:0] mux_data;

  assign use_new = bus_kind == KIND_DATA && !bus_replay;
  assign use_replay = bus_replay && !frame_cancel;
  assign kind_now = bus_replay ? (frame_cancel ? KIND_IDLE : KIND_DATA) : bus_kind;
  assign credit_now = local_credit_count[5 * credit_class +: 5];
  assign header0 = {6'd0, (use_new || use_replay) ? frame_seq : 8'd0, kind_now};
  assign header1 = (kind_now == KIND_INIT) ? 16'd0 : {credit_now, credit_class, local_nak, local_ack};

  always_comb begin
    mux_data = ({256{use_new}} & bus_data) | ({256{use_replay}} & replay_data);
    if (bus_beat == 3'd0 && kind_now == KIND_INIT) begin
      mux_data[39:16] = init_info_q;
    end
    if (bus_beat == 3'd0 && kind_now == KIND_MODE) begin
      mux_data[23:16] = mode_info_q;
    end
    if (bus_framed) begin
      if (bus_beat == 3'd0) begin
        mux_data[15:0] = header0;
      end
      if (bus_beat == 3'd4) begin
        mux_data[15:0] = header1;
      end
      if (bus_beat[1:0] == 2'd3) begin
        mux_data[255:240] = 16'd0;
      end
    end
  end

  // H1 credit rotation and the values last sent
  logic       header1_sent;
  logic [7:0] sent_ack;
  logic [4:0] sent_count [4];
  logic       count_changed;

  assign header1_sent = bus_valid && bus_framed && bus_beat == 3'd4 && kind_now != KIND_INIT;

  logic       other_count_changed;

  always_comb begin
    count_changed = 1'b0;
    other_count_changed = 1'b0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (local_credit_count[5 * class_index +: 5] != sent_count[class_index]) begin
        count_changed = 1'b1;
        if (2'(class_index) != credit_class) begin
          other_count_changed = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      nak_sent <= 1'b0;
    end
    else begin
      nak_sent <= header1_sent && local_nak;
    end
  end

  // opened on every H1 beat, a superset of header1_sent, so that the enable is one gate from the registers
  logic sent_clock;

  clock_gate u_sent_gate (
    .clk        (clk),
    .enable     ((bus_valid && bus_beat == 3'd4) || reset || link_clear),
    .test_enable(scan_en),
    .gated_clk  (sent_clock)
  );

  always_ff @(posedge sent_clock) begin
    if (reset || link_clear) begin
      credit_class <= 2'd0;
      sent_ack <= 8'hFF;
      sent_count[0] <= 5'd0;
      sent_count[1] <= 5'd0;
      sent_count[2] <= 5'd0;
      sent_count[3] <= 5'd0;
    end
    else if (header1_sent) begin
      sent_ack <= local_ack;
      sent_count[credit_class] <= credit_now;
      credit_class <= (credit_class == 2'(NUM_CLASSES - 1)) ? 2'd0 : credit_class + 2'd1;
    end
  end

  // idle flit timers
  logic [4:0] wait_count;
  logic [6:0] quiet_count;
  logic       change_waiting;
  logic       header1_clears;

  // The values last sent, and local_nak, follow an H1 a cycle or two late. An H1 that carries every
  // change ends the wait in its own cycle, and a NAK that has left no longer counts as waiting
  assign change_waiting = (local_nak && !nak_sent) || local_ack != sent_ack || count_changed;
  assign header1_clears = header1_sent && !other_count_changed;

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      wait_count <= 5'd0;
      quiet_count <= 7'd0;
      idle_due <= 1'b0;
    end
    else begin
      if (!change_waiting || header1_clears) begin
        wait_count <= 5'd0;
      end
      else if (wait_count != 5'(IDLE_WAIT)) begin
        wait_count <= wait_count + 5'd1;
      end

      if (bus_valid && bus_beat == 3'd0) begin
        quiet_count <= 7'd0;
      end
      else if (quiet_count != 7'(IDLE_KEEPALIVE)) begin
        quiet_count <= quiet_count + 7'd1;
      end

      idle_due <= link_active && mode != MODE_RAW && ((wait_count == 5'(IDLE_WAIT) && change_waiting && !header1_clears) || quiet_count == 7'(IDLE_KEEPALIVE));
    end
  end

  // partial CRC of each beat
  logic         partial_valid;
  logic [2:0]   partial_beat;
  logic [1:0]   partial_kind;
  logic         partial_framed;
  logic [255:0] partial_data;
  logic [15:0]  partial_crc;

  logic [15:0]  mux_crc;
  logic         partial_clock;

  for (genvar bit_out = 0; bit_out < 16; bit_out++) begin : gen_partial
    assign mux_crc[bit_out] = ^(mux_data & BEAT_MASKS[bit_out]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end
    else begin
      partial_valid <= bus_valid && !(link_squash && link_beat >= 3'd1);
    end
  end

  clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (bus_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    if (reset) begin
      partial_beat <= 3'd0;
      partial_kind <= KIND_DATA;
      partial_framed <= 1'b0;
    end
    else begin
      partial_beat <= bus_beat;
      partial_kind <= kind_now;
      partial_framed <= bus_framed;
    end
    partial_data <= mux_data;
    partial_crc <= mux_crc;
  end

  // running CRC per half and insertion
  logic [15:0] crc_running;
  logic [15:0] crc_seed;
  logic [15:0] crc_full;
  logic [15:0] crc_half;
  logic [2:0]  out_beat;
  logic [1:0]  out_kind;
  logic        out_held;

  assign crc_seed = (partial_beat[1:0] == 2'd0) ? CRC_INIT : crc_running;

  // the CRC slots were zero in the partial sum, so undo their sixteen bit steps
  for (genvar bit_out = 0; bit_out < 16; bit_out++) begin : gen_running
    assign crc_full[bit_out] = ^(crc_seed & SHIFT_MASKS[bit_out]) ^ partial_crc[bit_out];
    assign crc_half[bit_out] = ^(crc_full & UNSHIFT_MASKS[bit_out]);
  end

  logic out_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_held <= 1'b0;
      out_start <= 1'b0;
      init_sent <= 1'b0;
      mode_sent <= 1'b0;
    end
    else begin
      out_held <= partial_valid && !(link_squash && link_beat >= 3'd2);
      out_start <= partial_valid && partial_beat == 3'd0;
      init_sent <= out_held && out_beat == 3'd7 && out_kind == KIND_INIT;
      mode_sent <= out_held && out_beat == 3'd7 && out_kind == KIND_MODE;
    end
  end

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (partial_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (reset) begin
      crc_running <= 16'd0;
      out_beat <= 3'd0;
      out_kind <= KIND_DATA;
    end
    else begin
      crc_running <= crc_full;
      out_beat <= partial_beat;
      out_kind <= partial_kind;
    end
    out_data <= partial_data;
    if (partial_framed && partial_beat[1:0] == 2'd3) begin
      out_data[255:240] <= crc_half;
    end
  end

  // the first beat of a squashed flit may already sit in the output register
  assign out_valid = out_held && !(link_squash && link_beat == 3'd3);

  // no data beat on its way to the PHY
  assign framer_idle = !(bus_valid && bus_kind == KIND_DATA) && !(partial_valid && partial_kind == KIND_DATA) && !(out_held && out_kind == KIND_DATA);

endmodule
