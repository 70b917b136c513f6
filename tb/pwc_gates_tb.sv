// ============================================================================
// pwc_gates_tb.sv          Clock-gate activity bench of pwc
// ============================================================================

`timescale 1ns/1ps

module pwc_gates_tb;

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
  localparam int PRG_BEATS    = 8 * CANDIDATES;
  localparam int OUTPUT_BEATS = 32;
  localparam int POLL_LIMIT   = 100;

  // Least edges of each gated clock while one PRG passes: the 313 slots of
  // the schedule at two lanes, one edge per intake write, one per weight beat.
  localparam int ENGINE_EDGES  = 313;
  localparam int SELECT_EDGES  = PRG_BEATS;
  localparam int OUTFIFO_EDGES = OUTPUT_BEATS;

  // The FIFO enable falls last, with the PRG_DONE pulse that ends one edge
  // after beat 31 is taken, so outfifo_clk gives its last edge there. The
  // bound of four edges holds three edges of bench margin.
  localparam int STOP_EDGES  = 4;
  localparam int IDLE_CYCLES = 500;
  localparam int SCAN_CYCLES = 100;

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
  // Monitors
  // --------------------------------------------------------------------------

  localparam int GATES = 3;

  string gate_name  [GATES] = '{"engine_clk", "select_clk", "outfifo_clk"};
  int    gate_edges [GATES] = '{0, 0, 0};
  int    gate_seen  [GATES] = '{0, 0, 0};
  int    gate_last  [GATES] = '{0, 0, 0};
  int    cycle        = 0;
  bit    core_armed   = 1'b0;
  int    weight_beats = 0;
  int    tlast_beats  = 0;
  int    taken_cycle  = 0;
  event  sampled;

  always @(posedge dut.engine_clk)  gate_edges[0]++;
  always @(posedge dut.select_clk)  gate_edges[1]++;
  always @(posedge dut.outfifo_clk) gate_edges[2]++;

  // Everything is sampled at the falling edge of clk, so cycle n holds the
  // rising edge just before it. The sequence waits on sampled, never on the
  // clock, to read the counts after this block.
  always @(negedge clk) begin
    cycle++;
    for (int k = 0; k < GATES; k++) begin
      if (gate_edges[k] != gate_seen[k]) begin
        gate_seen[k] = gate_edges[k];
        gate_last[k] = cycle;
      end
    end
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
    $display("GATES FAIL");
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
  // Window helpers
  // --------------------------------------------------------------------------

  task automatic wait_cycle(input int target);
    while (cycle < target) @(sampled);
  endtask

  function automatic void copy_edges(output int counts [GATES]);
    for (int k = 0; k < GATES; k++) counts[k] = gate_seen[k];
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          polls;
    int          start [GATES];
    int          stop  [GATES];
    int          least [GATES];
    int          first;
    int          reads;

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

    // One PRG through, every weight beat taken at once
    copy_edges(start);
    send_prg();
    while (tlast_beats == 0 && cycle < 4000) @(sampled);
    wait_cycle(taken_cycle);
    copy_edges(stop);
    if (tlast_beats != 1 || weight_beats != OUTPUT_BEATS) begin
      fail("traffic", $sformatf("%0d weight beats and %0d tlast, expected %0d and 1", weight_beats,
           tlast_beats, OUTPUT_BEATS));
    end

    least = '{ENGINE_EDGES, SELECT_EDGES, OUTFIFO_EDGES};
    for (int k = 0; k < GATES; k++) begin
      if (stop[k] - start[k] < least[k])
        fail("working", $sformatf("%s gave %0d edges during the PRG, at least %0d expected", gate_name[k],
             stop[k] - start[k], least[k]));
      else
        pass("working", $sformatf("%s gave %0d edges during the PRG (at least %0d)", gate_name[k],
             stop[k] - start[k], least[k]));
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
        wait_cycle(first);
        copy_edges(start);
        wait_cycle(first + IDLE_CYCLES);
        copy_edges(stop);
      end
    join

    for (int k = 0; k < GATES; k++) begin
      if (stop[k] != start[k])
        fail("idle", $sformatf("%s gave %0d edges in %0d idle cycles from edge %0d after beat 31",
             gate_name[k], stop[k] - start[k], IDLE_CYCLES, STOP_EDGES));
      else if (gate_last[k] > taken_cycle)
        pass("idle", $sformatf("%s stopped %0d edges after beat 31 and stayed off for %0d cycles",
             gate_name[k], gate_last[k] - taken_cycle, IDLE_CYCLES));
      else
        pass("idle", $sformatf("%s stopped %0d edges before beat 31 and stayed off for %0d cycles",
             gate_name[k], taken_cycle - gate_last[k], IDLE_CYCLES));
    end
    reg_read(REG_PRG_COUNT, value);
    if (value != 32'd1) fail("ahb", $sformatf("PRG_COUNT reads %0d after one PRG", value));
    reg_read(REG_IRQ_STATUS, value);
    if (value != PRG_DONE) fail("ahb", $sformatf("IRQ_STATUS reads %08h after one PRG", value));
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

    if (errors == 0) begin
      $display("GATES PASS");
      $finish;
    end else begin
      $display("GATES FAIL");
      $fatal(1);
    end
  end

endmodule
