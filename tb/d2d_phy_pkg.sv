package d2d_phy_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // taken from the block at each rising lclk edge, by nonblocking assignment
  logic [255:0] tx_data = '0;
  logic         tx_valid = 1'b0;
  logic         tx_start = 1'b0;

  // follows the block's retrain pin
  logic         retrain;

  // written by the far end, taken at the next rising lclk edge
  logic [255:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_start = 1'b0;
  logic         link_up = 1'b0;

endpackage
