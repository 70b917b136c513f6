// ============================================================================
// pwc_rst_sync.sv          Core reset synchronizer with scan bypass
// ============================================================================

module pwc_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test mode the core reset follows rst_n directly, so that the tester
  // controls it and the two flops above stay out of the scan chains.
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
