// ============================================================================
// INVx1_ASAP7_75t_L.v      Kit cell simulation model, from its Liberty function
// ============================================================================

module INVx1_ASAP7_75t_L (
  Y,
  A
);

  output wire Y;
  input  wire A;

  assign Y = ~A;

endmodule
