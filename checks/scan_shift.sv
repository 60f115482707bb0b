module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int WINDOW = 128;
  localparam int MAX_CYCLES = 8192;

  logic scan_clk = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // shift mode, with the functional inputs held and the outputs left open
  d2d_adapter dut (
    .tx_valid    (1'b0),
    .tx_ready    (),
    .tx_data     ('0),
    .tx_cfg      (1'b0),
    .tx_cfg_ready(),
    .tx_credit   (),
    .credit_reset(),
    .rx_valid    (),
    .rx_data     (),
    .rx_class    (),
    .rx_last     (),
    .rx_abort    (),
    .rx_cfg      (),
    .rx_credit   ('0),
    .fwd_clk     (),
    .refclk      (1'b0),
    .rst_n       (1'b1),
    .scan_clk    (scan_clk),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // 100 MHz, rising edges at multiples of 10 ns and falling edges 5 ns later
  always #5ns scan_clk = !scan_clk;

  int expected_length [CHAINS];
  int expected_inverting [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  initial begin
    string expected_file;
    string line;
    int file;
    int chain;
    int length;
    int inverting;
    int longest;
    int cycles;
    int failures;
    int measured;
    int polarity;
    int shortest;
    logic [31:0] lfsr [CHAINS];

    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "scan_shift: FAIL, no +expected file of chain lengths");
    end
    foreach (expected_length[index]) begin
      expected_length[index] = -1;
    end
    file = $fopen(expected_file, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: FAIL, cannot read %s", expected_file);
    end
    while ($fgets(line, file) > 0) begin
      if (line[0] != "#" && $sscanf(line, "%d %d %d", chain, length, inverting) == 3) begin
        expected_length[chain] = length;
        expected_inverting[chain] = inverting;
      end
    end
    $fclose(file);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (expected_length[index] < 0) begin
        $fatal(1, "scan_shift: FAIL, no expected length for chain %0d", index);
      end
      longest = expected_length[index] > longest ? expected_length[index] : longest;
      lfsr[index] = 32'h1 + 32'h9E37_79B9 * (index + 1);
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: FAIL, a chain of %0d flops is longer than the harness holds", longest);
    end

    // scan_out is read at 7 ns into each period and scan_in changes at 7.5 ns, after the
    // falling edge, so a bit passes exactly one flop per period on either edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #7ns;
      for (int index = 0; index < CHAINS; index++) begin
        seen[index][cycle] = scan_out[index];
      end
      #0.5ns;
      for (int index = 0; index < CHAINS; index++) begin
        lfsr[index] = {lfsr[index][30:0], lfsr[index][31] ^ lfsr[index][21] ^ lfsr[index][1] ^ lfsr[index][0]};
        sent[index][cycle] = lfsr[index][0];
        scan_in[index] = lfsr[index][0];
      end
      #2.5ns;
    end

    // the measured length is the first lag at which the whole pattern comes back
    failures = 0;
    longest = 0;
    shortest = MAX_CYCLES;
    for (int index = 0; index < CHAINS; index++) begin
      measured = -1;
      polarity = 0;
      for (int lag = 0; lag + WINDOW <= cycles && measured < 0; lag++) begin
        logic match;
        if ($isunknown(seen[index][lag])) begin
          continue;
        end
        polarity = seen[index][lag] ^ sent[index][0];
        match = 1'b1;
        for (int cycle = lag; cycle < cycles && match; cycle++) begin
          match = seen[index][cycle] === (sent[index][cycle - lag] ^ polarity[0]);
        end
        if (match) begin
          measured = lag;
        end
      end
      if (measured < 0) begin
        $display("scan_shift: chain %2d  the pattern never arrived at scan_out", index);
        failures++;
      end else if (measured != expected_length[index] || polarity != expected_inverting[index]) begin
        $display("scan_shift: chain %2d  measured %0d flops %0s, netlist has %0d %0s", index,
                 measured, polarity ? "inverting" : "non-inverting",
                 expected_length[index], expected_inverting[index] ? "inverting" : "non-inverting");
        failures++;
      end else begin
        $display("scan_shift: chain %2d  %0d flops, %0s", index, measured,
                 polarity ? "inverting" : "non-inverting");
        longest = measured > longest ? measured : longest;
        shortest = measured < shortest ? measured : shortest;
      end
    end

    if (failures > 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains do not shift as the netlist connects them", failures, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains of %0d to %0d flops shift at 100 MHz", CHAINS, shortest, longest);
    end
    $finish;
  end

endmodule
