module rx_north
  import d2d_pkg::*;
#(
  parameter int NUM_CLASSES = 3
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              port_enable,
  input  logic              link_clear,
  input  logic              receive_active,
  input  logic [1:0]        mode,

  input  logic [3:0]        north_credit,

  input  logic [255:0]      bypass_data,
  input  logic              ready_valid,
  input  logic [1:0]        ready_class,
  input  logic              half_commit,
  input  logic              half_restore,
  input  logic [3:0][1:0]   half_completions,

  input  logic [3:0][5:0]   start_address,
  input  logic [3:0][4:0]   c_start_slot,
  input  logic [3:0]        bypass_hit,
  input  logic [3:0][255:0] read_data,
  input  logic [3:0][31:0]  c_read_data,
  input  logic [3:0]        queue_empty,
  output logic [3:0]        read_enable,
  output logic [5:0]        read_address,
  output logic [4:0]        c_read_slot,
  output logic [3:0]        launch,
  output logic [3:0]        done,
  output logic              done_abort,

  input  logic              cfg_response_valid,
  input  logic [63:0]       cfg_response,
  output logic              cfg_response_taken,

  output logic              rx_valid,
  output logic [255:0]      rx_data,
  output logic [1:0]        rx_class,
  output logic              rx_last,
  output logic              rx_abort,
  output logic              rx_cfg,

  output logic [19:0]       local_credit_count,
  output logic [3:0][5:0]   delivered_count,
  output logic              rx_queues_empty,
  output logic [1:0]        drain_mode
);

  localparam logic [1:0] FROM_QUEUE = 2'd0;
  localparam logic [1:0] FROM_BYPASS = 2'd1;
  localparam logic [1:0] FROM_C_STORE = 2'd2;
  localparam logic [1:0] FROM_CFG = 2'd3;

  logic       short_flits;
  logic [2:0] last_index;
  logic [3:0] class_present;
  logic       clear_speculation;

  assign short_flits = drain_mode == MODE_RETRY_68;
  assign last_index = short_flits ? 3'd2 : 3'd7;
  assign clear_speculation = half_restore || link_clear;

  for (genvar c = 0; c < 4; c++) begin : gen_present
    assign class_present[c] = c < NUM_CLASSES;
  end

  // flit being sent: decisions run one cycle ahead of the output register
  logic       busy;
  logic [1:0] current_class;
  logic [2:0] current_index;
  logic [5:0] current_base;
  logic [4:0] current_slot;
  logic       current_committed;
  logic       current_doomed;

  // flit whose last beat is in the output stage
  logic       finish_valid;
  logic [1:0] finish_class;
  logic       finish_committed;
  logic       finish_doomed;

  // per class counts of flits not yet started: ready to start, and with every half accepted
  logic [3:0][4:0] ready_count;
  logic [3:0][4:0] committed_count;
  logic [3:0][7:0] credit;
  logic [1:0]      last_served;
  logic            cfg_wait;

  // arbitration among classes with a flit ready and a north credit
  logic [3:0] eligible;
  logic       cfg_go;
  logic       pick_valid;
  logic [1:0] pick;

  for (genvar c = 0; c < 4; c++) begin : gen_eligible
    assign eligible[c] = class_present[c] && credit[c] != 8'd0 && (ready_count[c] != 5'd0 || (ready_valid && ready_class == 2'(c)));
  end

  assign cfg_go = !busy && cfg_response_valid && !cfg_wait;
  assign pick_valid = !busy && !cfg_go && eligible != 4'd0;

  always_comb begin
    pick = last_served;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_served + 2'(step))]) begin
        pick = 2'(last_served + 2'(step));
      end
    end
  end

  // beat decided this cycle
  logic       beat_active;
  logic [1:0] beat_class;
  logic [2:0] beat_index;
  logic [5:0] beat_base;
  logic       beat_third;
  logic       beat_last;

  assign beat_active = busy || pick_valid;
  assign beat_class = busy ? current_class : pick;
  assign beat_index = busy ? current_index : 3'd0;
  assign beat_base = busy ? current_base : start_address[pick];
  assign beat_third = short_flits && beat_index == 3'd2;
  assign beat_last = beat_index == last_index;
  assign read_address = beat_base + 6'(beat_index);

  for (genvar c = 0; c < 4; c++) begin : gen_request
    assign read_enable[c] = beat_active && !beat_third && beat_class == c;
    assign launch[c] = pick_valid && pick == c;
  end

  // commit bookkeeping
  // The flits completed in an accepted half are, per class, the oldest flits not yet
  // committed: first a finishing flit, then the current one, then one starting now.
  logic [3:0]      finish_gets;
  logic [3:0]      current_gets;
  logic [3:0]      launch_committed;
  logic [3:0][4:0] committed_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] pending;
      pending = (half_commit && !link_clear) ? half_completions[c] : 2'd0;
      finish_gets[c] = finish_valid && finish_class == 2'(c) && !finish_committed && !finish_doomed && pending != 2'd0;
      pending = pending - 2'(finish_gets[c]);
      current_gets[c] = busy && current_class == 2'(c) && !current_committed && !current_doomed && pending != 2'd0;
      pending = pending - 2'(current_gets[c]);
      if (launch[c] && committed_count[c] != 5'd0) begin
        launch_committed[c] = 1'b1;
        committed_next[c] = committed_count[c] - 5'd1 + 5'(pending);
      end
      else if (launch[c] && pending != 2'd0) begin
        launch_committed[c] = 1'b1;
        committed_next[c] = committed_count[c] + 5'(pending) - 5'd1;
      end
      else begin
        launch_committed[c] = 1'b0;
        committed_next[c] = committed_count[c] + 5'(pending);
      end
    end
  end

  logic finish_abort;

  assign finish_abort = !(finish_committed || finish_gets[finish_class]);

  for (genvar c = 0; c < 4; c++) begin : gen_done
    assign done[c] = finish_valid && finish_class == c;
  end

  assign done_abort = finish_abort;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= '0;
      committed_count <= '0;
    end
    else begin
      committed_count <= committed_next;
      for (int c = 0; c < 4; c++) begin
        if (clear_speculation) begin
          ready_count[c] <= committed_next[c];
        end
        else begin
          ready_count[c] <= ready_count[c] + 5'(ready_valid && ready_class == 2'(c)) - 5'(launch[c]);
        end
      end
    end
  end

  // north credits; an aborted flit spends its credit, which the protocol layer returns once it has discarded the flit
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '0;
    end
    else begin
      for (int c = 0; c < 4; c++) begin
        logic [8:0] sum;
        sum = 9'(credit[c]) + 9'(north_credit[c] && port_enable) - 9'(launch[c]);
        credit[c] <= sum[8] ? 8'hFF : sum[7:0];
      end
    end
  end

  // Flits accepted before an init entry drain north at the size they were received with, so
  // the read side takes a new mode only once every queue is empty.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_mode <= MODE_RETRY_256;
    end
    else if ((queue_empty | ~class_present) == 4'hF && !busy && !finish_valid && !ready_valid) begin
      drain_mode <= mode;
    end
  end

  // flit sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      finish_valid <= 1'b0;
      last_served <= 2'd0;
    end
    else begin
      finish_valid <= beat_active && beat_last;
      if (beat_active) begin
        busy <= !beat_last;
      end
      if (pick_valid) begin
        last_served <= pick;
      end
    end
    if (pick_valid) begin
      current_class <= pick;
      current_base <= start_address[pick];
      current_slot <= c_start_slot[pick];
    end
    if (beat_active) begin
      current_index <= beat_index + 3'd1;
    end
    current_committed <= pick_valid ? launch_committed[pick] : current_committed || current_gets[current_class];
    current_doomed <= pick_valid ? clear_speculation && !launch_committed[pick] : current_doomed || (clear_speculation && !current_committed && !current_gets[current_class]);
    finish_class <= beat_class;
    finish_committed <= pick_valid ? launch_committed[pick] : current_committed || current_gets[current_class];
    finish_doomed <= pick_valid ? clear_speculation && !launch_committed[pick] : current_doomed || (clear_speculation && !current_committed && !current_gets[current_class]);
  end

  // configuration response, taken once per rise of its valid
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_wait <= 1'b0;
      cfg_response_taken <= 1'b0;
    end
    else begin
      cfg_response_taken <= cfg_go;
      if (cfg_go) begin
        cfg_wait <= 1'b1;
      end
      else if (!cfg_response_valid) begin
        cfg_wait <= 1'b0;
      end
    end
  end

  // register 7: queue bypass
  logic [255:0] bypass_beat;
  logic         output_valid;
  logic [1:0]   output_source;
  logic [1:0]   output_class;
  logic         output_last;
  logic [4:0]   output_slot;
  logic [63:0]  output_cfg;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end
    else begin
      output_valid <= beat_active || cfg_go;
    end
    if (cfg_go) begin
      output_source <= FROM_CFG;
    end
    else if (beat_third) begin
      output_source <= FROM_C_STORE;
    end
    else if (bypass_hit[beat_class]) begin
      output_source <= FROM_BYPASS;
    end
    else begin
      output_source <= FROM_QUEUE;
    end
    output_class <= cfg_go ? 2'd0 : beat_class;
    output_last <= cfg_go || beat_last;
    output_slot <= busy ? current_slot : c_start_slot[pick];
  end

  // The bypass beat is read only in the cycle after a bypass hit, which is decided too late for a
  // gate enable. A hit comes only inside a flit, or on the first beat of a flit that became ready
  // in the same cycle, because an older flit's first beat was written before. The gate therefore
  // opens on busy or ready_valid.
  logic bypass_clk;
  logic cfg_clk;

  clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (busy || ready_valid),
    .test_enable(scan_en),
    .gated_clk  (bypass_clk)
  );

  clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_go),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_beat <= bypass_data;
  end

  always_ff @(posedge cfg_clk) begin
    output_cfg <= cfg_response;
  end

  assign c_read_slot = output_slot;

  // register 8: output register at the north pins
  logic         rx_valid_q;
  logic [255:0] output_data;

  always_comb begin
    case (output_source)
      FROM_CFG: output_data = {192'd0, output_cfg};
      FROM_BYPASS: output_data = bypass_beat;
      FROM_C_STORE: output_data = {224'd0, c_read_data[output_class]};
      default: output_data = read_data[output_class];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid_q <= 1'b0;
      rx_abort <= 1'b0;
      rx_cfg <= 1'b0;
    end
    else begin
      rx_valid_q <= output_valid;
      rx_abort <= finish_valid && finish_abort;
      rx_cfg <= output_valid && output_source == FROM_CFG;
    end
    rx_class <= output_class;
    rx_last <= output_last;
  end

  // rx_data changes only for a valid beat
  logic rx_data_clk;

  clock_gate u_rx_data_gate (
    .clk        (clk),
    .enable     (output_valid),
    .test_enable(scan_en),
    .gated_clk  (rx_data_clk)
  );

  always_ff @(posedge rx_data_clk) begin
    rx_data <= output_data;
  end

  assign rx_valid = rx_valid_q && port_enable;

  // delivered counts, free running for the queue room and from the last exchange for the credits
  // Flits that drain north before the exchange completes are not counted, because the far
  // end starts from the full pool with the queues empty.
  logic [3:0][4:0] credit_count;
  logic            count_clk;

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (reset || finish_valid || link_clear || !receive_active),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      delivered_count <= '0;
      credit_count <= '0;
    end
    else begin
      for (int c = 0; c < 4; c++) begin
        delivered_count[c] <= delivered_count[c] + 6'(done[c] && !finish_abort);
        if (link_clear || !receive_active) begin
          credit_count[c] <= 5'd0;
        end
        else begin
          credit_count[c] <= credit_count[c] + 5'(done[c] && !finish_abort);
        end
      end
    end
  end

  assign local_credit_count = {credit_count[3], credit_count[2], credit_count[1], credit_count[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_queues_empty <= 1'b1;
    end
    else begin
      rx_queues_empty <= (queue_empty | ~class_present) == 4'hF && !busy && !finish_valid;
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

  // every bypass hit falls in a cycle in which the bypass beat's gate is open
  north_bypass_gated: assert property (@(posedge clk) disable iff (!reset_seen || reset) (beat_active && bypass_hit[beat_class]) |-> (busy || ready_valid));
`endif

endmodule
