module tx_ingress
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_enable,
  input  logic         scan_en,
  input  logic [1:0]   mode,
  input  logic         tx_hold,
  input  logic         tx_flush,
  input  logic         cfg_ready,

  // north port
  input  logic         tx_valid,
  input  logic [255:0] tx_data,
  input  logic         tx_cfg,
  output logic         tx_ready,
  output logic         tx_cfg_ready,

  // configuration requests to link_ctrl
  output logic         cfg_request_valid,
  output logic [63:0]  cfg_request,

  // beats to the packer
  input  logic         packer_take,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic         flit_taken,
  output logic [1:0]   flit_taken_class,
  output logic         flit_waiting,
  output logic         ingress_empty
);

  // mode changes only while the link is not active, so its decode is registered
  logic [3:0] flit_beats;
  logic       mode_68;

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_beats <= 4'd8;
      mode_68 <= 1'b0;
    end
    else begin
      flit_beats <= (mode == MODE_RETRY_68) ? 4'd3 : 4'd8;
      mode_68 <= mode == MODE_RETRY_68;
    end
  end

  // north handshake
  logic ready_q;
  logic cfg_ready_q;
  logic cfg_wait;
  logic data_take;
  logic cfg_take;

  assign tx_ready = ready_q && port_enable;
  assign tx_cfg_ready = cfg_ready_q && port_enable;
  assign data_take = tx_valid && !tx_cfg && tx_ready;
  assign cfg_take = tx_valid && tx_cfg && tx_cfg_ready;

  // north beat count
  logic [2:0] north_count;
  logic [3:0] north_length;
  logic [3:0] north_length_now;
  logic       north_first;
  logic       north_last;
  logic       north_drop;

  assign north_first = north_count == 3'd0;
  assign north_length_now = north_first ? flit_beats : north_length;
  assign north_last = {1'b0, north_count} == north_length_now - 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      north_count <= 3'd0;
      north_length <= 4'd8;
      north_drop <= 1'b0;
    end
    else begin
      if (data_take) begin
        north_count <= north_last ? 3'd0 : north_count + 3'd1;
        if (north_first) begin
          north_length <= flit_beats;
        end
      end

      // a flush in mid-flit takes the rest of that flit and drops it
      if (tx_flush) begin
        north_drop <= data_take ? !north_last : north_count != 3'd0;
      end
      else if (data_take && north_last) begin
        north_drop <= 1'b0;
      end
    end
  end

  // input register
  logic         input_valid;
  logic [255:0] input_data;
  logic         input_first;
  logic         input_last;
  logic         input_keep;

  assign input_keep = data_take && !north_drop && !tx_flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
      cfg_request_valid <= 1'b0;
      flit_taken <= 1'b0;
      flit_taken_class <= 2'd0;
    end
    else begin
      input_valid <= input_keep;
      input_first <= north_first;
      input_last <= north_last;
      cfg_request_valid <= cfg_take;
      flit_taken <= input_keep && north_first;
      flit_taken_class <= mode_68 ? tx_data[1:0] : tx_data[17:16];
    end
  end

  always_ff @(posedge clk) begin
    if (data_take || cfg_take) begin
      input_data <= tx_data;
    end
  end

  assign cfg_request = input_data[63:0];

  // ingress queue with prefetched head
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored;
  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic [2:0]   read_count;
  logic [3:0]   read_length;
  logic [3:0]   read_length_now;
  logic         read_first;
  logic         read_last;
  logic         queue_busy;
  logic         bypass;
  logic         queue_write;
  logic         queue_read;
  logic         head_take;
  logic [255:0] queue_data;

  assign queue_busy = stored != 7'd0 || head_valid;
  assign bypass = input_valid && !queue_busy && (!input_first || packer_take);
  assign queue_write = input_valid && !bypass;
  assign head_take = head_valid && (!head_first || packer_take);
  assign queue_read = stored != 7'd0 && (!head_valid || head_take);
  assign read_first = read_count == 3'd0;
  assign read_length_now = read_first ? flit_beats : read_length;
  assign read_last = {1'b0, read_count} == read_length_now - 4'd1;

  // the queue state moves only with a beat in the input register, the head or the queue
  logic pointer_clock;

  clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (reset || tx_flush || input_valid || head_valid || stored != 7'd0),
    .test_enable(scan_en),
    .gated_clk  (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (reset || tx_flush) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      head_valid <= 1'b0;
      head_first <= 1'b0;
      head_last <= 1'b0;
      read_count <= 3'd0;
      read_length <= 4'd8;
    end
    else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      stored <= stored + {6'd0, queue_write} - {6'd0, queue_read};
      if (queue_read) begin
        read_pointer <= read_pointer + 6'd1;
        read_count <= read_last ? 3'd0 : read_count + 3'd1;
        if (read_first) begin
          read_length <= flit_beats;
        end
        head_first <= read_first;
        head_last <= read_last;
      end
      head_valid <= queue_read || (head_valid && !head_take);
    end
  end

  logic queue_write_clock;
  logic queue_read_clock;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (queue_write),
    .test_enable(scan_en),
    .gated_clk  (queue_write_clock)
  );

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (queue_read),
    .test_enable(scan_en),
    .gated_clk  (queue_read_clock)
  );

  for (genvar slice = 0; slice < 4; slice++) begin : gen_queue
    regfile_64x64 u_queue (
      .write_clk    (queue_write_clock),
      .write        (queue_write),
      .write_address(write_pointer),
      .write_data   (input_data[64 * slice +: 64]),
      .read_clk     (queue_read_clock),
      .read         (queue_read),
      .read_address (read_pointer),
      .read_data    (queue_data[64 * slice +: 64])
    );
  end

  // bypass register, the packer input
  always_ff @(posedge clk) begin
    if (reset || tx_flush) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end
    else begin
      beat_valid <= bypass || head_take;
      beat_first <= bypass ? input_first : head_first;
      beat_last <= bypass ? input_last : head_last;
    end
  end

  // bypass and head_take wait on packer_take, so the gate opens on the registers behind them
  logic beat_clock;

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (input_valid || head_valid),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (bypass) begin
      beat_data <= input_data;
    end
    else if (head_take) begin
      beat_data <= queue_data;
    end
  end

  // beats held from the north pins to the bypass register
  logic [6:0] occupancy;
  logic [6:0] occupancy_next;

  assign occupancy_next = occupancy + {6'd0, input_keep} - {6'd0, bypass || head_take};
  assign flit_waiting = occupancy != 7'd0;
  assign ingress_empty = occupancy == 7'd0 && !beat_valid;

  // tx_ready changes only between flits, and only with room for a whole flit
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 7'd0;
      ready_q <= 1'b0;
    end
    else begin
      occupancy <= tx_flush ? 7'd0 : occupancy_next;
      if (!(data_take && !north_last)) begin
        ready_q <= !tx_hold && ({1'b0, occupancy_next} + {4'd0, flit_beats} <= 8'd64);
      end
    end
  end

  // one configuration request at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_wait <= 1'b0;
      cfg_ready_q <= 1'b0;
    end
    else begin
      cfg_wait <= cfg_take || (cfg_wait && cfg_ready);
      cfg_ready_q <= cfg_ready && !cfg_take && !cfg_wait;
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

  ingress_no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || reset) queue_write |-> stored < 7'd64);
  ingress_bypass_order: assert property (@(posedge clk) disable iff (!reset_seen || reset) !(bypass && head_take));
`endif

endmodule
