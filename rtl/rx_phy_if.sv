module rx_phy_if (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [255:0] phy_rx_data,
  input  logic         phy_rx_valid,
  input  logic         phy_rx_start,
  input  logic         phy_link_up,
  output logic [255:0] beat_data,
  output logic         beat_valid,
  output logic         beat_start,
  output logic         link_up
);

  logic [255:0] capture_data;
  logic         capture_valid;
  logic         capture_start;
  logic         capture_link_up;

  // capture on the falling edge, because the PHY launches only 180 ps after the rising edge
  always_ff @(negedge clk) begin
    capture_data <= phy_rx_data;
    capture_valid <= phy_rx_valid;
    capture_start <= phy_rx_start;
    capture_link_up <= phy_link_up;
  end

  // retime to the rising edge, the data only with a valid beat
  logic data_clk;

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (capture_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= capture_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end
    else begin
      beat_valid <= capture_valid;
      beat_start <= capture_start;
    end
  end

  // link_up follows the pin through a reset: a register cleared by the reset would read as a fall
  // of link_up as the reset ends, and end the retrain that the reset asserts
  always_ff @(posedge clk) begin
    link_up <= capture_link_up;
  end

endmodule
