// Test clock select for the APB clock domain.
module cde_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,     // static scan_mode
  output logic clk_out
);

  assign clk_out = test_select ? test_clk : functional_clk;

endmodule
