// ============================================================================
// pwc_sram_sp256x64.sv     Single-port 256x64 SRAM wrapper with clock gate
// ============================================================================

module pwc_sram_sp256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clk;

  // The macro clock runs only in cycles that clock_en covers. While it is
  // stopped rd_out holds the last word read, as it does with ce low.
  pwc_icg u_icg (
    .clk     (clk),
    .en      (clock_en),
    .scan_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
