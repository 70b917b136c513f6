// ============================================================================
// pwc_loop_tb.sv           Fixed-loop length and PRG rate harness
// ============================================================================

`timescale 1ns/1ps

module pwc_loop_tb #(
  parameter int LANES = 2,
  parameter int PRGS  = 6
);

  localparam real CLK_HALF_NS   = 0.4715;
  localparam real HCLK_HALF_NS  = 1.25;
  localparam real DRIVE_NS      = 0.1;
  localparam int  PRG_BEATS     = 256;
  localparam int  OUTPUT_BEATS  = 32;
  localparam int  WATCHDOG      = 1200 * PRGS + 4000;
  localparam int  FIRST_STEADY  = 2;
  localparam logic [2:0] OP_NORM = 3'd1;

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
  wire         m_axis_tlast;
  wire  [19:0] m_axis_tuser;
  logic        hclk;
  logic        hresetn;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  wire  [7:0]  scan_out;

  pwc #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (1'b0),
    .haddr         (12'h000),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hwdata        (32'h0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = !clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #(HCLK_HALF_NS) hclk = !hclk;
  end

  // --------------------------------------------------------------------------
  // Loop monitor
  // --------------------------------------------------------------------------

  // The loop runs from the cycle that reads the last word of column j in its
  // norm pass to the cycle that writes word 10j, the first normalized pair,
  // in the scale pass. It is counted in clk edges between the two, as the
  // assertion in pwc_seq counts it. Both ends are checked at the SRAM pins.
  int cycle;
  int read_cycle [4];
  bit read_seen  [4];
  int loops;
  int loop_worst;
  int loop_best;
  int pin_errors;
  int engine_starts [$];
  int engine_ends   [$];
  int set_cycles    [$];

  always @(negedge clk) begin
    logic       bank;
    logic [1:0] column;
    cycle++;
    bank = dut.u_seq.engine_bank;

    if (dut.u_seq.slot_issue === 1'b1 && dut.u_seq.token.norm_end === 1'b1) begin
      column = dut.u_seq.pass_column;
      if (dut.work_ren[bank] !== 1'b1 || (bank ? dut.work_raddr1 : dut.work_raddr0) !== 7'(10 * column + 9)) begin
        $display("FAIL  norm read of column %0d not seen at the SRAM in cycle %0d", column, cycle);
        pin_errors++;
      end
      read_cycle[column] = cycle;
      read_seen[column]  = 1'b1;
    end

    if (dut.pivot_write === 1'b1 && dut.pivot_pair === 4'd0) begin
      column = dut.pivot_column;
      if (dut.work_wen[bank] !== 1'b1 || (bank ? dut.work_waddr1 : dut.work_waddr0) !== 7'(10 * column)) begin
        $display("FAIL  first scaled write of column %0d not seen at the SRAM in cycle %0d", column, cycle);
        pin_errors++;
      end
      if (!read_seen[column]) begin
        $display("FAIL  scaled write of column %0d without its norm read", column);
        pin_errors++;
      end
      else begin
        $display("LOOP  prg %0d column %0d cycles %0d", engine_starts.size() - 1, column, cycle - read_cycle[column]);
        if (loops == 0 || cycle - read_cycle[column] > loop_worst) loop_worst = cycle - read_cycle[column];
        if (loops == 0 || cycle - read_cycle[column] < loop_best) loop_best = cycle - read_cycle[column];
        loops++;
      end
      read_seen[column] = 1'b0;
    end

    if (dut.u_seq.engine_start === 1'b1) engine_starts.push_back(cycle);
    if (dut.u_seq.slot_issue === 1'b1 && dut.u_seq.prg_end === 1'b1) engine_ends.push_back(cycle);
  end

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  logic [63:0] beats   [0:PRGS*PRG_BEATS-1];
  logic [63:0] weights [0:PRGS*OUTPUT_BEATS-1];
  logic [19:0] users   [0:PRGS-1];
  int          out_beats;
  int          mismatches;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1) begin
      if (out_beats >= PRGS * OUTPUT_BEATS) begin
        mismatches++;
      end
      else begin
        if (m_axis_tdata !== weights[out_beats] || m_axis_tuser !== users[out_beats / OUTPUT_BEATS]
            || m_axis_tlast !== (out_beats % OUTPUT_BEATS == OUTPUT_BEATS - 1)) begin
          if (mismatches == 0)
            $display("FAIL  weight beat %0d: %h user %h, expected %h user %h", out_beats, m_axis_tdata,
                     m_axis_tuser, weights[out_beats], users[out_beats / OUTPUT_BEATS]);
          mismatches++;
        end
        if (m_axis_tlast === 1'b1) set_cycles.push_back(cycle);
      end
      out_beats++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic bit readable(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  initial begin
    int index;
    int waited;
    int engine_sum;
    int interval;

    if (!readable("tests/cases/workload.in.hex") || !readable("tests/cases/workload.out.hex")
        || !readable("tests/cases/workload.user.hex")) begin
      $display("FAIL  vectors: tests/cases/workload.* cannot be read");
      $finish;
    end
    $readmemh("tests/cases/workload.in.hex", beats, 0, PRGS * PRG_BEATS - 1);
    $readmemh("tests/cases/workload.out.hex", weights, 0, PRGS * OUTPUT_BEATS - 1);
    $readmemh("tests/cases/workload.user.hex", users, 0, PRGS - 1);
    if ($isunknown(beats[PRGS * PRG_BEATS - 1]) || $isunknown(weights[PRGS * OUTPUT_BEATS - 1])
        || $isunknown(users[PRGS - 1])) begin
      $display("FAIL  vectors: tests/cases/workload.* hold fewer than %0d PRGs", PRGS);
      $finish;
    end

    rst_n         = 1'b0;
    hresetn       = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
    repeat (10) @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;

    // The core runs on the reset configuration (32 candidates), which the
    // fabric sends without any register access.
    index  = 0;
    waited = 0;
    while (index < PRGS * PRG_BEATS && waited < WATCHDOG) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beats[index];
      s_axis_tlast  = index % PRG_BEATS == PRG_BEATS - 1;
      @(posedge clk);
      if (s_axis_tready === 1'b1) index++;
      waited++;
      #(DRIVE_NS);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;

    while (out_beats < PRGS * OUTPUT_BEATS && waited < WATCHDOG) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);

    // Results
    if (index < PRGS * PRG_BEATS || out_beats < PRGS * OUTPUT_BEATS)
      $display("FAIL  traffic: %0d of %0d beats in, %0d of %0d out within %0d cycles", index,
               PRGS * PRG_BEATS, out_beats, PRGS * OUTPUT_BEATS, WATCHDOG);
    else if (mismatches)
      $display("FAIL  weights: %0d of %0d beats differ from tests/cases/workload.out.hex", mismatches, out_beats);
    else
      $display("PASS  weights: %0d PRGs match tests/cases/workload.out.hex", PRGS);
    if (pin_errors)
      $display("FAIL  sram_pins: %0d loop ends not seen at the SRAM pins", pin_errors);

    engine_sum = 0;
    for (int k = 0; k < engine_ends.size() && k < engine_starts.size(); k++) begin
      engine_sum += engine_ends[k] - engine_starts[k] + 1;
    end
    interval = set_cycles.size() > FIRST_STEADY + 1
             ? (set_cycles[set_cycles.size() - 1] - set_cycles[FIRST_STEADY]) / (set_cycles.size() - 1 - FIRST_STEADY)
             : 0;
    $display("RESULT lanes %0d loops %0d worst %0d best %0d engine %0d interval %0d", LANES, loops, loop_worst,
             loop_best, engine_ends.size() ? engine_sum / engine_ends.size() : 0, interval);
    $finish;
  end

endmodule
