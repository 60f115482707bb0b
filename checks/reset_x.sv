module reset_x_tb #(
  parameter int NUM_CLASSES = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [31:0] ID_VALUE = 32'hD2D0_0000 + NUM_CLASSES;

  int reset_cycles;
  int open_cycles;
  int link_up_cycle;
  int request_cycle;
  logic requested;

  logic refclk = 1'b0;
  logic rst_n = 1'bx;
  logic tx_valid = 1'b0;
  logic [255:0] tx_data = '0;
  logic tx_cfg = 1'b0;
  logic [NUM_CLASSES-1:0] rx_credit = '0;
  logic tx_ready;
  logic tx_cfg_ready;
  logic [NUM_CLASSES-1:0] tx_credit;
  logic credit_reset;
  logic rx_valid;
  logic [255:0] rx_data;
  logic [1:0] rx_class;
  logic rx_last;
  logic rx_abort;
  logic rx_cfg;
  logic fwd_clk;
  logic [15:0] scan_out;

`ifdef GATE_LEVEL
  d2d_adapter dut (
`else
  d2d_adapter #(
    .NUM_CLASSES(NUM_CLASSES)
  ) dut (
`endif
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_cfg      (tx_cfg),
    .tx_cfg_ready(tx_cfg_ready),
    .tx_credit   (tx_credit),
    .credit_reset(credit_reset),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .rx_class    (rx_class),
    .rx_last     (rx_last),
    .rx_abort    (rx_abort),
    .rx_cfg      (rx_cfg),
    .rx_credit   (rx_credit),
    .fwd_clk     (fwd_clk),
    .refclk      (refclk),
    .rst_n       (rst_n),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  always #0.5ns refclk = !refclk;

  // control outputs by name, the phy's transmit controls at its own pins
  localparam int CONTROLS = 11;
  string control_name [CONTROLS] = '{"tx_ready", "tx_cfg_ready", "tx_credit", "credit_reset",
                                     "rx_valid", "rx_last", "rx_abort", "rx_cfg",
                                     "phy tx_valid", "phy tx_start", "phy retrain"};
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];

  function automatic logic [CONTROLS-1:0] controls_unknown();
    logic [CONTROLS-1:0] unknown;
    unknown[0] = $isunknown(tx_ready);
    unknown[1] = $isunknown(tx_cfg_ready);
    unknown[2] = $isunknown(tx_credit);
    unknown[3] = $isunknown(credit_reset);
    unknown[4] = $isunknown(rx_valid);
    unknown[5] = $isunknown(rx_last);
    unknown[6] = $isunknown(rx_abort);
    unknown[7] = $isunknown(rx_cfg);
    unknown[8] = $isunknown(dut.u_phy.tx_valid);
    unknown[9] = $isunknown(dut.u_phy.tx_start);
    unknown[10] = $isunknown(dut.u_phy.retrain);
    return unknown;
  endfunction

  initial begin
    logic [CONTROLS-1:0] unknown;
    int failures;
    int data_failures;
    int phy_beats;
    int responses;
    logic [31:0] response_value;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 8;
    end
    if (!$value$plusargs("open_cycles=%d", open_cycles)) begin
      open_cycles = 600;
    end
    link_up_cycle = 32;
    request_cycle = 64;
    requested = 1'b0;
    failures = 0;
    data_failures = 0;
    phy_beats = 0;
    responses = 0;
    response_value = 'x;
    foreach (unknown_count[index]) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end

    // The design's assertions are held off until rst_n rises, because their disable
    // condition is itself unknown before the reset has reached the logic.
    $assertoff(0);

    // rst_n unknown for two edges, then low for exactly reset_cycles edges; every input
    // changes three quarters of a period after a rising edge
    repeat (2) @(posedge refclk);
    #0.75ns;
    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge refclk);
    #0.75ns;
    rst_n = 1'b1;
    $asserton(0);

    // the ports open on the fourth edge after rst_n rises
    repeat (4) @(posedge refclk);

    for (int cycle = 0; cycle < open_cycles; cycle++) begin
      #0.75ns;

      // samples for the next edge
      unknown = controls_unknown();
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown_count[index]++;
          failures++;
        end
      end
      if (rx_valid === 1'b1 && $isunknown({rx_data, rx_class})) begin
        if (data_failures == 0) begin
          $display("reset_x: rx_data or rx_class unknown with rx_valid high, open cycle %0d", cycle);
        end
        data_failures++;
      end
      if (dut.u_phy.tx_valid === 1'b1) begin
        phy_beats++;
        if ($isunknown(dut.u_phy.tx_data)) begin
          if (data_failures == 0) begin
            $display("reset_x: phy tx_data unknown with tx_valid high, open cycle %0d", cycle);
          end
          data_failures++;
        end
      end
      if (rx_valid === 1'b1 && rx_cfg === 1'b1) begin
        responses++;
        response_value = rx_data[63:32];
      end

      // drive for the next edge: link_up, then one read of ID
      if (cycle == link_up_cycle) begin
        d2d_phy_pkg::link_up = 1'b1;
      end
      tx_valid = 1'b0;
      tx_cfg = 1'b0;
      tx_data = '0;
      if (cycle >= request_cycle && tx_cfg_ready === 1'b1 && !requested) begin
        tx_valid = 1'b1;
        tx_cfg = 1'b1;
        tx_data[15:8] = ID_ADDRESS;
        requested = 1'b1;
      end

      @(posedge refclk);
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("reset_x: %s unknown at %0d samples, first at open cycle %0d",
                 control_name[index], unknown_count[index], first_unknown[index]);
      end
    end

    // a run that never reached the logic must not pass
    if (responses != 1 || response_value !== ID_VALUE) begin
      $display("reset_x: expected one configuration response with ID %h, saw %0d with %h",
               ID_VALUE, responses, response_value);
      failures++;
    end
    if (phy_beats == 0) begin
      $display("reset_x: no beat reached the phy");
      failures++;
    end

    if (failures + data_failures > 0) begin
      $error("reset_x: FAIL, %0d unknown or missing observations in %0d open cycles after a reset of %0d cycles",
             failures + data_failures, open_cycles, reset_cycles);
    end else begin
      $display("reset_x: PASS, %0d controls known on every edge for %0d open cycles after a reset of %0d cycles (%0d phy beats, ID %h)",
               CONTROLS, open_cycles, reset_cycles, phy_beats, response_value);
    end
    $finish;
  end

endmodule
