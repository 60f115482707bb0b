module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // select is static in each mode, so no glitch-free switch is needed. The kit's AO22 takes each
  // clock on one pin, so the timer sees one arc per clock through the mux:
  // clk_out = clk_func & !select | clk_test & select
  logic select_n;

  assign select_n = !select;

  AO22x2_ASAP7_75t_SL u_mux (
    .A1(clk_func),
    .A2(select_n),
    .B1(clk_test),
    .B2(select),
    .Y (clk_out)
  );

endmodule
