module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_enable,
  output logic logic_reset
);

  logic sample;
  logic synced;
  logic block_q;
  logic reset_q;

  // two-stage synchronizer, assertion and release both on the clock
  always_ff @(posedge clk) begin
    sample <= rst_n;
    synced <= sample;
  end

  // ports close one cycle before the logic enters reset and open one cycle after it leaves
  always_ff @(posedge clk) begin
    block_q <= !synced || reset_q;
    reset_q <= block_q && !synced;
  end

  assign port_enable = !block_q;
  assign logic_reset = reset_q;

endmodule
