module rx_unpacker
  import d2d_pkg::*;
#(
  parameter int NUM_CLASSES = 3
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            link_clear,
  input  logic [1:0]      mode,

  input  logic            beat_valid,
  input  logic [2:0]      beat_index,
  input  logic [255:0]    beat_data,
  input  logic            beat_stream,
  input  logic            beat_half_end,
  input  logic            beat_accept,
  input  logic            beat_held,

  input  logic [3:0][5:0] delivered_count,

  output logic [3:0]      write_enable,
  output logic [255:0]    write_data,
  output logic [3:0]      c_write_enable,
  output logic [31:0]     c_write_data,
  output logic [3:0]      flit_end,
  output logic            ready_valid,
  output logic [1:0]      ready_class,
  output logic            half_commit,
  output logic            half_restore,
  output logic [3:0][1:0] half_completions,
  output logic            rx_queue_drop
);

  localparam int SHORT_CAPACITY = QUEUE_BEATS / 3;
  localparam int LONG_CAPACITY = QUEUE_BEATS / 8;

  localparam logic [1:0] KEEP = 2'd0;
  localparam logic [1:0] MERGE = 2'd1;
  localparam logic [1:0] ROTATED = 2'd2;
  localparam logic [1:0] ROTATED_BY_4 = 2'd3;

  logic short_flits;
  logic retry_long;
  logic [3:0] class_present;

  assign short_flits = mode == MODE_RETRY_68;
  assign retry_long = mode == MODE_RETRY_256;

  for (genvar c = 0; c < 4; c++) begin : gen_present
    assign class_present[c] = c < NUM_CLASSES;
  end

  // register 4: bus register at the north end of the block height
  logic [2:0]   index_4;
  logic [255:0] data_4;
  logic         stream_4;
  logic         half_end_4;
  logic         accept_4;
  logic         held_4;

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      stream_4 <= 1'b0;
      half_end_4 <= 1'b0;
      accept_4 <= 1'b0;
      held_4 <= 1'b0;
    end
    else begin
      stream_4 <= beat_valid && beat_stream;
      half_end_4 <= beat_valid && beat_stream && beat_half_end;
      accept_4 <= beat_accept;
      held_4 <= beat_held;
    end
    index_4 <= beat_index;
  end

  logic data_4_clk;

  clock_gate u_data_4_gate (
    .clk        (clk),
    .enable     (beat_valid && beat_stream),
    .test_enable(scan_en),
    .gated_clk  (data_4_clk)
  );

  always_ff @(posedge data_4_clk) begin
    data_4 <= beat_data;
  end

  // stream state, with its copy as it stood after the last accepted half
  logic [6:0]      flit_bytes;
  logic [1:0]      flit_class;
  logic            flit_drop;
  logic            flit_ready;
  logic [3:0][5:0] allocated;
  logic [6:0]      saved_bytes;
  logic [1:0]      saved_class;
  logic            saved_drop;
  logic [3:0][5:0] saved_allocated;

  // room for one more flit of the mode in each class
  logic [3:0] room;

  for (genvar c = 0; c < 4; c++) begin : gen_room
    logic [5:0] occupancy;
    assign occupancy = allocated[c] - delivered_count[c];
    assign room[c] = short_flits ? occupancy < 6'(SHORT_CAPACITY) : occupancy < 6'(LONG_CAPACITY);
  end

  // payload lanes of the beat
  logic       opens_half;
  logic       closes_half;
  logic [1:0] payload_start;
  logic [6:0] payload_size;
  logic [7:0] next_size;
  logic [7:0] after_next_size;
  logic       next_in_flit;
  logic       after_next_in_flit;

  assign opens_half = index_4 == 3'd0 || index_4 == 3'd4;
  assign closes_half = index_4 == 3'd3 || index_4 == 3'd7;
  assign payload_start = opens_half ? 2'd2 : 2'd0;
  assign payload_size = (opens_half || closes_half) ? 7'd30 : 7'd32;
  assign next_size = (index_4 == 3'd2 || index_4 == 3'd3 || index_4 == 3'd6) ? 8'd30 : 8'd32;
  assign after_next_size = (index_4 == 3'd1 || index_4 == 3'd2 || index_4 == 3'd5) ? 8'd30 : 8'd32;
  assign next_in_flit = index_4 != 3'd7;
  assign after_next_in_flit = index_4 < 3'd6;

  // align: rotate the beat so that each byte of the current flit sits at its north lane
  logic [4:0]   rotate_amount;
  logic [255:0] rotated;

  assign rotate_amount = flit_bytes[4:0] - 5'(payload_start);

  rx_byte_rotate u_rotate (
    .data   (data_4),
    .amount (rotate_amount),
    .rotated(rotated)
  );

  // parse of the 68-byte stream
  // A flit that ends in this beat leaves the next header at rotated lanes 4 and 5, and a
  // header at a flit boundary at the payload start lands on lanes 0 and 1.
  logic [15:0] header_here;
  logic [15:0] header_after;
  logic        in_flit;
  logic [6:0]  remaining;
  logic        flit_goes_on;
  logic        flit_ends;
  logic [6:0]  leftover;
  logic        start_here;
  logic        start_after;
  logic [1:0]  header_class;
  logic        header_drop;
  logic [6:0]  bytes_after;
  logic        complete_regular;
  logic        complete_third;
  logic [1:0]  beat_class;
  logic        beat_drop;
  logic [1:0]  partial_select;

  assign header_here = rotated[15:0];
  assign header_after = rotated[47:32];
  assign in_flit = flit_bytes != 7'd0;
  assign remaining = 7'd68 - flit_bytes;
  assign flit_goes_on = in_flit && remaining > payload_size;
  assign flit_ends = in_flit && remaining <= payload_size;
  assign leftover = payload_size - remaining;
  assign start_here = !in_flit && header_here != PAD_MARKER;
  assign start_after = flit_ends && leftover >= 7'd2 && header_after != PAD_MARKER;
  assign bytes_after = flit_bytes + payload_size;

  // the class of a 256-byte flit is in byte 2, that of a 68-byte flit in its byte 0
  always_comb begin
    if (!short_flits) begin
      header_class = data_4[17:16];
    end
    else if (start_here) begin
      header_class = header_here[1:0];
    end
    else begin
      header_class = header_after[1:0];
    end
  end

  assign header_drop = !class_present[header_class] || !room[header_class];
  assign complete_regular = (flit_goes_on && flit_bytes < 7'd32 && bytes_after >= 7'd32) || (start_here && payload_size == 7'd32) || (in_flit && flit_bytes < 7'd64 && (flit_ends || bytes_after >= 7'd64));
  assign complete_third = flit_ends;
  assign beat_class = in_flit ? flit_class : header_class;
  assign beat_drop = short_flits ? (in_flit ? flit_drop : header_drop) : (index_4 == 3'd0 ? header_drop : flit_drop);

  always_comb begin
    if (start_after) begin
      partial_select = ROTATED_BY_4;
    end
    else if (flit_ends) begin
      partial_select = KEEP;
    end
    else if (complete_regular) begin
      partial_select = ROTATED;
    end
    else if (flit_goes_on || start_here) begin
      partial_select = MERGE;
    end
    else begin
      partial_select = KEEP;
    end
  end

  // a 68-byte flit may start north once its later beats and the verdict on its last half
  // are sure to arrive in time for consecutive beats
  logic [7:0] ready_bytes;
  logic [7:0] bytes_next;
  logic [7:0] bytes_next_two;
  logic       second_in_time;
  logic       third_in_time;
  logic       last_in_next_half;
  logic       short_ready;
  logic       long_ready;
  logic       ready_now;
  logic       rejected_now;

  always_comb begin
    if (flit_ends) begin
      ready_bytes = 8'd68;
    end
    else if (flit_goes_on || start_here) begin
      ready_bytes = 8'(bytes_after);
    end
    else begin
      ready_bytes = 8'd0;
    end
  end

  assign bytes_next = ready_bytes + next_size;
  assign bytes_next_two = bytes_next + after_next_size;
  assign second_in_time = ready_bytes >= 8'd64 || (next_in_flit && bytes_next >= 8'd64);
  assign third_in_time = ready_bytes >= 8'd68 || (next_in_flit && bytes_next >= 8'd68) || (after_next_in_flit && bytes_next_two >= 8'd68);
  assign last_in_next_half = ready_bytes < 8'd68 && (index_4 == 3'd3 || (index_4 == 3'd2 && bytes_next < 8'd68));
  assign rejected_now = half_end_4 && !accept_4;
  assign short_ready = (in_flit || start_here) && ready_bytes >= 8'd32 && second_in_time && third_in_time && !last_in_next_half && !beat_drop && !(in_flit && flit_ready);
  assign long_ready = !beat_drop && !(index_4 != 3'd0 && flit_ready);
  // a held raw flit starts north only once it is accepted whole
  assign ready_now = stream_4 && !rejected_now && (held_4 ? index_4 == 3'd7 && !beat_drop : short_flits ? short_ready : long_ready);

  // next stream state
  logic [6:0]      flit_bytes_next;
  logic [1:0]      flit_class_next;
  logic            flit_drop_next;
  logic            flit_ready_next;
  logic            flit_starts;
  logic [3:0][5:0] allocated_next;

  always_comb begin
    if (!short_flits) begin
      flit_starts = index_4 == 3'd0;
      flit_bytes_next = index_4 == 3'd7 ? 7'd0 : 7'd1;
      flit_ready_next = index_4 != 3'd7 && (ready_now || (index_4 != 3'd0 && flit_ready));
    end
    else if (start_here) begin
      flit_starts = 1'b1;
      flit_bytes_next = payload_size;
      flit_ready_next = ready_now;
    end
    else if (start_after) begin
      flit_starts = 1'b1;
      flit_bytes_next = leftover;
      flit_ready_next = 1'b0;
    end
    else if (flit_goes_on) begin
      flit_starts = 1'b0;
      flit_bytes_next = bytes_after;
      flit_ready_next = flit_ready || ready_now;
    end
    else begin
      flit_starts = 1'b0;
      flit_bytes_next = 7'd0;
      flit_ready_next = 1'b0;
    end
  end

  assign flit_class_next = flit_starts ? header_class : flit_class;
  assign flit_drop_next = flit_starts ? header_drop : flit_drop;

  for (genvar c = 0; c < 4; c++) begin : gen_allocate
    assign allocated_next[c] = allocated[c] + 6'(flit_starts && !header_drop && header_class == c);
  end

  // The live state moves with each streamed beat and the saved copy with each accepted half.
  // half_end_4 is only ever set together with stream_4.
  logic [3:0][5:0] restart_allocated;
  logic            live_clk;
  logic            saved_clk;

  for (genvar c = 0; c < 4; c++) begin : gen_restart
    assign restart_allocated[c] = saved_allocated[c] - 6'(saved_bytes != 7'd0 && !saved_drop && saved_class == 2'(c));
  end

  clock_gate u_live_gate (
    .clk        (clk),
    .enable     (reset || link_clear || stream_4),
    .test_enable(scan_en),
    .gated_clk  (live_clk)
  );

  clock_gate u_saved_gate (
    .clk        (clk),
    .enable     (reset || link_clear || (half_end_4 && accept_4)),
    .test_enable(scan_en),
    .gated_clk  (saved_clk)
  );

  always_ff @(posedge live_clk) begin
    if (reset) begin
      flit_bytes <= 7'd0;
      flit_ready <= 1'b0;
      allocated <= '0;
    end
    else if (link_clear) begin
      // drop the partial flit, keep the flits of accepted halves
      flit_bytes <= 7'd0;
      flit_ready <= 1'b0;
      allocated <= restart_allocated;
    end
    else if (rejected_now) begin
      flit_bytes <= saved_bytes;
      flit_ready <= 1'b0;
      allocated <= saved_allocated;
    end
    else begin
      flit_bytes <= flit_bytes_next;
      flit_ready <= flit_ready_next;
      allocated <= allocated_next;
    end
  end

  always_ff @(posedge saved_clk) begin
    if (reset) begin
      saved_bytes <= 7'd0;
      saved_allocated <= '0;
    end
    else if (link_clear) begin
      saved_bytes <= 7'd0;
      saved_allocated <= restart_allocated;
    end
    else begin
      saved_bytes <= flit_bytes_next;
      saved_allocated <= allocated_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rejected_now) begin
      flit_class <= saved_class;
      flit_drop <= saved_drop;
    end
    else if (stream_4) begin
      flit_class <= flit_class_next;
      flit_drop <= flit_drop_next;
      if (half_end_4) begin
        saved_class <= flit_class_next;
        saved_drop <= flit_drop_next;
      end
    end
  end

  // retry-256 delivers the link bytes as 0
  logic [255:0] long_beat;

  always_comb begin
    long_beat = data_4;
    if (retry_long && opens_half) begin
      long_beat[15:0] = 16'd0;
    end
    if (retry_long && closes_half) begin
      long_beat[255:240] = 16'd0;
    end
  end

  // register 5: aligned beat and what it completes
  logic         stream_5;
  logic         half_end_5;
  logic         accept_5;
  logic [255:0] data_5;
  logic [4:0]   mask_5;
  logic         regular_5;
  logic         third_5;
  logic         third_merged_5;
  logic         end_5;
  logic         dropped_end_5;
  logic [1:0]   class_5;
  logic [1:0]   select_5;
  logic         ready_5;
  logic [1:0]   ready_class_5;

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      stream_5 <= 1'b0;
      half_end_5 <= 1'b0;
      ready_5 <= 1'b0;
    end
    else begin
      stream_5 <= stream_4;
      half_end_5 <= half_end_4;
      ready_5 <= ready_now;
    end
  end

  // the rest of register 5 is read only together with stream_5
  logic stage_5_clk;

  clock_gate u_stage_5_gate (
    .clk        (clk),
    .enable     (stream_4),
    .test_enable(scan_en),
    .gated_clk  (stage_5_clk)
  );

  always_ff @(posedge stage_5_clk) begin
    accept_5 <= accept_4;
    data_5 <= short_flits ? rotated : long_beat;
    mask_5 <= (short_flits && in_flit) ? flit_bytes[4:0] : 5'd0;
    regular_5 <= short_flits ? complete_regular && !beat_drop : !beat_drop;
    third_5 <= short_flits && complete_third && !beat_drop;
    third_merged_5 <= flit_bytes >= 7'd64;
    end_5 <= (short_flits ? complete_third : index_4 == 3'd7) && !beat_drop;
    dropped_end_5 <= (short_flits ? complete_third : index_4 == 3'd7) && beat_drop;
    class_5 <= short_flits ? beat_class : (index_4 == 3'd0 ? header_class : flit_class);
    select_5 <= short_flits ? partial_select : KEEP;
  end

  always_ff @(posedge clk) begin
    ready_class_5 <= short_flits ? (in_flit ? flit_class : header_class) : (index_4 == 3'd0 ? header_class : flit_class);
  end

  // extract: merge with the partial north beat
  logic [255:0] partial;
  logic [255:0] saved_partial;
  logic [255:0] merged;
  logic [255:0] partial_next;
  logic         rejected_5;

  for (genvar lane = 0; lane < 32; lane++) begin : gen_merge
    assign merged[8 * lane +: 8] = lane < mask_5 ? partial[8 * lane +: 8] : data_5[8 * lane +: 8];
  end

  always_comb begin
    case (select_5)
      MERGE: partial_next = merged;
      ROTATED: partial_next = data_5;
      ROTATED_BY_4: partial_next = {data_5[31:0], data_5[255:32]};
      default: partial_next = partial;
    endcase
  end

  assign rejected_5 = stream_5 && half_end_5 && !accept_5;

  logic partial_clk;

  clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (stream_5),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (rejected_5) begin
      partial <= saved_partial;
    end
    else begin
      partial <= partial_next;
    end
  end

  // register 6: writes into the class queues
  logic [3:0][1:0] completions;
  logic [1:0]      dropped_in_half;
  logic [2:0]      drops_pending;
  logic [3:0][1:0] completions_next;
  logic [1:0]      dropped_next;

  for (genvar c = 0; c < 4; c++) begin : gen_completions
    assign completions_next[c] = completions[c] + 2'(end_5 && class_5 == c);
  end

  assign dropped_next = dropped_in_half + 2'(dropped_end_5);

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      write_enable <= 4'd0;
      c_write_enable <= 4'd0;
      ready_valid <= 1'b0;
      flit_end <= 4'd0;
      half_commit <= 1'b0;
      half_restore <= 1'b0;
    end
    else begin
      for (int c = 0; c < 4; c++) begin
        write_enable[c] <= stream_5 && regular_5 && class_5 == 2'(c);
        c_write_enable[c] <= stream_5 && third_5 && class_5 == 2'(c);
        flit_end[c] <= stream_5 && end_5 && class_5 == 2'(c);
      end
      half_commit <= stream_5 && half_end_5 && accept_5;
      half_restore <= rejected_5;
      ready_valid <= ready_5;
    end
    ready_class <= ready_class_5;
  end

  // flits completed and dropped in the current half
  logic count_clk;

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (reset || link_clear || stream_5),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset || link_clear || half_end_5) begin
      completions <= '0;
      dropped_in_half <= 2'd0;
    end
    else begin
      completions <= completions_next;
      dropped_in_half <= dropped_next;
    end
  end

  // queue write data, loaded only for a write
  logic write_data_clk;
  logic c_write_data_clk;

  clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (stream_5 && regular_5),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  clock_gate u_c_write_data_gate (
    .clk        (clk),
    .enable     (stream_5 && third_5),
    .test_enable(scan_en),
    .gated_clk  (c_write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= merged;
  end

  always_ff @(posedge c_write_data_clk) begin
    c_write_data <= third_merged_5 ? merged[31:0] : data_5[31:0];
  end

  // copies taken at each accepted half
  logic accepted_clk;

  clock_gate u_accepted_gate (
    .clk        (clk),
    .enable     (stream_5 && half_end_5 && accept_5),
    .test_enable(scan_en),
    .gated_clk  (accepted_clk)
  );

  always_ff @(posedge accepted_clk) begin
    saved_partial <= partial_next;
    half_completions <= completions_next;
  end

  // a dropped flit is counted once the half that ends it is accepted
  always_ff @(posedge clk) begin
    if (reset) begin
      drops_pending <= 3'd0;
      rx_queue_drop <= 1'b0;
    end
    else begin
      drops_pending <= drops_pending + 3'(stream_5 && half_end_5 && accept_5 ? dropped_next : 2'd0) - 3'(drops_pending != 3'd0);
      rx_queue_drop <= drops_pending != 3'd0;
    end
  end

endmodule
