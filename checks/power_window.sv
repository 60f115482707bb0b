module power_window_tb;

  timeunit 1ns;
  timeprecision 1ps;

  string dump_path;

  d2d_tb bench ();

  // the bench's cycle count, dumped beside the block's nets so that a window can be named in cycles
  wire [63:0] bench_cycle = d2d_link_pkg::cycle;

  initial begin
    if (!$value$plusargs("dump=%s", dump_path)) begin
      $fatal(1, "power_window: no dump file given (+dump=FILE)");
    end
    $dumpfile(dump_path);
    $dumpvars(1, power_window_tb);
    $dumpvars(0, bench.dut);
  end

  final begin
    $display("power_window: run ended at %0.3f ns in cycle %0d", $realtime, d2d_link_pkg::cycle);
  end

endmodule
