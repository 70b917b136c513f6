// ============================================================================
// pwc_clk_mux.sv           Fabric clock select for test mode
// ============================================================================

module pwc_clk_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic out_clk
);

  logic test_mode_n;

  // Kit cells are instantiated so that synthesis cannot restructure the clock
  // path. test_mode is static, so the AND-OR cannot glitch.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (func_clk),
    .B2 (test_mode_n),
    .Y  (out_clk)
  );

endmodule
