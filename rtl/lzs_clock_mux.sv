// Clock select on a kit mux cell, so synthesis keeps one known cell in the clock path
module lzs_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_1 u_cell (
    .A0(clk_func),
    .A1(clk_test),
    .S(select),
    .X(clk_out)
  );

endmodule
