// ============================================================================
// pwc_sram_1r1w128x64.sv   Two-port 128x64 register file wrapper with gates
// ============================================================================

module pwc_sram_1r1w128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_clock_en,
  input  logic        write_clock_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  // Each port has its own gate. While the read clock is stopped rdata_out
  // holds the last word read, as it does with ren low.
  pwc_icg u_read_icg (
    .clk     (clk),
    .en      (read_clock_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  pwc_icg u_write_icg (
    .clk     (clk),
    .en      (write_clock_en),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
