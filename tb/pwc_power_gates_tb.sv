// ============================================================================
// pwc_power_gates_tb.sv    Activity bench of the SRAM and register gates
// ============================================================================

`timescale 1ns/1ps

module pwc_power_gates_tb;

  localparam real CLK_HIGH_NS   = 0.472;
  localparam real CLK_LOW_NS    = 0.471;
  localparam real HCLK_HALF_NS  = 1.25;
  localparam real HCLK_PHASE_NS = 0.317;
  localparam real DRIVE_NS      = 0.1;
  localparam real WATCHDOG_NS   = 20000.0;

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_COUNT      = 12'h010;
  localparam logic [11:0] REG_PRG_COUNT  = 12'h01C;

  localparam logic [31:0] XFER_BUSY      = 32'h1;
  localparam logic [31:0] COMMIT_PENDING = 32'h2;
  localparam logic [31:0] CORE_READY     = 32'h4;
  localparam logic [31:0] PRG_DONE       = 32'h1;

  localparam int CANDIDATES   = 4;
  localparam int PRGS         = 2;
  localparam int PRG_BEATS    = 8 * CANDIDATES;
  localparam int OUTPUT_BEATS = 32;
  localparam int POLL_LIMIT   = 100;

  // m_axis_tready is low in one cycle of every STALL_PERIOD while the PRGs
  // pass, because the skid register loads only under back-pressure.
  localparam int STALL_PERIOD = 3;

  localparam int STOP_EDGES   = 4;
  localparam int IDLE_CYCLES  = 500;
  localparam int SCAN_CYCLES  = 100;
  localparam int RESET_CYCLES = 20;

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
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever #(HCLK_HALF_NS) hclk = !hclk;
  end

  // --------------------------------------------------------------------------
  // Gate list
  // --------------------------------------------------------------------------

  localparam int GATES       = 29;
  localparam int INTAKE_UNIT = 8;

  string gate_name [GATES] = '{
    "u_intake_ram0.ram_clk", "u_intake_ram1.ram_clk",
    "u_work_ram0.read_clk", "u_work_ram0.write_clk",
    "u_work_ram1.read_clk", "u_work_ram1.write_clk",
    "u_wfifo_ram.read_clk", "u_wfifo_ram.write_clk",
    "intake_clk", "u_intake.beat_clk",
    "u_outfifo.output_clk", "u_outfifo.skid_clk",
    "u_pivot.g_pair[0].pair_clk", "u_pivot.g_pair[1].pair_clk",
    "u_pivot.g_pair[2].pair_clk", "u_pivot.g_pair[3].pair_clk",
    "u_pivot.g_pair[4].pair_clk", "u_pivot.g_pair[5].pair_clk",
    "u_pivot.g_pair[6].pair_clk", "u_pivot.g_pair[7].pair_clk",
    "u_pivot.g_pair[8].pair_clk", "u_pivot.g_pair[9].pair_clk",
    "u_pivot.q2_clk[0]", "u_pivot.q2_clk[1]", "u_pivot.q2_clk[2]", "u_pivot.q2_clk[3]",
    "u_pivot.g_coeff[1].coeff_clk", "u_pivot.g_coeff[2].coeff_clk",
    "u_pivot.g_coeff[3].coeff_clk"
  };

  // Intended enable of each gate, rebuilt from the signals that drive it so
  // that a wrong connection at the gate shows up. gate_use marks the cycles
  // in which the clocked macro or register must take an edge.
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_use;

  logic pivot_write;
  logic [3:0] pivot_pair;
  logic [1:0] pivot_column;
  logic coeff_load;
  logic [1:0] coeff_column;

  assign pivot_write  = dut.u_pivot.pivot_write;
  assign pivot_pair   = dut.u_pivot.pivot_pair;
  assign pivot_column = dut.u_pivot.pivot_column;
  assign coeff_load   = dut.u_pivot.coeff_load;
  assign coeff_column = dut.u_pivot.coeff_column;

  // SRAM ports
  assign gate_enable[0] = dut.intake_ce[0];
  assign gate_enable[1] = dut.intake_ce[1];
  assign gate_enable[2] = dut.work_read_clock_en[0];
  assign gate_enable[3] = dut.work_wen[0];
  assign gate_enable[4] = dut.work_read_clock_en[1];
  assign gate_enable[5] = dut.work_wen[1];
  assign gate_enable[6] = dut.wfifo_read_clock_en;
  assign gate_enable[7] = dut.fifo_wen;

  assign gate_use[0] = dut.intake_ce[0];
  assign gate_use[1] = dut.intake_ce[1];
  assign gate_use[2] = dut.work_ren[0];
  assign gate_use[3] = dut.work_wen[0];
  assign gate_use[4] = dut.work_ren[1];
  assign gate_use[5] = dut.work_wen[1];
  assign gate_use[6] = dut.wfifo_ren;
  assign gate_use[7] = dut.wfifo_wen;

  // Intake unit and beat register
  assign gate_enable[8] = dut.intake_busy | dut.core_rst;
  assign gate_enable[9] = s_axis_tvalid;

  // Output and skid registers
  assign gate_enable[10] = (!dut.u_outfifo.m_axis_tvalid | m_axis_tready)
                           & (dut.u_outfifo.skid_valid | dut.u_outfifo.inflight);
  assign gate_enable[11] = dut.u_outfifo.m_axis_tvalid & !m_axis_tready & dut.u_outfifo.inflight;

  // Pivot pairs, Q2 groups and coefficients
  for (genvar pair = 0; pair < 10; pair++) begin : g_pair_enable
    assign gate_enable[12 + pair] = pivot_write && pivot_pair == 4'(pair);
  end

  assign gate_enable[22] = pivot_write && pivot_pair == 4'd8 && pivot_column == 2'd0;
  assign gate_enable[23] = pivot_write && pivot_pair == 4'd8 && pivot_column == 2'd1;
  assign gate_enable[24] = pivot_write && pivot_pair == 4'd8 && pivot_column == 2'd2;
  assign gate_enable[25] = pivot_write && pivot_pair == 4'd9 && pivot_column == 2'd2;

  for (genvar column = 1; column < 4; column++) begin : g_coeff_enable
    assign gate_enable[25 + column] = coeff_load && coeff_column == 2'(column);
  end

  // The beat register must load on every accepted beat, and may load on
  // any valid one.
  assign gate_use[8]          = gate_enable[8];
  assign gate_use[9]          = s_axis_tvalid & s_axis_tready;
  assign gate_use[GATES-1:10] = gate_enable[GATES-1:10];

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int   gate_edges   [GATES];
  int   gate_seen    [GATES];
  int   gate_last    [GATES];
  int   gate_enabled [GATES];
  int   gate_used    [GATES];
  bit   enable_held  [GATES];
  bit   use_held     [GATES];
  int   cycle        = 0;
  bit   core_armed   = 1'b0;
  int   weight_beats = 0;
  int   tlast_beats  = 0;
  int   taken_cycle  = 0;
  int   reset_cycles = 0;
  event sampled;

  initial begin
    for (int k = 0; k < GATES; k++) begin
      gate_edges[k]   = 0;
      gate_seen[k]    = 0;
      gate_last[k]    = 0;
      gate_enabled[k] = 0;
      gate_used[k]    = 0;
      enable_held[k]  = 1'b0;
      use_held[k]     = 1'b0;
    end
  end

  always @(posedge dut.u_intake_ram0.ram_clk)            gate_edges[0]++;
  always @(posedge dut.u_intake_ram1.ram_clk)            gate_edges[1]++;
  always @(posedge dut.u_work_ram0.read_clk)             gate_edges[2]++;
  always @(posedge dut.u_work_ram0.write_clk)            gate_edges[3]++;
  always @(posedge dut.u_work_ram1.read_clk)             gate_edges[4]++;
  always @(posedge dut.u_work_ram1.write_clk)            gate_edges[5]++;
  always @(posedge dut.u_wfifo_ram.read_clk)             gate_edges[6]++;
  always @(posedge dut.u_wfifo_ram.write_clk)            gate_edges[7]++;
  always @(posedge dut.intake_clk)                       gate_edges[8]++;
  always @(posedge dut.u_intake.beat_clk)                gate_edges[9]++;
  always @(posedge dut.u_outfifo.output_clk)             gate_edges[10]++;
  always @(posedge dut.u_outfifo.skid_clk)               gate_edges[11]++;
  always @(posedge dut.u_pivot.g_pair[0].pair_clk)       gate_edges[12]++;
  always @(posedge dut.u_pivot.g_pair[1].pair_clk)       gate_edges[13]++;
  always @(posedge dut.u_pivot.g_pair[2].pair_clk)       gate_edges[14]++;
  always @(posedge dut.u_pivot.g_pair[3].pair_clk)       gate_edges[15]++;
  always @(posedge dut.u_pivot.g_pair[4].pair_clk)       gate_edges[16]++;
  always @(posedge dut.u_pivot.g_pair[5].pair_clk)       gate_edges[17]++;
  always @(posedge dut.u_pivot.g_pair[6].pair_clk)       gate_edges[18]++;
  always @(posedge dut.u_pivot.g_pair[7].pair_clk)       gate_edges[19]++;
  always @(posedge dut.u_pivot.g_pair[8].pair_clk)       gate_edges[20]++;
  always @(posedge dut.u_pivot.g_pair[9].pair_clk)       gate_edges[21]++;
  always @(posedge dut.u_pivot.q2_clk[0])                gate_edges[22]++;
  always @(posedge dut.u_pivot.q2_clk[1])                gate_edges[23]++;
  always @(posedge dut.u_pivot.q2_clk[2])                gate_edges[24]++;
  always @(posedge dut.u_pivot.q2_clk[3])                gate_edges[25]++;
  always @(posedge dut.u_pivot.g_coeff[1].coeff_clk)     gate_edges[26]++;
  always @(posedge dut.u_pivot.g_coeff[2].coeff_clk)     gate_edges[27]++;
  always @(posedge dut.u_pivot.g_coeff[3].coeff_clk)     gate_edges[28]++;

  // Everything is sampled at the falling edge of clk, so cycle n holds the
  // rising edge just before it. An enable sampled here opens the gate for
  // the next rising edge, so it is counted one cycle late to line up with
  // gate_seen. The sequence waits on sampled, never on the clock.
  always @(negedge clk) begin
    cycle++;
    for (int k = 0; k < GATES; k++) begin
      if (gate_edges[k] != gate_seen[k]) begin
        gate_seen[k] = gate_edges[k];
        gate_last[k] = cycle;
      end
      gate_enabled[k] += int'(enable_held[k]);
      gate_used[k]    += int'(use_held[k]);
      enable_held[k]   = gate_enable[k] === 1'b1;
      use_held[k]      = gate_use[k] === 1'b1;
    end
    if (dut.core_rst === 1'b1) reset_cycles++;
    if (core_armed && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      weight_beats++;
      if (m_axis_tlast === 1'b1) begin
        tlast_beats++;
        taken_cycle = cycle + 1;
      end
    end
    -> sampled;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string item, input string message);
    $display("FAIL  %s: %s", item, message);
    errors++;
  endfunction

  function automatic void pass(input string item, input string message);
    $display("PASS  %s: %s", item, message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog", $sformatf("run not finished after %0.0f ns", WATCHDOG_NS));
    $display("POWER GATES FAIL");
    $fatal(1);
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  // One transfer, address phase then data phase, with no wait state allowed
  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata);
    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = 3'b010;
    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    @(negedge hclk);
    rdata = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("ahb", $sformatf("transfer to 0x%03h not OKAY with zero wait states", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb(1'b0, address, 32'h0, data);
  endtask

  // --------------------------------------------------------------------------
  // Channel intake
  // --------------------------------------------------------------------------

  int unsigned data_state = 32'h2545_F491;

  function automatic logic [31:0] next_word();
    data_state ^= data_state << 13;
    data_state ^= data_state >> 17;
    data_state ^= data_state << 5;
    return data_state;
  endfunction

  // s_axis_tready is sampled on the falling edge, where it is settled
  task automatic send_prg();
    int index;
    bit ready;
    index = 0;
    @(posedge clk);
    #(DRIVE_NS);
    while (index < PRG_BEATS) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {next_word(), next_word()};
      s_axis_tlast  = index == PRG_BEATS - 1;
      do begin
        @(negedge clk);
        ready = s_axis_tready === 1'b1;
        @(posedge clk);
        #(DRIVE_NS);
      end while (!ready);
      index++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Output back-pressure
  // --------------------------------------------------------------------------

  bit stall_output = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      m_axis_tready = !stall_output || cycle % STALL_PERIOD != 0;
    end
  end

  // --------------------------------------------------------------------------
  // Window helpers
  // --------------------------------------------------------------------------

  task automatic wait_cycle(input int target);
    while (cycle < target) @(sampled);
  endtask

  function automatic void copy_edges(output int counts [GATES]);
    for (int k = 0; k < GATES; k++) counts[k] = gate_seen[k];
  endfunction

  function automatic void copy_enabled(output int counts [GATES]);
    for (int k = 0; k < GATES; k++) counts[k] = gate_enabled[k];
  endfunction

  function automatic void copy_used(output int counts [GATES]);
    for (int k = 0; k < GATES; k++) counts[k] = gate_used[k];
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          polls;
    int          start [GATES];
    int          stop  [GATES];
    int          enabled_start [GATES];
    int          enabled_stop  [GATES];
    int          used_start [GATES];
    int          used_stop  [GATES];
    int          edges;
    int          enabled;
    int          used;
    int          first;
    int          reads;
    int          held;

    rst_n         = 1'b0;
    hresetn       = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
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

    // Both resets
    repeat (10) @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    core_armed = 1'b1;

    // Automatic configuration transfer, then four candidates
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while ((value & CORE_READY) == 0 && polls < POLL_LIMIT);
    if ((value & CORE_READY) == 0) fail("config", "CORE_READY never set after the resets");
    reg_write(REG_COUNT, CANDIDATES);
    reg_write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while ((value & (XFER_BUSY | COMMIT_PENDING)) != 0 && polls < POLL_LIMIT);
    if (value != CORE_READY) fail("config", $sformatf("STATUS %08h after the COMMIT", value));

    // Two PRGs through both banks and both working SRAMs, under back-pressure
    wait_cycle(cycle + 1);
    copy_edges(start);
    copy_enabled(enabled_start);
    copy_used(used_start);
    stall_output = 1'b1;
    repeat (PRGS) send_prg();
    while (tlast_beats < PRGS && cycle < 8000) @(sampled);
    wait_cycle(taken_cycle + STOP_EDGES);
    stall_output = 1'b0;
    copy_edges(stop);
    copy_enabled(enabled_stop);
    copy_used(used_stop);
    if (tlast_beats != PRGS || weight_beats != PRGS * OUTPUT_BEATS) begin
      fail("traffic", $sformatf("%0d weight beats and %0d tlast, expected %0d and %0d", weight_beats,
           tlast_beats, PRGS * OUTPUT_BEATS, PRGS));
    end

    // Every edge must fall in an enabled cycle, and every cycle that uses
    // the clock must get its edge.
    for (int k = 0; k < GATES; k++) begin
      edges   = stop[k] - start[k];
      enabled = enabled_stop[k] - enabled_start[k];
      used    = used_stop[k] - used_start[k];
      if (used == 0)
        fail("working", $sformatf("%s never used in %0d PRGs, bench gave it no work", gate_name[k], PRGS));
      else if (edges < used || edges > enabled)
        fail("working", $sformatf("%s gave %0d edges in %0d PRGs, expected %0d to %0d", gate_name[k],
             edges, PRGS, used, enabled));
      else
        pass("working", $sformatf("%s gave %0d edges in %0d PRGs (%0d uses, %0d enabled cycles)",
             gate_name[k], edges, PRGS, used, enabled));
    end

    // Idle with register reads
    first = taken_cycle + STOP_EDGES;
    reads = 0;
    fork
      begin
        while (cycle < first + IDLE_CYCLES) begin
          reg_read(REG_STATUS, value);
          reg_read(REG_IRQ_STATUS, value);
          reg_read(REG_PRG_COUNT, value);
          reads += 3;
        end
      end
      begin
        copy_edges(start);
        wait_cycle(first + IDLE_CYCLES);
        copy_edges(stop);
      end
    join

    for (int k = 0; k < GATES; k++) begin
      if (stop[k] != start[k])
        fail("idle", $sformatf("%s gave %0d edges in %0d idle cycles from edge %0d after the last beat",
             gate_name[k], stop[k] - start[k], IDLE_CYCLES, STOP_EDGES));
      else if (gate_last[k] > taken_cycle)
        pass("idle", $sformatf("%s stopped %0d edges after the last beat and stayed off for %0d cycles",
             gate_name[k], gate_last[k] - taken_cycle, IDLE_CYCLES));
      else
        pass("idle", $sformatf("%s stopped %0d edges before the last beat and stayed off for %0d cycles",
             gate_name[k], taken_cycle - gate_last[k], IDLE_CYCLES));
    end
    reg_read(REG_PRG_COUNT, value);
    if (value != PRGS) fail("ahb", $sformatf("PRG_COUNT reads %0d after %0d PRGs", value, PRGS));
    reg_read(REG_IRQ_STATUS, value);
    if (value != PRG_DONE) fail("ahb", $sformatf("IRQ_STATUS reads %08h after %0d PRGs", value, PRGS));
    pass("ahb", $sformatf("%0d register reads in the idle window", reads));

    // Scan enable opens every gate. test_mode and scan_en change while clk
    // is low, where the gate latches are open.
    @(negedge clk);
    #(DRIVE_NS);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    wait_cycle(cycle + 2);
    copy_edges(start);
    first = cycle;
    wait_cycle(first + SCAN_CYCLES);
    copy_edges(stop);
    for (int k = 0; k < GATES; k++) begin
      if (stop[k] - start[k] != SCAN_CYCLES)
        fail("scan", $sformatf("%s gave %0d edges in %0d clk cycles with scan_en at 1", gate_name[k],
             stop[k] - start[k], SCAN_CYCLES));
      else
        pass("scan", $sformatf("%s on every clk edge for %0d cycles with scan_en at 1", gate_name[k],
             SCAN_CYCLES));
    end

    // And every gate shuts again once scan_en falls
    @(negedge clk);
    #(DRIVE_NS);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    first = cycle + STOP_EDGES;
    wait_cycle(first);
    copy_edges(start);
    wait_cycle(first + SCAN_CYCLES);
    copy_edges(stop);
    for (int k = 0; k < GATES; k++) begin
      if (stop[k] != start[k])
        fail("scan_release", $sformatf("%s gave %0d edges in %0d cycles after scan_en fell", gate_name[k],
             stop[k] - start[k], SCAN_CYCLES));
      else
        pass("scan_release", $sformatf("%s off for %0d cycles after scan_en fell", gate_name[k], SCAN_CYCLES));
    end

    // Core reset. The intake unit resets synchronously on its gated clock,
    // so its gate must pass every edge while core_rst is high.
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    polls = 0;
    while (dut.core_rst !== 1'b1 && polls < POLL_LIMIT) begin
      wait_cycle(cycle + 1);
      polls++;
    end
    wait_cycle(cycle + 1);
    copy_edges(start);
    held  = reset_cycles;
    first = cycle;
    wait_cycle(first + RESET_CYCLES);
    copy_edges(stop);
    held = reset_cycles - held;
    edges = stop[INTAKE_UNIT] - start[INTAKE_UNIT];
    if (held != RESET_CYCLES)
      fail("reset", $sformatf("core_rst high in %0d of %0d cycles with rst_n low", held, RESET_CYCLES));
    else if (edges != RESET_CYCLES)
      fail("reset", $sformatf("%s gave %0d edges in %0d clk cycles with core_rst high",
           gate_name[INTAKE_UNIT], edges, RESET_CYCLES));
    else
      pass("reset", $sformatf("%s on every clk edge for %0d cycles with core_rst high",
           gate_name[INTAKE_UNIT], RESET_CYCLES));

    // And it shuts once core_rst falls
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    polls = 0;
    while (dut.core_rst !== 1'b0 && polls < POLL_LIMIT) begin
      wait_cycle(cycle + 1);
      polls++;
    end
    first = cycle + STOP_EDGES;
    wait_cycle(first);
    copy_edges(start);
    wait_cycle(first + SCAN_CYCLES);
    copy_edges(stop);
    edges = stop[INTAKE_UNIT] - start[INTAKE_UNIT];
    if (edges != 0)
      fail("reset_release", $sformatf("%s gave %0d edges in %0d cycles after core_rst fell",
           gate_name[INTAKE_UNIT], edges, SCAN_CYCLES));
    else
      pass("reset_release", $sformatf("%s off for %0d cycles after core_rst fell", gate_name[INTAKE_UNIT],
           SCAN_CYCLES));

    if (errors == 0) begin
      $display("POWER GATES PASS");
      $finish;
    end else begin
      $display("POWER GATES FAIL");
      $fatal(1);
    end
  end

endmodule
