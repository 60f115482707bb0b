module proof_transmit_input #(
  parameter int NUM_CLASSES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   port_enable,

  // north transmit
  input  logic                   tx_valid,
  input  logic [255:0]           tx_data,
  input  logic                   tx_cfg,
  output logic                   tx_ready,
  output logic                   tx_cfg_ready,
  output logic [NUM_CLASSES-1:0] tx_credit,
  output logic                   credit_reset,

  // link state
  output logic [1:0]             mode,
  output logic                   link_active,
  output logic                   link_init,
  output logic                   link_clear,
  output logic                   retrain,
  input  logic                   link_up,
  output logic                   init_request,
  output logic [23:0]            init_info,
  input  logic                   init_sent,
  output logic                   mode_request,
  output logic [7:0]             mode_info,
  input  logic                   mode_sent,
  input  logic                   init_received,
  input  logic [23:0]            init_received_info,
  input  logic                   mode_received,
  input  logic [7:0]             mode_received_info,
  input  logic                   rx_queues_empty,
  input  logic                   replay_started,
  input  logic                   crc_error,
  input  logic                   seq_error,
  input  logic                   rx_queue_drop,
  output logic                   cfg_response_valid,
  output logic [63:0]            cfg_response,
  input  logic                   cfg_response_taken,

  // framer, retry buffer and receive side
  input  logic                   window_full,
  input  logic                   replay_active,
  input  logic                   retry_empty,
  input  logic                   idle_due,
  input  logic                   framer_idle,
  input  logic                   far_ack_valid,
  input  logic [1:0]             far_credit_class,
  input  logic [4:0]             far_credit_count,

  // link beats
  output logic                   link_valid,
  output logic [2:0]             link_beat,
  output logic [1:0]             link_kind,
  output logic                   link_replay,
  output logic                   link_framed,
  output logic [255:0]           link_data,
  output logic                   link_squash
);

  import d2d_pkg::*;

  // between the ingress, the packer and the link controller
  logic         tx_hold;
  logic         tx_flush;
  logic         cfg_ready;
  logic         cfg_request_valid;
  logic [63:0]  cfg_request;
  logic         packer_take;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic         flit_taken;
  logic [1:0]   flit_taken_class;
  logic         flit_waiting;
  logic         ingress_empty;
  logic         raw_open;
  logic         receive_active;
  logic         tx_drained;
  logic         init_dropped;
  logic         mode_dropped;

  tx_ingress u_tx_ingress (.*);

  // The North flits rule: bytes 4 to 31 of the third beat of a 68-byte flit are 0. The ingress
  // passes beats unchanged, and its queue is a black box, so the rule is applied at the packer.
  logic         mode_68;
  logic [255:0] packer_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_68 <= 1'b0;
    end
    else begin
      mode_68 <= mode == MODE_RETRY_68;
    end
  end

  assign packer_data = (mode_68 && beat_last) ? {224'd0, beat_data[31:0]} : beat_data;

  tx_packer #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_tx_packer (
    .beat_data(packer_data),
    .*
  );

  link_ctrl #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_link_ctrl (
    .init_sent(init_sent || init_dropped),
    .mode_sent(mode_sent || mode_dropped),
    .*
  );

endmodule
