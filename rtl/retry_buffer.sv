module retry_buffer
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_active,
  input  logic         link_clear,

  // slot starts from tx_packer
  input  logic         link_valid,
  input  logic [2:0]   link_beat,
  input  logic [1:0]   link_kind,
  input  logic         link_replay,
  input  logic         link_framed,

  // new data beats from tx_framer
  input  logic         store_valid,
  input  logic [2:0]   store_beat,
  input  logic [255:0] store_data,

  // acknowledgements from the receive side
  input  logic         far_ack_valid,
  input  logic [7:0]   far_ack,
  input  logic         far_nak,

  output logic [255:0] replay_data,
  output logic [7:0]   frame_seq,
  output logic         frame_cancel,
  output logic         window_full,
  output logic         replay_active,
  output logic         retry_empty,
  output logic         replay_started
);

  logic [7:0] seq_next;
  logic [7:0] seq_oldest;
  logic [7:0] replay_pointer;
  logic       replay_on;
  logic [7:0] replay_timer;

  logic       new_start;
  logic       read_start;

  assign new_start = link_valid && link_beat == 3'd0 && !link_replay && link_kind == KIND_DATA && link_framed && link_active && !link_clear;
  assign read_start = link_valid && link_beat == 3'd0 && link_replay;

  // acknowledgements are registered here, since nothing waits on them within a cycle
  logic       ack_valid;
  logic [7:0] ack_value;
  logic       ack_nak;
  logic       ack_clock;

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      ack_valid <= 1'b0;
    end
    else begin
      ack_valid <= far_ack_valid;
    end
  end

  // the value and NAK are read only behind ack_valid
  clock_gate u_ack_gate (
    .clk        (clk),
    .enable     (far_ack_valid || reset || link_clear),
    .test_enable(scan_en),
    .gated_clk  (ack_clock)
  );

  always_ff @(posedge ack_clock) begin
    if (reset || link_clear) begin
      ack_value <= 8'd0;
      ack_nak <= 1'b0;
    end
    else begin
      ack_value <= far_ack;
      ack_nak <= far_nak;
    end
  end

  // acknowledgement window
  logic [5:0] outstanding;
  logic [7:0] ack_distance;
  logic       ack_in_range;
  logic       ack_frees;
  logic [7:0] oldest_after;
  logic [7:0] seq_next_after;
  logic [5:0] outstanding_after;
  logic [7:0] pointer_after;

  assign ack_distance = ack_value - seq_oldest + 8'd1;
  assign ack_in_range = ack_valid && ack_distance <= {2'd0, outstanding};
  assign ack_frees = ack_in_range && ack_distance != 8'd0;
  assign oldest_after = ack_in_range ? ack_value + 8'd1 : seq_oldest;
  assign seq_next_after = seq_next + {7'd0, new_start};
  assign outstanding_after = outstanding - (ack_in_range ? ack_distance[5:0] : 6'd0) + {5'd0, new_start};

  // a replay skips flits that an acknowledgement freed before their turn
  assign pointer_after = (ack_frees && ack_distance > replay_pointer - seq_oldest) ? oldest_after : replay_pointer;

  logic replay_valid;
  logic nak_replay;
  logic timer_replay;

  assign replay_valid = replay_on && pointer_after != seq_next && link_active;
  assign nak_replay = ack_in_range && ack_nak && oldest_after != seq_next_after;
  assign timer_replay = replay_timer == 8'(REPLAY_TIMEOUT - 1) && outstanding != 6'd0 && !ack_frees && !nak_replay;

  // the window holds, and the timer is already 0, while no flit is outstanding, no replay runs and
  // neither a link beat nor an acknowledgement arrives
  logic window_clock;

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (reset || link_clear || link_valid || ack_valid || replay_on || replay_started || outstanding != 6'd0),
    .test_enable(scan_en),
    .gated_clk  (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (reset || link_clear) begin
      seq_next <= 8'd0;
      seq_oldest <= 8'd0;
      replay_pointer <= 8'd0;
      replay_on <= 1'b0;
      replay_timer <= 8'd0;
      frame_seq <= 8'd0;
      frame_cancel <= 1'b0;
      outstanding <= 6'd0;
      replay_started <= 1'b0;
    end
    else begin
      seq_next <= seq_next_after;
      seq_oldest <= oldest_after;

      if (nak_replay) begin
        replay_pointer <= ack_value + 8'd1;
        replay_on <= 1'b1;
      end
      else if (timer_replay) begin
        replay_pointer <= oldest_after;
        replay_on <= 1'b1;
      end
      else if (read_start && replay_valid) begin
        replay_pointer <= pointer_after + 8'd1;
        replay_on <= pointer_after + 8'd1 != seq_next_after;
      end
      else begin
        replay_pointer <= pointer_after;
        replay_on <= replay_on && pointer_after != seq_next_after;
      end

      // the timer restarts on every freed flit and every replay
      if (outstanding_after == 6'd0 || ack_frees || nak_replay || timer_replay) begin
        replay_timer <= 8'd0;
      end
      else begin
        replay_timer <= replay_timer + 8'd1;
      end

      // a replay slot whose flits were all freed meanwhile goes out as an idle flit
      if (new_start) begin
        frame_seq <= seq_next;
        frame_cancel <= 1'b0;
      end
      else if (read_start) begin
        frame_seq <= pointer_after;
        frame_cancel <= !replay_valid;
      end

      outstanding <= outstanding_after;
      replay_started <= nak_replay || timer_replay;
    end
  end

  assign replay_active = replay_on;
  assign window_full = outstanding >= 6'(WINDOW);
  assign retry_empty = outstanding == 6'd0;

  // SRAM access, 8 beats per slot
  logic       read_busy;
  logic [2:0] read_beat;
  logic [4:0] read_slot;
  logic       sram_read;
  logic [7:0] sram_address;

  assign sram_read = read_start || read_busy;

  always_comb begin
    if (store_valid) begin
      sram_address = {frame_seq[4:0], store_beat};
    end
    else if (read_start) begin
      sram_address = {pointer_after[4:0], 3'd0};
    end
    else begin
      sram_address = {read_slot, read_beat};
    end
  end

  logic read_clock;

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (reset || (link_valid && link_replay) || read_busy),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_busy <= 1'b0;
      read_beat <= 3'd0;
      read_slot <= 5'd0;
    end
    else if (read_start) begin
      read_busy <= 1'b1;
      read_beat <= 3'd1;
      read_slot <= pointer_after[4:0];
    end
    else if (read_busy) begin
      read_busy <= read_beat != 3'd7;
      read_beat <= read_beat + 3'd1;
    end
  end

  logic sram_clock;

  clock_gate u_sram_gate (
    .clk        (clk),
    .enable     (sram_read || store_valid),
    .test_enable(scan_en),
    .gated_clk  (sram_clock)
  );

  for (genvar slice = 0; slice < 4; slice++) begin : gen_sram
    sram_sp_256x64 u_sram (
      .clk       (sram_clock),
      .enable    (sram_read || store_valid),
      .write     (store_valid),
      .address   (sram_address),
      .write_data(store_data[64 * slice +: 64]),
      .read_data (replay_data[64 * slice +: 64])
    );
  end

`ifndef SYNTHESIS
  // assertions wait for the first reset, so a four-state start stays quiet until it has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  retry_single_port: assert property (@(posedge clk) disable iff (!reset_seen || reset) !(sram_read && store_valid));
  retry_window_limit: assert property (@(posedge clk) disable iff (!reset_seen || reset) outstanding <= 6'(WINDOW));
  retry_count_matches: assert property (@(posedge clk) disable iff (!reset_seen || reset) {2'd0, outstanding} == seq_next - seq_oldest);
`endif

endmodule
