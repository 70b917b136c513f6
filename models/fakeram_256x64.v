// ============================================================================
// fakeram_256x64.v         Simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [63:0] rd_out;
  input  wire [7:0]  addr_in;
  input  wire        we_in;
  input  wire [63:0] wd_in;
  input  wire        clk;
  input  wire        ce_in;

  reg [63:0] mem [0:255];

  // A write also reads, and returns the word held before the write.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
