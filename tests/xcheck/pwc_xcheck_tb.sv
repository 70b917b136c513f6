// ============================================================================
// pwc_xcheck_tb.sv         Four-state reset check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module pwc_xcheck_tb;

  localparam real CLK_HALF_NS   = 0.4715;
  localparam real HCLK_HALF_NS  = 1.25;
  localparam real HCLK_PHASE_NS = 0.317;
  localparam real DRIVE_NS      = 0.1;

  localparam int  PRG_BEATS     = 256;
  localparam int  OUTPUT_BEATS  = 32;
  localparam int  WATCHDOG      = 4000;

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  wire         s_axis_tready;
  logic        s_axis_tlast;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  wire         m_axis_tlast;
  wire  [19:0] m_axis_tuser;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  pwc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = !clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever #(HCLK_HALF_NS) hclk = !hclk;
  end

  // --------------------------------------------------------------------------
  // Output monitors
  // --------------------------------------------------------------------------

  // A domain's outputs are judged from the first edge after its reset has
  // acted, and from then on in every cycle, through later resets of either
  // domain. The core is given the five edges that the interface allows.
  localparam int CORE_OUTPUTS   = 4;
  localparam int FABRIC_OUTPUTS = 3;

  bit    core_armed;
  bit    fabric_armed;
  int    core_cycles;
  int    fabric_cycles;
  int    core_bad   [CORE_OUTPUTS];
  int    fabric_bad [FABRIC_OUTPUTS];
  real   core_first [CORE_OUTPUTS];
  real   fabric_first [FABRIC_OUTPUTS];
  string core_names   [CORE_OUTPUTS];
  string fabric_names [FABRIC_OUTPUTS];
  string phase = "power-up";

  initial begin
    core_names[0]   = "s_axis_tready";
    core_names[1]   = "m_axis_tvalid";
    core_names[2]   = "m_axis_tlast";
    core_names[3]   = "scan_out";
    fabric_names[0] = "hreadyout";
    fabric_names[1] = "hresp";
    fabric_names[2] = "irq";
  end

  function automatic bit unknown(input logic [7:0] value);
    return ^value === 1'bx;
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      logic [7:0] values [CORE_OUTPUTS];
      values[0] = {7'd0, s_axis_tready};
      values[1] = {7'd0, m_axis_tvalid};
      values[2] = {7'd0, m_axis_tlast};
      values[3] = scan_out;
      core_cycles++;
      for (int k = 0; k < CORE_OUTPUTS; k++) begin
        if (unknown(values[k])) begin
          if (core_bad[k] == 0) begin
            core_first[k] = $realtime;
            $display("X     %s = %b at %0.3f ns (%s)", core_names[k], values[k], $realtime, phase);
          end
          core_bad[k]++;
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      logic [7:0] values [FABRIC_OUTPUTS];
      values[0] = {7'd0, hreadyout};
      values[1] = {7'd0, hresp};
      values[2] = {7'd0, irq};
      fabric_cycles++;
      for (int k = 0; k < FABRIC_OUTPUTS; k++) begin
        if (unknown(values[k])) begin
          if (fabric_bad[k] == 0) begin
            fabric_first[k] = $realtime;
            $display("X     %s = %b at %0.3f ns (%s)", fabric_names[k], values[k], $realtime, phase);
          end
          fabric_bad[k]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  logic [63:0] beats [0:PRG_BEATS-1];
  int          weight_beats;
  int          weight_sets;
  int          errors;

  task automatic fail(input string message);
    $display("FAIL  %s", message);
    errors++;
  endtask

  task automatic core_edges(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic fabric_edges(input int count);
    repeat (count) @(posedge hclk);
    #(DRIVE_NS);
  endtask

  // Single AHB transfer, address phase then data phase
  task automatic ahb(input bit write, input logic [11:0] address, input logic [2:0] size,
                     input logic [31:0] data);
    int waited;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = size;
    fabric_edges(1);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < 16) begin
      fabric_edges(1);
      waited++;
    end
    fabric_edges(1);
  endtask

  task automatic wait_ready(input string label);
    int waited = 0;
    while (s_axis_tready !== 1'b1 && waited < WATCHDOG) begin
      core_edges(1);
      waited++;
    end
    if (s_axis_tready !== 1'b1) fail($sformatf("%s: s_axis_tready not high within %0d cycles", label, WATCHDOG));
  endtask

  // Sends beats first to last-1 of the PRG, with tlast on the PRG's last beat
  task automatic send(input int first, input int last);
    int index = first;
    int waited = 0;
    while (index < last && waited < WATCHDOG) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beats[index];
      s_axis_tlast  = index == PRG_BEATS - 1;
      @(posedge clk);
      if (s_axis_tready === 1'b1) index++;
      waited++;
      #(DRIVE_NS);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    if (index < last) fail($sformatf("intake stalled at beat %0d", index));
  endtask

  task automatic wait_set(input string label);
    int start = weight_sets;
    int waited = 0;
    while (weight_sets == start && waited < WATCHDOG) begin
      core_edges(1);
      waited++;
    end
    if (weight_sets == start) fail($sformatf("%s: no weight set within %0d cycles", label, WATCHDOG));
  endtask

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      weight_beats++;
      if (m_axis_tlast === 1'b1) weight_sets++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int file;

    file = $fopen("tests/cases/workload.in.hex", "r");
    if (file == 0) begin
      $display("FAIL  vectors: tests/cases/workload.in.hex cannot be read");
      $display("XCHECK FAIL");
      $finish;
    end
    $fclose(file);
    $readmemh("tests/cases/workload.in.hex", beats);

    rst_n         = 1'b0;
    hresetn       = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
    m_axis_tready = 1'b1;
    hsel          = 1'b0;
    haddr         = '0;
    htrans        = 2'b00;
    hwrite        = 1'b0;
    hsize         = 3'b010;
    hwdata        = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Both resets from an unknown start
    fork
      begin
        core_edges(5);
        core_armed = 1'b1;
      end
      begin
        fabric_edges(1);
        fabric_armed = 1'b1;
      end
    join
    fabric_edges(4);
    hresetn = 1'b1;
    core_edges(3);
    rst_n = 1'b1;

    // One PRG through, with register traffic and an ERROR response
    phase = "first PRG";
    ahb(1'b1, REG_IRQ_ENABLE, 3'b010, 32'h7);
    ahb(1'b0, REG_STATUS, 3'b010, 32'h0);
    ahb(1'b1, REG_STATUS, 3'b000, 32'h0);
    wait_ready("after both resets");
    send(0, PRG_BEATS);
    wait_set("first PRG");
    fabric_edges(24);
    if (irq !== 1'b1) fail("irq not raised by PRG_DONE");
    ahb(1'b1, REG_IRQ_STATUS, 3'b010, 32'h7);

    // Core reset alone, in the middle of a PRG
    phase = "core reset";
    wait_ready("before the core reset");
    send(0, 100);
    rst_n = 1'b0;
    core_edges(8);
    rst_n = 1'b1;
    phase = "after core reset";
    wait_ready("after the core reset");
    send(0, PRG_BEATS);

    // Fabric reset alone, while the engine works and an event is due
    phase = "fabric reset";
    fabric_edges(20);
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b0;
    fabric_edges(3);
    hresetn = 1'b1;
    phase = "after fabric reset";
    wait_set("after both single resets");
    ahb(1'b0, REG_IRQ_STATUS, 3'b010, 32'h0);
    ahb(1'b1, REG_CTRL, 3'b010, 32'h1);
    ahb(1'b0, REG_STATUS, 3'b010, 32'h0);
    core_edges(40);

    // Results
    for (int k = 0; k < CORE_OUTPUTS; k++) begin
      if (core_bad[k] == 0)
        $display("PASS  %s: 0 or 1 in all %0d core cycles after reset", core_names[k], core_cycles);
      else
        fail($sformatf("%s: X or Z in %0d of %0d core cycles, first at %0.3f ns", core_names[k],
             core_bad[k], core_cycles, core_first[k]));
    end
    for (int k = 0; k < FABRIC_OUTPUTS; k++) begin
      if (fabric_bad[k] == 0)
        $display("PASS  %s: 0 or 1 in all %0d fabric cycles after reset", fabric_names[k], fabric_cycles);
      else
        fail($sformatf("%s: X or Z in %0d of %0d fabric cycles, first at %0.3f ns", fabric_names[k],
             fabric_bad[k], fabric_cycles, fabric_first[k]));
    end
    if (weight_sets == 2 && weight_beats == 2 * OUTPUT_BEATS)
      $display("PASS  traffic: %0d weight sets of %0d beats", weight_sets, OUTPUT_BEATS);
    else
      fail($sformatf("traffic: %0d weight sets and %0d beats, expected 2 and %0d", weight_sets,
           weight_beats, 2 * OUTPUT_BEATS));

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
