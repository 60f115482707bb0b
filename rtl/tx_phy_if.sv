module tx_phy_if (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         port_enable,

  input  logic         out_valid,
  input  logic         out_start,
  input  logic [255:0] out_data,
  input  logic         retrain,

  // PHY pins
  output logic [255:0] phy_tx_data,
  output logic         phy_tx_valid,
  output logic         phy_tx_start,
  output logic         phy_retrain
);

  logic valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      phy_tx_start <= 1'b0;
      phy_retrain <= 1'b0;
    end
    else begin
      valid_q <= out_valid;
      phy_tx_start <= out_valid && out_start;
      phy_retrain <= retrain;
    end
  end

  // tx_data holds its last beat while tx_valid is low
  logic data_clock;

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (out_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clock)
  );

  always_ff @(posedge data_clock) begin
    phy_tx_data <= out_data;
  end

  assign phy_tx_valid = valid_q && port_enable;

endmodule
