// Clock select for the APB registers: clk in test mode, pclk otherwise.
// test_mode changes only while both resets are held, so no glitch reaches a live register.
module acl_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? test_clk : functional_clk;

endmodule
