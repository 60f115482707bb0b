module rx_checker
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_clear,
  input  logic [1:0]   mode,
  input  logic         link_active,
  input  logic         link_init,
  input  logic         receive_active,
  input  logic         nak_sent,

  input  logic [255:0] beat_data,
  input  logic         beat_valid,
  input  logic         beat_start,

  output logic         out_valid,
  output logic [2:0]   out_index,
  output logic [255:0] out_data,
  output logic         out_stream,
  output logic         out_half_end,
  output logic         out_accept,
  output logic         out_held,

  output logic         init_received,
  output logic [23:0]  init_received_info,
  output logic         mode_received,
  output logic [7:0]   mode_received_info,
  output logic         crc_error,
  output logic         seq_error,

  output logic         far_ack_valid,
  output logic [7:0]   far_ack,
  output logic         far_nak,
  output logic [1:0]   far_credit_class,
  output logic [4:0]   far_credit_count,
  output logic [7:0]   local_ack,
  output logic         local_nak
);

  logic raw_active;
  logic retry_active;

  assign raw_active = receive_active && mode == MODE_RAW;
  assign retry_active = receive_active && mode != MODE_RAW;

  // link flit framing
  // Once rx_start opens a link flit, every one of the next seven cycles is one of its beats.
  // A missing beat or an early rx_start marks that beat bad, so its half fails and later
  // stages always see eight consecutive beats.
  logic       in_flit;
  logic [2:0] next_index;
  logic       beat_taken;
  logic [2:0] beat_index;
  logic       beat_bad;

  assign beat_taken = in_flit || (beat_valid && beat_start);
  assign beat_index = in_flit ? next_index : 3'd0;
  assign beat_bad = in_flit && (!beat_valid || beat_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flit <= 1'b0;
      next_index <= 3'd0;
    end
    else if (beat_taken) begin
      in_flit <= beat_index != 3'd7;
      next_index <= beat_index + 3'd1;
    end
  end

  // register 2: running CRC of the half and the beat
  // The CRC is linear, so each output bit is a balanced XOR of masked data and seed bits. The
  // masks come from the serial definition at elaboration.
  function automatic logic [15:0][255:0] data_masks();
    logic [15:0] column;
    for (int position = 0; position < 256; position++) begin
      column = crc16_bytes(16'h0000, 256'(1) << position, 32);
      for (int bit_out = 0; bit_out < 16; bit_out++) begin
        data_masks[bit_out][position] = column[bit_out];
      end
    end
  endfunction

  function automatic logic [15:0][15:0] seed_masks();
    logic [15:0] column;
    for (int position = 0; position < 16; position++) begin
      column = crc16_bytes(16'(1) << position, 256'd0, 32);
      for (int bit_out = 0; bit_out < 16; bit_out++) begin
        seed_masks[bit_out][position] = column[bit_out];
      end
    end
  endfunction

  localparam logic [15:0][255:0] DATA_MASKS = data_masks();
  localparam logic [15:0][15:0] SEED_MASKS = seed_masks();

  logic [15:0]  crc_seed;
  logic [255:0] crc_data;
  logic [15:0]  crc_beat;
  logic         half_opens;
  logic         half_closes;

  assign half_opens = beat_index == 3'd0 || beat_index == 3'd4;
  assign half_closes = beat_index == 3'd3 || beat_index == 3'd7;

  logic         valid_2;
  logic [2:0]   index_2;
  logic [255:0] data_2;
  logic [15:0]  crc_2;
  logic         half_bad_2;

  // The stored CRC is taken high byte first, so a good half leaves a remainder of zero.
  assign crc_seed = half_opens ? CRC_INIT : crc_2;
  assign crc_data = half_closes ? {beat_data[247:240], beat_data[255:248], beat_data[239:0]} : beat_data;

  for (genvar bit_out = 0; bit_out < 16; bit_out++) begin : gen_crc
    assign crc_beat[bit_out] = ^(crc_data & DATA_MASKS[bit_out]) ^ ^(crc_seed & SEED_MASKS[bit_out]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end
    else begin
      valid_2 <= beat_taken;
    end
    index_2 <= beat_index;
    half_bad_2 <= beat_bad || (!half_opens && half_bad_2);
  end

  // beat and running CRC of a taken beat
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_taken),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    // a missing beat carries zero payload
    data_2 <= beat_bad ? '0 : beat_data;
    crc_2 <= crc_beat;
  end

  // register 3: CRC compare, header decode and sequence check
  logic [7:0] expected;
  logic       resume_half;
  logic [1:0] kind_3;
  logic [7:0] sequence_3;
  logic [23:0] info_3;
  logic [15:0] second_header_3;
  logic       first_stream;
  logic       second_stream;
  logic       first_ok;
  logic       first_pass;

  logic       crc_pass;
  logic [1:0] kind_now;
  logic [7:0] sequence_now;
  logic [7:0] sequence_ahead;
  logic       open_first;
  logic       open_second;
  logic       close_first;
  logic       close_second;
  logic       first_candidate;
  logic       second_candidate;
  logic       stream_now;
  logic       accept_now;
  logic       first_half_ok;
  logic       in_order;
  logic       nak_request;
  logic       link_flit_good;
  logic       control_good;
  logic       raw_stream;
  logic       raw_window;
  logic       raw_init;
  logic       raw_start;
  logic       raw_held;
  logic       init_recent;

  assign crc_pass = crc_2 == 16'h0000 && !half_bad_2;
  assign open_first = valid_2 && index_2 == 3'd0;
  assign open_second = valid_2 && index_2 == 3'd4;
  assign close_first = valid_2 && index_2 == 3'd3;
  assign close_second = valid_2 && index_2 == 3'd7;

  // the kind and sequence number come from H0, held from beat 0 for the later beats
  assign kind_now = open_first ? data_2[1:0] : kind_3;
  assign sequence_now = open_first ? data_2[9:2] : sequence_3;
  assign sequence_ahead = sequence_now - expected;

  assign first_candidate = retry_active && kind_now == KIND_DATA && sequence_now == expected && !resume_half;
  assign second_candidate = retry_active && first_ok;
  // a first half counts only if it was streamed, or was accepted before a replay, so a flit
  // whose first half arrived before the receive side became active is never completed by its second
  assign first_half_ok = retry_active && (first_stream || resume_half) && crc_pass && kind_3 == KIND_DATA && sequence_3 == expected;

  // An init flit taken in init makes the receive side active two cycles later at the earliest, so a
  // raw flit that opens within those two cycles streams held and is judged by the state at its end.
  // An init flit of another mode can be adopted, which changes the mode a cycle later, so the flit
  // right behind it streams only if that init flit is in raw mode too
  assign raw_start = raw_active || (mode == MODE_RAW && link_init && ((init_received && init_received_info[1:0] == MODE_RAW) || init_recent));
  assign raw_held = mode == MODE_RAW && raw_window;

  always_comb begin
    if (mode == MODE_RAW) begin
      stream_now = valid_2 && (open_first ? raw_start : raw_stream);
    end
    else if (open_first) begin
      stream_now = first_candidate;
    end
    else if (open_second) begin
      stream_now = second_candidate;
    end
    else if (index_2 < 3'd4) begin
      stream_now = valid_2 && first_stream;
    end
    else begin
      stream_now = valid_2 && second_stream;
    end
  end

  // Right after an exchange in raw mode, link flits that pass both CRCs with kind init are
  // still the far end's init flits. Each raw flit is held until both its CRCs are known,
  // and the first one that is not such an init flit ends the window.
  assign raw_init = close_second && crc_pass && first_pass && kind_3 == KIND_INIT;
  assign accept_now = (mode == MODE_RAW) ? raw_active && !(raw_window && raw_init) : crc_pass;
  assign in_order = close_second && second_stream && crc_pass && !raw_active;
  assign link_flit_good = close_second && crc_pass && first_pass && (!raw_active || raw_window);
  // init and mode flits hold their payload in the first half, so the retry modes act on it there
  assign control_good = (mode == MODE_RAW) ? link_flit_good : close_first && crc_pass;
  assign nak_request = retry_active && ((valid_2 && (index_2 == 3'd3 || index_2 == 3'd7) && !crc_pass) || (close_first && crc_pass && kind_3 == KIND_DATA && sequence_ahead != 8'd0 && !sequence_ahead[7]));

  // every change of the link state comes with a beat, a reset or a link clear
  logic state_clk;

  clock_gate u_state_gate (
    .clk        (clk),
    .enable     (reset || link_clear || valid_2),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset || link_clear) begin
      expected <= 8'd0;
      local_ack <= 8'hFF;
      resume_half <= 1'b0;
      first_stream <= 1'b0;
      second_stream <= 1'b0;
      first_ok <= 1'b0;
      first_pass <= 1'b0;
    end
    else begin
      if (open_first) begin
        first_stream <= first_candidate;
      end
      if (close_first) begin
        first_ok <= first_half_ok;
        first_pass <= crc_pass;
        if (first_stream && crc_pass) begin
          resume_half <= 1'b1;
        end
      end
      if (open_second) begin
        second_stream <= second_candidate;
      end
      if (in_order) begin
        expected <= expected + 8'd1;
        local_ack <= expected;
        resume_half <= 1'b0;
      end
    end
  end

  // a raw flit streams from its first beat, never from the middle
  always_ff @(posedge clk) begin
    if (reset || link_clear || !(link_init || link_active)) begin
      raw_stream <= 1'b0;
    end
    else if (open_first) begin
      raw_stream <= raw_start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !receive_active) begin
      raw_window <= 1'b1;
    end
    else if (raw_active && close_second && raw_stream && !raw_init) begin
      raw_window <= 1'b0;
    end
  end

  // link headers
  logic first_header_clk;
  logic second_header_clk;

  clock_gate u_first_header_gate (
    .clk        (clk),
    .enable     (open_first),
    .test_enable(scan_en),
    .gated_clk  (first_header_clk)
  );

  clock_gate u_second_header_gate (
    .clk        (clk),
    .enable     (open_second),
    .test_enable(scan_en),
    .gated_clk  (second_header_clk)
  );

  always_ff @(posedge first_header_clk) begin
    kind_3 <= data_2[1:0];
    sequence_3 <= data_2[9:2];
    info_3 <= data_2[39:16];
  end

  always_ff @(posedge second_header_clk) begin
    second_header_3 <= data_2[15:0];
  end

  // beats to the unpacker
  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      out_valid <= 1'b0;
      out_stream <= 1'b0;
      out_half_end <= 1'b0;
      out_accept <= 1'b0;
      out_held <= 1'b0;
    end
    else begin
      out_valid <= valid_2;
      out_stream <= stream_now;
      out_half_end <= valid_2 && (index_2 == 3'd7 || (index_2 == 3'd3 && !raw_held));
      out_accept <= accept_now;
      out_held <= raw_held;
    end
    out_index <= index_2;
  end

  logic out_data_clk;

  clock_gate u_out_data_gate (
    .clk        (clk),
    .enable     (valid_2),
    .test_enable(scan_en),
    .gated_clk  (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_data <= data_2;
  end

  // flits for the link controller and the far end's fields for the transmitter
  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      init_received <= 1'b0;
      init_recent <= 1'b0;
      mode_received <= 1'b0;
      far_ack_valid <= 1'b0;
      crc_error <= 1'b0;
      seq_error <= 1'b0;
    end
    else begin
      init_received <= control_good && kind_3 == KIND_INIT;
      init_recent <= init_received;
      mode_received <= control_good && retry_active && kind_3 == KIND_MODE;
      far_ack_valid <= link_flit_good && retry_active && kind_3 != KIND_INIT;
      crc_error <= valid_2 && (index_2 == 3'd3 || index_2 == 3'd7) && !crc_pass && !raw_active && (link_active || link_init);
      seq_error <= retry_active && close_first && crc_pass && kind_3 == KIND_DATA && sequence_ahead != 8'd0 && !sequence_ahead[7];
    end
  end

  // The received fields load only at the end of a half, but their conditions wait for the CRC
  // compare, too late for a gate enable. The gate opens on the last beat of either half, and the
  // conditions stay inside.
  logic fields_clk;

  clock_gate u_fields_gate (
    .clk        (clk),
    .enable     (valid_2 && index_2[1:0] == 2'd3),
    .test_enable(scan_en),
    .gated_clk  (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (control_good) begin
      init_received_info <= info_3;
      mode_received_info <= info_3[7:0];
    end
    if (link_flit_good) begin
      far_ack <= second_header_3[7:0];
      far_nak <= second_header_3[8];
      far_credit_class <= second_header_3[10:9];
      far_credit_count <= second_header_3[15:11];
    end
  end

  // NAK, sent once per episode and again after 128 cycles without an in-order flit
  logic       nak_episode;
  logic [6:0] nak_timer;

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      nak_episode <= 1'b0;
      local_nak <= 1'b0;
      nak_timer <= 7'd0;
    end
    else if (in_order) begin
      nak_episode <= 1'b0;
      local_nak <= 1'b0;
    end
    else if (nak_request && !nak_episode) begin
      nak_episode <= 1'b1;
      local_nak <= 1'b1;
      nak_timer <= 7'd0;
    end
    else if (nak_episode) begin
      nak_timer <= nak_sent ? 7'd0 : nak_timer + 7'd1;
      if (nak_sent) begin
        local_nak <= 1'b0;
      end
      else if (nak_timer == 7'd127) begin
        local_nak <= 1'b1;
      end
    end
    else if (nak_sent) begin
      local_nak <= 1'b0;
    end
  end

endmodule
