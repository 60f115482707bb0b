module d2d_adapter #(
  parameter int NUM_CLASSES = 3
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

endmodule
