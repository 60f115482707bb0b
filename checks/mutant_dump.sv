module mutant_dump;

  int file = 0;
  string path;

  initial begin
    if ($value$plusargs("dump=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $fatal(1, "mutant_dump: cannot write %s", path);
      end
      $fwrite(file, "cycle tx_ready tx_cfg_ready tx_credit credit_reset rx_valid rx_data rx_class rx_last rx_abort rx_cfg");
      $fwrite(file, " retrain phy_tx_valid phy_tx_start phy_tx_data\n");
    end
  end

  // outputs as the bench reads them in each cycle; the PHY pins hold what the last edge took
  always @(d2d_tb.ticked) begin
    if (file != 0) begin
      $fwrite(file, "%0d %b %b %b %b %b %h %b %b %b %b", d2d_link_pkg::cycle,
              d2d_tb.tx_ready, d2d_tb.tx_cfg_ready, d2d_tb.tx_credit, d2d_tb.credit_reset, d2d_tb.rx_valid,
              d2d_tb.rx_data, d2d_tb.rx_class, d2d_tb.rx_last, d2d_tb.rx_abort, d2d_tb.rx_cfg);
      $fwrite(file, " %b %b %b %h\n", d2d_phy_pkg::retrain, d2d_phy_pkg::tx_valid, d2d_phy_pkg::tx_start,
              d2d_phy_pkg::tx_data);
      // a failing run stops the simulator before the final block, so every line is flushed
      $fflush(file);
    end
  end

  // closing line, which a run that stops on a failure never reaches
  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d\n", d2d_link_pkg::cycle);
      $fclose(file);
    end
  end

endmodule

bind d2d_tb mutant_dump dump ();
