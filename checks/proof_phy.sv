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

  // zero-delay PLL, as in the PHY views
  assign lclk = refclk;

  // the pins behind an empty module, so that a proof takes the receive side as free inputs
  proof_phy_pins u_pins (
    .clk     (refclk),
    .tx_data (tx_data),
    .tx_valid(tx_valid),
    .tx_start(tx_start),
    .retrain (retrain),
    .rx_data (rx_data),
    .rx_valid(rx_valid),
    .rx_start(rx_start),
    .link_up (link_up)
  );

endmodule
