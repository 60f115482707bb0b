module proof_transmit #(
  parameter int NUM_CLASSES = 4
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
  input  logic [23:0]            init_info,
  input  logic                   mode_request,
  input  logic [7:0]             mode_info,
  input  logic                   raw_open,

  // tx_ingress
  input  logic                   beat_valid,
  input  logic [255:0]           beat_data,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic                   flit_taken,
  input  logic [1:0]             flit_taken_class,
  input  logic                   flit_waiting,
  input  logic                   ingress_empty,
  output logic                   packer_take,

  // receive side
  input  logic                   far_ack_valid,
  input  logic [7:0]             far_ack,
  input  logic                   far_nak,
  input  logic [1:0]             far_credit_class,
  input  logic [4:0]             far_credit_count,
  input  logic [7:0]             local_ack,
  input  logic                   local_nak,
  input  logic [19:0]            local_credit_count,
  output logic                   nak_sent,

  // link_ctrl
  output logic                   init_sent,
  output logic                   mode_sent,
  output logic                   init_dropped,
  output logic                   mode_dropped,
  output logic                   tx_drained,
  output logic                   replay_started,

  // north credits and PHY side
  output logic [NUM_CLASSES-1:0] tx_credit,
  output logic                   credit_reset,
  output logic                   out_valid,
  output logic                   out_start,
  output logic [255:0]           out_data
);

  // between the packer, the framer and the retry buffer
  logic         link_valid;
  logic [2:0]   link_beat;
  logic [1:0]   link_kind;
  logic         link_replay;
  logic         link_framed;
  logic [255:0] link_data;
  logic         link_squash;
  logic         window_full;
  logic         replay_active;
  logic         retry_empty;
  logic         idle_due;
  logic         framer_idle;
  logic [255:0] replay_data;
  logic [7:0]   frame_seq;
  logic         frame_cancel;
  logic         store_valid;
  logic [2:0]   store_beat;
  logic [255:0] store_data;

  tx_packer #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_tx_packer (.*);

  tx_framer #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_tx_framer (.*);

  retry_buffer u_retry_buffer (.*);

endmodule
