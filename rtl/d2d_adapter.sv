module d2d_adapter #(
  parameter int NUM_CLASSES = 4
) (
  // north transmit
  input  logic                   tx_valid,
  output logic                   tx_ready,
  input  logic [255:0]           tx_data,
  input  logic                   tx_cfg,
  output logic                   tx_cfg_ready,
  output logic [NUM_CLASSES-1:0] tx_credit,
  output logic                   credit_reset,

  // north receive
  output logic                   rx_valid,
  output logic [255:0]           rx_data,
  output logic [1:0]             rx_class,
  output logic                   rx_last,
  output logic                   rx_abort,
  output logic                   rx_cfg,
  input  logic [NUM_CLASSES-1:0] rx_credit,

  output logic                   fwd_clk,

  // south
  input  logic                   refclk,
  input  logic                   rst_n,
  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  import d2d_pkg::*;

  // clock and reset
  logic clk;
  logic lclk;
  logic port_enable;
  logic reset;

  clock_mux u_clock_mux (
    .clk_func(lclk),
    .clk_test(scan_clk),
    .select  (test_mode),
    .clk_out (clk)
  );

  assign fwd_clk = clk;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_enable(port_enable),
    .logic_reset(reset)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // PHY
  logic [255:0] phy_tx_data;
  logic         phy_tx_valid;
  logic         phy_tx_start;
  logic         phy_retrain;
  logic [255:0] phy_rx_data;
  logic         phy_rx_valid;
  logic         phy_rx_start;
  logic         phy_link_up;

  d2d_phy u_phy (
    .refclk  (refclk),
    .lclk    (lclk),
    .tx_data (phy_tx_data),
    .tx_valid(phy_tx_valid),
    .tx_start(phy_tx_start),
    .retrain (phy_retrain),
    .rx_data (phy_rx_data),
    .rx_valid(phy_rx_valid),
    .rx_start(phy_rx_start),
    .link_up (phy_link_up)
  );

  // link control
  logic [1:0]  mode;
  logic        link_active;
  logic        receive_active;
  logic        link_init;
  logic        link_clear;
  logic        tx_hold;
  logic        tx_flush;
  logic        retrain;
  logic        link_up;
  logic        init_request;
  logic [23:0] init_info;
  logic        init_sent;
  logic        mode_request;
  logic [7:0]  mode_info;
  logic        mode_sent;
  logic        init_dropped;
  logic        mode_dropped;
  logic        init_received;
  logic [23:0] init_received_info;
  logic        mode_received;
  logic [7:0]  mode_received_info;
  logic        flit_waiting;
  logic        raw_open;
  logic        tx_drained;
  logic        rx_queues_empty;
  logic        replay_started;
  logic        crc_error;
  logic        seq_error;
  logic        rx_queue_drop;
  logic        cfg_request_valid;
  logic [63:0] cfg_request;
  logic        cfg_ready;
  logic        cfg_response_valid;
  logic [63:0] cfg_response;
  logic        cfg_response_taken;

  link_ctrl #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_link_ctrl (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .mode              (mode),
    .link_active       (link_active),
    .receive_active    (receive_active),
    .link_init         (link_init),
    .link_clear        (link_clear),
    .tx_hold           (tx_hold),
    .tx_flush          (tx_flush),
    .retrain           (retrain),
    .link_up           (link_up),
    .init_request      (init_request),
    .init_info         (init_info),
    .init_sent         (init_sent || init_dropped),
    .mode_request      (mode_request),
    .mode_info         (mode_info),
    .mode_sent         (mode_sent || mode_dropped),
    .init_received     (init_received),
    .init_received_info(init_received_info),
    .mode_received     (mode_received),
    .mode_received_info(mode_received_info),
    .flit_waiting      (flit_waiting),
    .raw_open          (raw_open),
    .tx_drained        (tx_drained),
    .rx_queues_empty   (rx_queues_empty),
    .replay_started    (replay_started),
    .crc_error         (crc_error),
    .seq_error         (seq_error),
    .rx_queue_drop     (rx_queue_drop),
    .cfg_request_valid (cfg_request_valid),
    .cfg_request       (cfg_request),
    .cfg_ready         (cfg_ready),
    .cfg_response_valid(cfg_response_valid),
    .cfg_response      (cfg_response),
    .cfg_response_taken(cfg_response_taken)
  );

  // receive side to transmit side
  logic        far_ack_valid;
  logic [7:0]  far_ack;
  logic        far_nak;
  logic [1:0]  far_credit_class;
  logic [4:0]  far_credit_count;
  logic [7:0]  local_ack;
  logic        local_nak;
  logic [19:0] local_credit_count;
  logic        nak_sent;

  // transmit ingress
  logic         packer_take;
  logic         ingress_beat_valid;
  logic [255:0] ingress_beat_data;
  logic         ingress_beat_first;
  logic         ingress_beat_last;
  logic         flit_taken;
  logic [1:0]   flit_taken_class;
  logic         ingress_empty;

  tx_ingress u_tx_ingress (
    .clk              (clk),
    .reset            (reset),
    .port_enable      (port_enable),
    .scan_en          (scan_en),
    .mode             (mode),
    .tx_hold          (tx_hold),
    .tx_flush         (tx_flush),
    .cfg_ready        (cfg_ready),
    .tx_valid         (tx_valid),
    .tx_data          (tx_data),
    .tx_cfg           (tx_cfg),
    .tx_ready         (tx_ready),
    .tx_cfg_ready     (tx_cfg_ready),
    .cfg_request_valid(cfg_request_valid),
    .cfg_request      (cfg_request),
    .packer_take      (packer_take),
    .beat_valid       (ingress_beat_valid),
    .beat_data        (ingress_beat_data),
    .beat_first       (ingress_beat_first),
    .beat_last        (ingress_beat_last),
    .flit_taken       (flit_taken),
    .flit_taken_class (flit_taken_class),
    .flit_waiting     (flit_waiting),
    .ingress_empty    (ingress_empty)
  );

  // packer
  logic                   window_full;
  logic                   replay_active;
  logic                   retry_empty;
  logic                   idle_due;
  logic                   framer_idle;
  logic                   link_valid;
  logic [2:0]             link_beat;
  logic [1:0]             link_kind;
  logic                   link_replay;
  logic                   link_framed;
  logic [255:0]           link_data;
  logic                   link_squash;
  logic [NUM_CLASSES-1:0] packer_credit;
  logic                   packer_credit_reset;

  tx_packer #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_tx_packer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .mode            (mode),
    .link_active     (link_active),
    .link_init       (link_init),
    .link_clear      (link_clear),
    .tx_flush        (tx_flush),
    .init_request    (init_request),
    .mode_request    (mode_request),
    .raw_open        (raw_open),
    .beat_valid      (ingress_beat_valid),
    .beat_data       (ingress_beat_data),
    .beat_first      (ingress_beat_first),
    .beat_last       (ingress_beat_last),
    .flit_taken      (flit_taken),
    .flit_taken_class(flit_taken_class),
    .flit_waiting    (flit_waiting),
    .ingress_empty   (ingress_empty),
    .packer_take     (packer_take),
    .window_full     (window_full),
    .replay_active   (replay_active),
    .retry_empty     (retry_empty),
    .idle_due        (idle_due),
    .framer_idle     (framer_idle),
    .link_valid      (link_valid),
    .link_beat       (link_beat),
    .link_kind       (link_kind),
    .link_replay     (link_replay),
    .link_framed     (link_framed),
    .link_data       (link_data),
    .link_squash     (link_squash),
    .init_dropped    (init_dropped),
    .mode_dropped    (mode_dropped),
    .far_ack_valid   (far_ack_valid),
    .far_credit_class(far_credit_class),
    .far_credit_count(far_credit_count),
    .tx_credit       (packer_credit),
    .credit_reset    (packer_credit_reset),
    .tx_drained      (tx_drained)
  );

  // the credit ports close with the others
  assign tx_credit = packer_credit & {NUM_CLASSES{port_enable}};
  assign credit_reset = packer_credit_reset && port_enable;

  // framer
  logic [255:0] replay_data;
  logic [7:0]   frame_seq;
  logic         frame_cancel;
  logic         store_valid;
  logic [2:0]   store_beat;
  logic [255:0] store_data;
  logic         out_valid;
  logic         out_start;
  logic [255:0] out_data;

  tx_framer #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_tx_framer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .mode              (mode),
    .link_active       (link_active),
    .link_clear        (link_clear),
    .init_request      (init_request),
    .init_info         (init_info),
    .mode_request      (mode_request),
    .mode_info         (mode_info),
    .local_ack         (local_ack),
    .local_nak         (local_nak),
    .local_credit_count(local_credit_count),
    .link_valid        (link_valid),
    .link_beat         (link_beat),
    .link_kind         (link_kind),
    .link_replay       (link_replay),
    .link_framed       (link_framed),
    .link_data         (link_data),
    .link_squash       (link_squash),
    .replay_data       (replay_data),
    .frame_seq         (frame_seq),
    .frame_cancel      (frame_cancel),
    .store_valid       (store_valid),
    .store_beat        (store_beat),
    .store_data        (store_data),
    .out_valid         (out_valid),
    .out_start         (out_start),
    .out_data          (out_data),
    .init_sent         (init_sent),
    .mode_sent         (mode_sent),
    .nak_sent          (nak_sent),
    .idle_due          (idle_due),
    .framer_idle       (framer_idle)
  );

  // retry buffer
  retry_buffer u_retry_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .link_active   (link_active),
    .link_clear    (link_clear),
    .link_valid    (link_valid),
    .link_beat     (link_beat),
    .link_kind     (link_kind),
    .link_replay   (link_replay),
    .link_framed   (link_framed),
    .store_valid   (store_valid),
    .store_beat    (store_beat),
    .store_data    (store_data),
    .far_ack_valid (far_ack_valid),
    .far_ack       (far_ack),
    .far_nak       (far_nak),
    .replay_data   (replay_data),
    .frame_seq     (frame_seq),
    .frame_cancel  (frame_cancel),
    .window_full   (window_full),
    .replay_active (replay_active),
    .retry_empty   (retry_empty),
    .replay_started(replay_started)
  );

  // PHY transmit pins
  tx_phy_if u_tx_phy_if (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .port_enable (port_enable),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_data    (out_data),
    .retrain     (retrain),
    .phy_tx_data (phy_tx_data),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_start(phy_tx_start),
    .phy_retrain (phy_retrain)
  );

  // PHY receive pins
  logic [255:0] capture_data;
  logic         capture_valid;
  logic         capture_start;

  rx_phy_if u_rx_phy_if (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .phy_rx_data (phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .phy_rx_start(phy_rx_start),
    .phy_link_up (phy_link_up),
    .beat_data   (capture_data),
    .beat_valid  (capture_valid),
    .beat_start  (capture_start),
    .link_up     (link_up)
  );

  // checker
  logic         checked_valid;
  logic [2:0]   checked_index;
  logic [255:0] checked_data;
  logic         checked_stream;
  logic         checked_half_end;
  logic         checked_accept;
  logic         checked_held;

  rx_checker u_rx_checker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .link_clear        (link_clear),
    .mode              (mode),
    .link_active       (link_active),
    .link_init         (link_init),
    .receive_active    (receive_active),
    .nak_sent          (nak_sent),
    .beat_data         (capture_data),
    .beat_valid        (capture_valid),
    .beat_start        (capture_start),
    .out_valid         (checked_valid),
    .out_index         (checked_index),
    .out_data          (checked_data),
    .out_stream        (checked_stream),
    .out_half_end      (checked_half_end),
    .out_accept        (checked_accept),
    .out_held          (checked_held),
    .init_received     (init_received),
    .init_received_info(init_received_info),
    .mode_received     (mode_received),
    .mode_received_info(mode_received_info),
    .crc_error         (crc_error),
    .seq_error         (seq_error),
    .far_ack_valid     (far_ack_valid),
    .far_ack           (far_ack),
    .far_nak           (far_nak),
    .far_credit_class  (far_credit_class),
    .far_credit_count  (far_credit_count),
    .local_ack         (local_ack),
    .local_nak         (local_nak)
  );

  // unpacker
  logic [3:0][5:0] delivered_count;
  logic [3:0]      queue_write;
  logic [255:0]    queue_write_data;
  logic [3:0]      tail_write;
  logic [31:0]     tail_write_data;
  logic [3:0]      flit_end;
  logic            ready_valid;
  logic [1:0]      ready_class;
  logic            half_commit;
  logic            half_restore;
  logic [3:0][1:0] half_completions;

  rx_unpacker #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_rx_unpacker (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .link_clear      (link_clear),
    .mode            (mode),
    .beat_valid      (checked_valid),
    .beat_index      (checked_index),
    .beat_data       (checked_data),
    .beat_stream     (checked_stream),
    .beat_half_end   (checked_half_end),
    .beat_accept     (checked_accept),
    .beat_held       (checked_held),
    .delivered_count (delivered_count),
    .write_enable    (queue_write),
    .write_data      (queue_write_data),
    .c_write_enable  (tail_write),
    .c_write_data    (tail_write_data),
    .flit_end        (flit_end),
    .ready_valid     (ready_valid),
    .ready_class     (ready_class),
    .half_commit     (half_commit),
    .half_restore    (half_restore),
    .half_completions(half_completions),
    .rx_queue_drop   (rx_queue_drop)
  );

  // class queues
  logic [3:0]        queue_read;
  logic [5:0]        queue_read_address;
  logic [4:0]        tail_read_slot;
  logic [3:0]        queue_launch;
  logic [3:0]        queue_done;
  logic              queue_done_abort;
  logic [3:0]        bypass_hit;
  logic [3:0][255:0] queue_read_data;
  logic [3:0][31:0]  tail_read_data;
  logic [3:0][5:0]   start_address;
  logic [3:0][4:0]   tail_start_slot;
  logic [3:0]        queue_empty;
  logic [1:0]        drain_mode;

  for (genvar class_index = 0; class_index < 4; class_index++) begin : gen_class
    if (class_index < NUM_CLASSES) begin : gen_queue
      rx_class_queue u_rx_class_queue (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .link_clear    (link_clear),
        .mode          (drain_mode),
        .write_enable  (queue_write[class_index]),
        .write_data    (queue_write_data),
        .c_write_enable(tail_write[class_index]),
        .c_write_data  (tail_write_data),
        .flit_end      (flit_end[class_index]),
        .half_commit   (half_commit),
        .half_restore  (half_restore),
        .read_enable   (queue_read[class_index]),
        .read_address  (queue_read_address),
        .bypass_hit    (bypass_hit[class_index]),
        .read_data     (queue_read_data[class_index]),
        .c_read_slot   (tail_read_slot),
        .c_read_data   (tail_read_data[class_index]),
        .launch        (queue_launch[class_index]),
        .done          (queue_done[class_index]),
        .done_abort    (queue_done_abort),
        .start_address (start_address[class_index]),
        .c_start_slot  (tail_start_slot[class_index]),
        .empty         (queue_empty[class_index])
      );
    end
    else begin : gen_absent
      assign bypass_hit[class_index] = 1'b0;
      assign queue_read_data[class_index] = '0;
      assign tail_read_data[class_index] = '0;
      assign start_address[class_index] = '0;
      assign tail_start_slot[class_index] = '0;
      assign queue_empty[class_index] = 1'b1;
    end
  end

  // north output
  logic [3:0] north_credit;

  assign north_credit = 4'(rx_credit) & {4{port_enable}};

  rx_north #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_rx_north (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .port_enable       (port_enable),
    .link_clear        (link_clear),
    .receive_active    (receive_active),
    .mode              (mode),
    .north_credit      (north_credit),
    .bypass_data       (queue_write_data),
    .ready_valid       (ready_valid),
    .ready_class       (ready_class),
    .half_commit       (half_commit),
    .half_restore      (half_restore),
    .half_completions  (half_completions),
    .start_address     (start_address),
    .c_start_slot      (tail_start_slot),
    .bypass_hit        (bypass_hit),
    .read_data         (queue_read_data),
    .c_read_data       (tail_read_data),
    .queue_empty       (queue_empty),
    .read_enable       (queue_read),
    .read_address      (queue_read_address),
    .c_read_slot       (tail_read_slot),
    .launch            (queue_launch),
    .done              (queue_done),
    .done_abort        (queue_done_abort),
    .cfg_response_valid(cfg_response_valid),
    .cfg_response      (cfg_response),
    .cfg_response_taken(cfg_response_taken),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_class          (rx_class),
    .rx_last           (rx_last),
    .rx_abort          (rx_abort),
    .rx_cfg            (rx_cfg),
    .local_credit_count(local_credit_count),
    .delivered_count   (delivered_count),
    .rx_queues_empty   (rx_queues_empty),
    .drain_mode        (drain_mode)
  );
endmodule
