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

  timeunit 1ns;
  timeprecision 1ps;

  // receive launch, inside the window of 180 to 300 ps after the rising edge
  localparam realtime RX_LAUNCH = 240ps;

  logic [255:0] rx_data_q = '0;
  logic         rx_valid_q = 1'b0;
  logic         rx_start_q = 1'b0;
  logic         link_up_q = 1'b0;

  assign lclk = refclk;

  always @(posedge lclk) begin
    d2d_phy_pkg::tx_data <= tx_data;
    d2d_phy_pkg::tx_valid <= tx_valid;
    d2d_phy_pkg::tx_start <= tx_start;
  end

  always_comb begin
    d2d_phy_pkg::retrain = retrain;
  end

  always @(posedge lclk) begin
    rx_data_q <= #RX_LAUNCH d2d_phy_pkg::rx_data;
    rx_valid_q <= #RX_LAUNCH d2d_phy_pkg::rx_valid;
    rx_start_q <= #RX_LAUNCH d2d_phy_pkg::rx_start;
    link_up_q <= #RX_LAUNCH d2d_phy_pkg::link_up;
  end

  assign rx_data = rx_data_q;
  assign rx_valid = rx_valid_q;
  assign rx_start = rx_start_q;
  assign link_up = link_up_q;

endmodule
