module d2d_phy (
  input  logic         refclk,
  output logic         lclk,
  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_start,
  input  logic         retrain,
  output logic [255:0] rx_data,
  output logic         rx_valid,
  output logic         rx_start,
  output logic         link_up
);

endmodule
