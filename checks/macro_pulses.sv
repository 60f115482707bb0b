package macro_pulses_pkg;

  int file = 0;
  int monitors = 0;
  int written = 0;

  function automatic void open_table();
    string path;
    if (file != 0 || !$value$plusargs("pulses=%s", path)) begin
      return;
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "macro_pulses: cannot write %s", path);
    end
    $fwrite(file, "instance pin pulses accesses writes without_access\n");
  endfunction

  // the last monitor to write its row closes the table, so a table without its closing line is short
  function automatic void write_row(string path, string pin, longint pulses, longint accesses, longint writes);
    if (file == 0) begin
      return;
    end
    $fwrite(file, "%s %s %0d %0d %0d %0d\n", path, pin, pulses, accesses, writes, pulses - accesses);
    written++;
    if (written == monitors) begin
      $fwrite(file, "end %0d\n", written);
      $fclose(file);
      file = 0;
    end
  endfunction

endpackage

module macro_pulses #(
  parameter string PIN = "clk"
) (
  input logic clk,
  input logic access,
  input logic write
);

  longint pulses = 0;
  longint accesses = 0;
  longint writes = 0;
  string path;

  // the row names the macro instance, not the monitor inside it
  initial begin
    path = $sformatf("%m");
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        path = path.substr(0, index - 1);
        break;
      end
    end
    macro_pulses_pkg::monitors++;
    macro_pulses_pkg::open_table();
  end

  // the enable is taken at the edge, as the macro model takes it
  always_ff @(posedge clk) begin
    pulses <= pulses + 1;
    if (access) begin
      accesses <= accesses + 1;
    end
    if (access && write) begin
      writes <= writes + 1;
    end
  end

  final begin
    macro_pulses_pkg::write_row(path, PIN, pulses, accesses, writes);
  end

endmodule

bind fakeregfile_64x64 macro_pulses #(.PIN("wclk")) wclk_pulses (.clk(wclk), .access(wen_in), .write(wen_in));
bind fakeregfile_64x64 macro_pulses #(.PIN("rclk")) rclk_pulses (.clk(rclk), .access(ren_in), .write(1'b0));
bind fakeram_256x64 macro_pulses #(.PIN("clk")) clk_pulses (.clk(clk), .access(ce_in), .write(we_in));
