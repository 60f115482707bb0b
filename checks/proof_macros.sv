// empty modules, which a proof reads as black boxes compared at their pins
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);
endmodule

module proof_phy_pins (
  input  logic         clk,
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
