// ============================================================================
// pwc_tb.sv    Self-checking top-level testbench of pwc
// ============================================================================

`timescale 1ns/1ps

module pwc_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // register map
  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_COUNT      = 12'h010;
  localparam logic [11:0] REG_ALPHA      = 12'h014;
  localparam logic [11:0] REG_RECIP      = 12'h018;
  localparam logic [11:0] REG_PRG_COUNT  = 12'h01C;

  localparam logic [31:0] XFER_BUSY      = 32'h1;
  localparam logic [31:0] COMMIT_PENDING = 32'h2;
  localparam logic [31:0] CORE_READY     = 32'h4;

  localparam logic [31:0] PRG_DONE       = 32'h1;
  localparam logic [31:0] FRAME_ERROR    = 32'h2;
  localparam logic [31:0] CONFIG_ERROR   = 32'h4;

  localparam logic [1:0]  HTRANS_IDLE    = 2'b00;
  localparam logic [1:0]  HTRANS_BUSY    = 2'b01;
  localparam logic [1:0]  HTRANS_NONSEQ  = 2'b10;
  localparam logic [1:0]  HTRANS_SEQ     = 2'b11;
  localparam logic [2:0]  HSIZE_WORD     = 3'b010;

  // timing
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS  = 0.317;
  localparam real SAMPLE_SKEW_NS = 0.020;
  localparam real DRIVE_DELAY_NS = 0.050;

  // A port may still transfer on the first four clk edges after rst_n falls,
  // so the core counts as reset from the fifth edge on.
  localparam int  CORE_RESET_EDGES   = 5;
  localparam int  CORE_RELEASE_EDGES = 4;

  localparam int  OUTPUT_BEATS   = 32;
  localparam int  HCLK_PS        = 2500;
  localparam int  LOAD_WORDS     = 65536;
  localparam int  TRACE_DEPTH    = 256;
  localparam int  SATURATED      = 1 << 30;
  localparam logic [63:0] EMPTY_WORD = 64'hFFFF_FFFF_FFFF_FFFF;

  // stream modes
  localparam int  VALID_ALWAYS      = 0;
  localparam int  VALID_RANDOM      = 1;
  localparam int  READY_ALWAYS      = 0;
  localparam int  READY_RANDOM      = 1;
  localparam int  READY_NEVER       = 2;
  localparam int  READY_BEFORE_LAST = 3;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [15:0] count;
    logic [15:0] alpha;
    logic [15:0] recip;
  } config_t;

  localparam config_t RESET_CONFIG = '{count: 16'd32, alpha: 16'h2000, recip: 16'h0400};

  typedef struct {
    int          source;
    int          number;
    int          in_base;
    int          beats;
    config_t     settings;
    bit          good;
    int          out_base;
    logic [19:0] user;
  } prg_t;

  typedef struct {
    int prg;
    int first;
    int beats;
    bit last;
    bit expect_output;
    int alternative;
  } item_t;

  typedef struct {
    int prg;
    int alternative;
  } expect_t;

  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          error;
    bit          check;
    logic [31:0] value;
    int          held;
  } ahb_op_t;

  typedef int id_list_t[$];

  // ==========================================================================
  // Design under test
  // ==========================================================================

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
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  // Another slave on the bus can hold hready low during its own data phase.
  logic        other_ready;

  assign hready = hreadyout & other_ready;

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
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name;
  int          seed;
  real         period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  event        clk_sample;
  event        hclk_sample;
  event        hclk_edge;
  bit          fabric_on_clk;
  int          core_cycle;
  int          hcycle;
  bit          finished;
  event        test_start;
  bit          test_done;

  // vectors
  string       case_names[$];
  prg_t        pool[$];
  logic [63:0] pool_in[$];
  logic [63:0] pool_out[$];
  logic [63:0] load_buffer [0:LOAD_WORDS-1];

  // configuration as the bench believes it
  config_t     committed_cfg;
  config_t     core_cfg;

  // core reset tracking
  int          rst_fall_events;
  int          rst_rise_events;
  int          rst_falls_seen;
  int          rst_rises_seen;
  int          since_fall;
  int          since_rise;
  bit          armed;
  int          core_epoch;
  real         release_time;
  real         first_accept_time;
  int          events_at_risk;

  // intake driver
  item_t       drv_queue[$];
  item_t       drv_item;
  bit          drv_active;
  int          drv_beat;
  int          drv_start_epoch;
  bit          drv_flush;
  bit          drv_waiting;
  int          drv_wait_epoch;
  int          items_pushed;
  int          items_started;
  int          items_done;
  int          in_beats;
  int          last_in_cycle;
  int          in_mode;
  int          in_gap;
  int          intake_blocked;
  bit          s_ready_seen;
  logic        next_in_valid;
  logic [63:0] next_in_data;
  logic        next_in_last;

  // weight output scoreboard
  expect_t     sb_queue[$];
  int          sb_beat;
  bit          sb_main_ok;
  bit          sb_alt_ok;
  int          prgs_out;
  int          prgs_dropped;
  int          last_matched;
  int          last_tlast_cycle;
  int          first_out_cycle;
  int          tlast_cycles[$];
  int          out_mode;
  int          out_gap;
  logic        next_out_ready;
  bit          out_stalled;
  logic [63:0] held_data;
  logic        held_last;
  logic [19:0] held_user;

  // AHB master and monitor
  ahb_op_t     ahb_ops[$];
  logic [31:0] ahb_rdata[$];
  int          ahb_end_cycle[$];
  real         ahb_end_time[$];
  int          ahb_ops_finished;
  bit          ahb_busy;
  bit          ahb_immediate;
  int          ahb_done_cycle;
  bit          fabric_armed;
  bit          fabric_in_reset;
  bit          error_first;
  bit          irq_seen;
  logic        irq_trace [0:TRACE_DEPTH-1];
  int          prg_count_base;
  int          changes_in_flight;

  // row of Interface Section 8 under test, named in any failure
  string       meet_row;
  real         rst_fall_time;

  // random sources
  int unsigned in_rng;
  int unsigned out_rng;
  int unsigned data_rng;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    core_cycle  = 0;
    clk         = 1'b0;
    forever begin
      #(clk_low_ns - SAMPLE_SKEW_NS);
      core_cycle++;
      -> clk_sample;
      #(SAMPLE_SKEW_NS);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // In test mode the fabric domain runs on clk, so the bus is driven and
  // sampled on clk edges while the hclk pin stays low.
  initial begin : fabric_clock
    hcycle        = 0;
    hclk          = 1'b0;
    fabric_on_clk = 1'b0;
    #(HCLK_PHASE_NS);
    forever begin
      if (fabric_on_clk) begin
        @(clk_sample);
        hcycle++;
        -> hclk_sample;
        @(posedge clk);
        -> hclk_edge;
      end else begin
        #(HCLK_PERIOD_NS / 2.0 - SAMPLE_SKEW_NS);
        hcycle++;
        -> hclk_sample;
        #(SAMPLE_SKEW_NS);
        hclk = 1'b1;
        -> hclk_edge;
        #(HCLK_PERIOD_NS / 2.0);
        hclk = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void fail(input string why);
    if (!finished) begin
      finished = 1'b1;
      if (meet_row != "") why = {"meet: ", meet_row, ": ", why};
      $display("BENCH FAIL %s (test %s, %0.3f ns)", why, test_name, $realtime);
      $error("%s", why);
      $finish;
    end
  endfunction

  // clk cycles each run may take, about three times what it needs
  function automatic int watchdog_cycles(input string name);
    case (name)
      "workload":     return 20000;
      "stalls":       return 12000;
      "counts":       return 8000;
      "extremes":     return 10000;
      "regs":         return 16000;
      "core_reset":   return 110000;
      "fabric_reset": return 33000;
      "framing":      return 20000;
      "backpressure": return 18000;
      "config":       return 60000;
      "both_resets":  return 12000;
      default:        return 1000;
    endcase
  endfunction

  initial begin : watchdog
    string name;
    real   limit;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    #1;
    limit = watchdog_cycles(name) * period_ns + 2000.0;
    #(limit);
    fail($sformatf("watchdog expired after %0.0f ns", limit));
  end

  // ==========================================================================
  // Random sources
  // ==========================================================================

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int unsigned next_in_random();
    in_rng = xorshift(in_rng);
    return in_rng;
  endfunction

  function automatic int unsigned next_out_random();
    out_rng = xorshift(out_rng);
    return out_rng;
  endfunction

  function automatic logic [63:0] filler();
    data_rng = xorshift(data_rng);
    return {data_rng, ~data_rng};
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void clear_buffer();
    for (int i = 0; i < LOAD_WORDS; i++) load_buffer[i] = EMPTY_WORD;
  endfunction

  function automatic string case_path(input string name, input string kind);
    return {"tests/cases/", name, ".", kind, ".hex"};
  endfunction

  function automatic void load_case(input string name);
    int      source;
    int      first;
    int      prgs;
    int      beats;
    int      goods;
    int      good_index;
    prg_t    record;
    string   kinds[4];

    kinds = '{"cfg", "in", "out", "user"};
    foreach (kinds[k]) begin
      if (!file_exists(case_path(name, kinds[k])))
        fail($sformatf("vector file %s is missing", case_path(name, kinds[k])));
    end
    source = case_names.size();
    case_names.push_back(name);
    first = pool.size();

    // configuration words
    clear_buffer();
    $readmemh(case_path(name, "cfg"), load_buffer);
    prgs = 0;
    beats = 0;
    goods = 0;
    while (prgs < LOAD_WORDS && load_buffer[prgs] !== EMPTY_WORD) begin
      record.source         = source;
      record.number         = prgs;
      record.settings.count = 16'(load_buffer[prgs][5:0]);
      record.settings.alpha = load_buffer[prgs][31:16];
      record.settings.recip = load_buffer[prgs][47:32];
      record.beats          = int'(load_buffer[prgs][63:48]);
      record.good           = record.beats == 8 * int'(record.settings.count);
      record.in_base        = pool_in.size() + beats;
      record.out_base       = record.good ? pool_out.size() + OUTPUT_BEATS * goods : -1;
      record.user           = '0;
      if (record.settings.count < 4 || record.settings.count > 32 ||
          record.settings.alpha < 16'h0081 || record.settings.alpha > 16'h7FFF ||
          record.settings.recip < 16'h0100 || record.beats < 1)
        fail($sformatf("%s PRG %0d has a configuration word the registers cannot hold", name, prgs));
      pool.push_back(record);
      beats += record.beats;
      if (record.good) goods++;
      prgs++;
    end
    if (prgs == 0) fail($sformatf("%s.cfg.hex holds no PRG", name));

    // intake beats
    clear_buffer();
    $readmemh(case_path(name, "in"), load_buffer);
    for (int i = 0; i < beats; i++) pool_in.push_back(load_buffer[i]);
    if (load_buffer[beats - 1] === EMPTY_WORD || (beats < LOAD_WORDS && load_buffer[beats] !== EMPTY_WORD))
      fail($sformatf("%s.in.hex does not hold the beats its configuration words give", name));

    // weight beats
    clear_buffer();
    $readmemh(case_path(name, "out"), load_buffer);
    for (int i = 0; i < OUTPUT_BEATS * goods; i++) pool_out.push_back(load_buffer[i]);
    if ((goods > 0 && load_buffer[OUTPUT_BEATS * goods - 1] === EMPTY_WORD) ||
        (OUTPUT_BEATS * goods < LOAD_WORDS && load_buffer[OUTPUT_BEATS * goods] !== EMPTY_WORD))
      fail($sformatf("%s.out.hex does not hold one weight set per good PRG", name));

    // tuser words
    clear_buffer();
    $readmemh(case_path(name, "user"), load_buffer);
    good_index = 0;
    for (int i = first; i < pool.size(); i++) begin
      if (pool[i].good) begin
        if (load_buffer[good_index] === EMPTY_WORD)
          fail($sformatf("%s.user.hex holds fewer lines than good PRGs", name));
        pool[i].user = load_buffer[good_index][19:0];
        good_index++;
      end
    end
    if (load_buffer[good_index] !== EMPTY_WORD)
      fail($sformatf("%s.user.hex holds more lines than good PRGs", name));
    $display("loaded %s: %0d PRGs, %0d good, %0d beats", name, prgs, goods, beats);
  endfunction

  function automatic id_list_t case_prgs(input string name);
    id_list_t ids;
    foreach (pool[i]) begin
      if (case_names[pool[i].source] == name) ids.push_back(i);
    end
    if (ids.size() == 0) fail($sformatf("case %s is not loaded", name));
    return ids;
  endfunction

  function automatic string prg_label(input int prg);
    return $sformatf("%s PRG %0d", case_names[pool[prg].source], pool[prg].number);
  endfunction

  function automatic longint candidate_norm(input int prg, input int candidate);
    longint      sum;
    logic [63:0] word;
    shortint     value;
    sum = 0;
    for (int b = 0; b < 8; b++) begin
      word = pool_in[pool[prg].in_base + 8 * candidate + b];
      for (int e = 0; e < 4; e++) begin
        value = shortint'(word[16 * e +: 16]);
        sum += longint'(value) * longint'(value);
      end
    end
    return sum;
  endfunction

  function automatic bit candidate_selected(input int prg, input int candidate);
    for (int layer = 0; layer < 4; layer++) begin
      if (int'(pool[prg].user[5 * layer +: 5]) == candidate) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Core side: reset tracking, intake driver, output monitor
  // ==========================================================================

  always @(negedge rst_n) begin
    rst_fall_events++;
    rst_fall_time = $realtime;
  end
  always @(posedge rst_n) rst_rise_events++;

  function automatic void core_reset_acts();
    armed = 1'b1;
    core_epoch++;
    prgs_dropped += sb_queue.size();
    sb_queue.delete();
    sb_beat     = 0;
    sb_main_ok  = 1'b1;
    sb_alt_ok   = 1'b1;
    out_stalled = 1'b0;
    core_cfg    = committed_cfg;
  endfunction

  function automatic void count_events_at_risk();
    foreach (tlast_cycles[i]) begin
      if (tlast_cycles[i] > core_cycle - 100) events_at_risk++;
    end
  endfunction

  function automatic bit beat_matches(input int prg, input int beat);
    return m_axis_tdata === pool_out[pool[prg].out_base + beat] &&
           m_axis_tuser === pool[prg].user &&
           m_axis_tlast === (beat == OUTPUT_BEATS - 1);
  endfunction

  function automatic void score_output_beat();
    expect_t head;
    if (sb_queue.size() == 0) begin
      fail($sformatf("weight beat with no PRG expected (tdata %016h tuser %05h tlast %b)",
                     m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    head = sb_queue[0];
    if (sb_beat == 0) first_out_cycle = core_cycle;
    sb_main_ok &= beat_matches(head.prg, sb_beat);
    sb_alt_ok  &= head.alternative >= 0 && beat_matches(head.alternative, sb_beat);
    if (!sb_main_ok && !sb_alt_ok) begin
      fail($sformatf("%s beat %0d: tdata %016h tuser %05h tlast %b, expected %016h %05h %b%s",
                     prg_label(head.prg), sb_beat, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                     pool_out[pool[head.prg].out_base + sb_beat], pool[head.prg].user,
                     sb_beat == OUTPUT_BEATS - 1,
                     head.alternative >= 0 ? $sformatf(" or those of %s", prg_label(head.alternative)) : ""));
      return;
    end
    sb_beat++;
    if (sb_beat == OUTPUT_BEATS) begin
      last_matched = sb_main_ok ? head.prg : head.alternative;
      void'(sb_queue.pop_front());
      sb_beat          = 0;
      sb_main_ok       = 1'b1;
      sb_alt_ok        = 1'b1;
      prgs_out++;
      last_tlast_cycle = core_cycle;
      tlast_cycles.push_back(core_cycle);
      if (since_fall <= CORE_RESET_EDGES) events_at_risk++;
    end
  endfunction

  function automatic void check_output_held();
    if (m_axis_tvalid !== 1'b1)
      fail("m_axis_tvalid fell before the beat was taken");
    else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last || m_axis_tuser !== held_user)
      fail("m_axis beat changed while stalled");
  endfunction

  function automatic void intake_beat_taken();
    in_beats++;
    if (first_accept_time < 0.0 && since_fall > CORE_RESET_EDGES) first_accept_time = $realtime;
    if (!drv_active) begin
      fail("intake beat taken while the bench offered none");
      return;
    end
    if (drv_beat == 0) begin
      drv_start_epoch = core_epoch;
      items_started++;
    end
    drv_beat++;
    if (drv_beat == drv_item.beats) begin
      if (drv_item.last) last_in_cycle = core_cycle;
      if (drv_item.expect_output && drv_start_epoch == core_epoch)
        sb_queue.push_back('{drv_item.prg, drv_item.alternative});
      items_done++;
      drv_active = 1'b0;
    end
  endfunction

  function automatic bit intake_valid_choice();
    int unsigned r;
    if (in_mode == VALID_ALWAYS) return 1'b1;
    if (in_gap > 0) begin
      in_gap--;
      return 1'b0;
    end
    r = next_in_random();
    if (r % 89 == 0) begin
      in_gap = 10 + int'((r >> 8) % 60);
      return 1'b0;
    end
    return (r >> 16) % 100 < 70;
  endfunction

  function automatic void drive_intake(input bit taken);
    bit hold;
    hold = s_axis_tvalid === 1'b1 && !taken && drv_active;

    // abort the PRG in progress at a core reset
    if (drv_flush) begin
      drv_flush = 1'b0;
      if (drv_active) begin
        drv_active = 1'b0;
        items_done++;
      end
      drv_waiting    = 1'b1;
      drv_wait_epoch = core_epoch;
      hold           = 1'b0;
    end
    if (drv_waiting && core_epoch != drv_wait_epoch) drv_waiting = 1'b0;

    if (!drv_active && !drv_waiting && drv_queue.size() > 0) begin
      drv_item   = drv_queue.pop_front();
      drv_active = 1'b1;
      drv_beat   = 0;
    end

    if (!drv_active) begin
      next_in_valid = 1'b0;
      next_in_data  = filler();
      next_in_last  = next_in_data[7];
      return;
    end
    next_in_valid = hold ? 1'b1 : intake_valid_choice();
    if (next_in_valid) begin
      next_in_data = pool_in[pool[drv_item.prg].in_base + drv_item.first + drv_beat];
      next_in_last = drv_item.last && drv_beat == drv_item.beats - 1;
    end else begin
      next_in_data = filler();
      next_in_last = next_in_data[7];
    end
  endfunction

  function automatic void drive_output_ready();
    int unsigned r;
    case (out_mode)
      READY_ALWAYS: next_out_ready = 1'b1;
      READY_NEVER:  next_out_ready = 1'b0;
      READY_BEFORE_LAST: next_out_ready = !(sb_queue.size() > 0 && sb_beat == OUTPUT_BEATS - 1);
      default: begin
        if (out_gap > 0) begin
          out_gap--;
          next_out_ready = 1'b0;
        end else begin
          r = next_out_random();
          if (r % 113 == 0) begin
            out_gap = 20 + int'((r >> 8) % 250);
            next_out_ready = 1'b0;
          end else begin
            next_out_ready = (r >> 16) % 100 < 55;
          end
        end
      end
    endcase
  endfunction

  always @(clk_sample) begin : core_side
    bit quiet;
    bit out_fire;
    bit in_fire;

    // reset windows
    if (rst_fall_events != rst_falls_seen) begin
      rst_falls_seen = rst_fall_events;
      since_fall = 1;
      count_events_at_risk();
    end else if (since_fall < SATURATED) begin
      since_fall++;
    end
    if (rst_rise_events != rst_rises_seen) begin
      rst_rises_seen = rst_rise_events;
      since_rise = 1;
    end else if (since_rise < SATURATED) begin
      since_rise++;
    end
    if (since_fall == CORE_RESET_EDGES) core_reset_acts();

    // no transfer while the core is in reset
    quiet = armed && since_fall >= CORE_RESET_EDGES &&
            (rst_n === 1'b0 || since_rise <= CORE_RELEASE_EDGES);
    if (quiet && s_axis_tready !== 1'b0) fail("s_axis_tready high while the core is in reset");
    if (quiet && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while the core is in reset");
    if (s_axis_tready === 1'b1) s_ready_seen = 1'b1;

    // weight output
    out_fire = armed && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    if (out_stalled && since_fall > CORE_RESET_EDGES && !quiet) check_output_held();
    out_stalled = armed && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_data   = m_axis_tdata;
    held_last   = m_axis_tlast;
    held_user   = m_axis_tuser;
    if (out_fire) score_output_beat();

    // channel intake
    in_fire = armed && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (in_fire) intake_beat_taken();
    if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1) intake_blocked++;
    else intake_blocked = 0;

    drive_intake(in_fire);
    drive_output_ready();
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY_NS);
    s_axis_tvalid = next_in_valid;
    s_axis_tdata  = next_in_data;
    s_axis_tlast  = next_in_last;
    m_axis_tready = next_out_ready;
    scan_in       = filler()[7:0];
  end

  // ==========================================================================
  // Fabric side monitor
  // ==========================================================================

  always @(hclk_sample) begin : fabric_side
    irq_trace[hcycle % TRACE_DEPTH] = irq;
    if (irq === 1'b1) irq_seen = 1'b1;

    if (fabric_armed && fabric_in_reset) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("hreadyout or hresp not OKAY during the fabric reset");
      if (irq !== 1'b0) fail("irq high during the fabric reset");
      error_first = 1'b0;
    end else if (fabric_armed) begin
      if (error_first) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b1) fail("ERROR response is not two cycles long");
        error_first = 1'b0;
      end else begin
        if (hresp === 1'b1 && hreadyout === 1'b1) fail("ERROR response without its first cycle");
        error_first = hresp === 1'b1 && hreadyout === 1'b0;
      end
    end

    fabric_in_reset = hresetn === 1'b0;
    if (fabric_in_reset) fabric_armed = 1'b1;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Every task and function is inlined into its caller by default, which made
  // bench take many minutes to compile. Static class methods stay out of line.
  class ahb_op_builder;

    static function automatic string reg_name(input logic [11:0] addr);
      case (addr)
        REG_CTRL:       return "CTRL";
        REG_STATUS:     return "STATUS";
        REG_IRQ_STATUS: return "IRQ_STATUS";
        REG_IRQ_ENABLE: return "IRQ_ENABLE";
        REG_COUNT:      return "COUNT";
        REG_ALPHA:      return "ALPHA";
        REG_RECIP:      return "RECIP";
        REG_PRG_COUNT:  return "PRG_COUNT";
        default:        return $sformatf("0x%03h", addr);
      endcase
    endfunction

    static function automatic ahb_op_t op_write(input logic [11:0] addr, input logic [31:0] data);
      ahb_op_t op;
      op.sel   = 1'b1;
      op.trans = HTRANS_NONSEQ;
      op.write = 1'b1;
      op.addr  = addr;
      op.size  = HSIZE_WORD;
      op.wdata = data;
      op.error = 1'b0;
      op.check = 1'b0;
      op.value = '0;
      op.held  = 0;
      return op;
    endfunction

    static function automatic ahb_op_t op_read(input logic [11:0] addr);
      ahb_op_t op;
      op       = ahb_op_builder::op_write(addr, '0);
      op.write = 1'b0;
      return op;
    endfunction

    static function automatic ahb_op_t op_check(input logic [11:0] addr, input logic [31:0] value);
      ahb_op_t op;
      op       = ahb_op_builder::op_read(addr);
      op.check = 1'b1;
      op.value = value;
      return op;
    endfunction

  endclass

  function automatic void drive_address(input ahb_op_t op);
    hsel   = op.sel;
    haddr  = op.addr;
    htrans = op.trans;
    hwrite = op.write;
    hsize  = op.size;
  endfunction

  function automatic void drive_idle();
    hsel   = 1'b0;
    haddr  = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize  = HSIZE_WORD;
  endfunction

  function automatic void finish_data_phase(input int index, input int waits, input bit error_seen);
    ahb_op_t op;
    string   what;
    op   = ahb_ops[index];
    what = $sformatf("%s of %s (hsize %0d)", op.write ? "write" : "read", ahb_op_builder::reg_name(op.addr), op.size);
    ahb_rdata[index]     = hrdata;
    ahb_end_cycle[index] = hcycle;
    ahb_end_time[index]  = $realtime;
    ahb_ops_finished++;
    if (op.error) begin
      if (hresp !== 1'b1 || !error_seen || waits != 1)
        fail($sformatf("%s: expected a two-cycle ERROR response", what));
    end else begin
      if (hresp !== 1'b0) fail($sformatf("%s: unexpected ERROR response", what));
      if (waits != 0) fail($sformatf("%s: %0d wait states, expected none", what, waits));
      if (op.check && hrdata !== op.value)
        fail($sformatf("%s: read %08h, expected %08h", what, hrdata, op.value));
    end
  endfunction

  // Runs ahb_ops back to back, each address phase overlapping the data
  // phase before it. With immediate set, the first address phase is driven
  // at once, which the caller uses right after releasing hresetn.
  task automatic ahb_execute(input bit immediate);
    int total;
    int address_op;
    int data_op;
    int next_op;
    int hold_left;
    int waits;
    bit error_seen;

    total = ahb_ops.size();
    if (total == 0) return;
    ahb_rdata.delete();
    ahb_end_cycle.delete();
    ahb_end_time.delete();
    for (int i = 0; i < total; i++) begin
      ahb_rdata.push_back('0);
      ahb_end_cycle.push_back(-1);
      ahb_end_time.push_back(-1.0);
    end
    ahb_ops_finished = 0;

    if (!immediate) begin
      @(hclk_edge);
      #(DRIVE_DELAY_NS);
    end
    address_op = 0;
    next_op    = 1;
    data_op    = -1;
    waits      = 0;
    error_seen = 1'b0;
    drive_address(ahb_ops[0]);
    hold_left   = ahb_ops[0].held;
    other_ready = hold_left == 0;

    while (address_op >= 0 || data_op >= 0) begin
      @(hclk_sample);
      if (hready === 1'b1) begin
        if (data_op >= 0) finish_data_phase(data_op, waits, error_seen);
        ahb_done_cycle = hcycle;
        data_op    = address_op;
        address_op = -1;
        if (next_op < total) begin
          address_op = next_op;
          next_op++;
        end
        waits      = 0;
        error_seen = 1'b0;
        @(hclk_edge);
        #(DRIVE_DELAY_NS);
        hwdata = (data_op >= 0 && ahb_ops[data_op].write) ? ahb_ops[data_op].wdata : filler()[31:0];
        if (address_op >= 0) drive_address(ahb_ops[address_op]);
        else drive_idle();
        hold_left   = (address_op >= 0 && data_op < 0) ? ahb_ops[address_op].held : 0;
        other_ready = hold_left == 0;
      end else begin
        if (data_op >= 0) begin
          waits++;
          if (hresp === 1'b1) begin
            if (error_seen) fail("ERROR response held with hreadyout low");
            error_seen = 1'b1;
          end
          if (waits > 32) fail("hreadyout stuck low");
        end else if (hold_left > 0) begin
          hold_left--;
        end else begin
          fail("hreadyout low with no transfer in its data phase");
        end
        @(hclk_edge);
        #(DRIVE_DELAY_NS);
        hwdata      = filler()[31:0];
        other_ready = hold_left == 0;
      end
    end
    other_ready = 1'b1;
  endtask

  // One master process runs every sequence, because tasks are inlined at
  // each call and a single copy of the bus loop keeps the compiled bench small.
  initial begin : ahb_master
    #(DRIVE_DELAY_NS);
    forever begin
      wait (ahb_busy);
      ahb_execute(ahb_immediate);
      ahb_busy = 1'b0;
    end
  end

  task automatic ahb_run(input bit immediate);
    if (ahb_busy) fail("two AHB sequences at once");
    ahb_immediate = immediate;
    ahb_busy      = 1'b1;
    wait (!ahb_busy);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(addr, data));
    ahb_run(1'b0);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_read(addr));
    ahb_run(1'b0);
    data = ahb_rdata[0];
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string when);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: %s reads %08h, expected %08h", when, ahb_op_builder::reg_name(addr), data, value));
  endtask

  task automatic bad_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] data);
    ahb_op_t op;
    op       = write ? ahb_op_builder::op_write(addr, data) : ahb_op_builder::op_read(addr);
    op.size  = size;
    op.error = 1'b1;
    ahb_ops.delete();
    ahb_ops.push_back(op);
    ahb_run(1'b0);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(hclk_sample);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(clk_sample);
  endtask

  // clk and hclk come back to the same phase after a whole number of hclk
  // cycles (943 at 0.943 ns), so sequences started on one slot of that
  // repeat meet the same clk edges.
  function automatic int phase_cycles();
    int clk_ps;
    int a;
    int b;
    int rest;
    clk_ps = $rtoi(period_ns * 1000.0 + 0.5);
    a = clk_ps;
    b = HCLK_PS;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return clk_ps / a;
  endfunction

  task automatic wait_phase(input int slot);
    int cycles;
    cycles = phase_cycles();
    if (fabric_on_clk || cycles > 4000) fail($sformatf("clk and hclk repeat their phase only every %0d hclk cycles", cycles));
    do @(hclk_sample); while (hcycle % cycles != slot);
  endtask

  // The register changes on the edge that ends the data phase (sampled as
  // cycle c0) and irq one edge later, so it is checked at c0+1 and c0+2.
  task automatic check_irq_step(input logic old_level, input logic new_level, input string what);
    int c0;
    c0 = ahb_done_cycle;
    while (hcycle < c0 + 3) @(hclk_sample);
    if (irq_trace[(c0 + 1) % TRACE_DEPTH] !== old_level || irq_trace[(c0 + 2) % TRACE_DEPTH] !== new_level)
      fail($sformatf("%s: irq went %b then %b, expected %b then %b", what,
                     irq_trace[(c0 + 1) % TRACE_DEPTH], irq_trace[(c0 + 2) % TRACE_DEPTH], old_level, new_level));
  endtask

  // Holds the last beat of a PRG at the sink, runs ahb_ops back to back and
  // lets the beat go six hclk cycles in, so that PRG_DONE lands inside the
  // sequence. With IRQ_ENABLE.PRG_DONE set and IRQ_STATUS clear, irq rises
  // one edge after the set, which gives set_op, the op whose data phase ends
  // on the set edge. It must have an op after it.
  task automatic event_in_window(input int prg, output int set_op);
    int first_high;
    out_mode = READY_BEFORE_LAST;
    push_prg(prg);
    while (!(sb_queue.size() > 0 && sb_beat == OUTPUT_BEATS - 1 && m_axis_tvalid === 1'b1)) begin
      @(clk_sample);
      if (items_done == items_pushed && sb_queue.size() == 0) fail("weight set ended without being held");
    end
    wait_core(20);
    if (irq !== 1'b0) fail("irq high before the sequence");
    irq_seen = 1'b0;
    fork
      ahb_run(1'b0);
      begin
        wait_fabric(6);
        out_mode = READY_ALWAYS;
      end
    join
    first_high = -1;
    for (int c = ahb_end_cycle[0]; c <= ahb_end_cycle[ahb_ops.size() - 1]; c++) begin
      if (first_high < 0 && irq_trace[c % TRACE_DEPTH] === 1'b1) first_high = c;
    end
    set_op = first_high - 2 - ahb_end_cycle[0];
    if (first_high < 0 || set_op < 0 || set_op + 1 >= ahb_ops.size() ||
        ahb_end_cycle[set_op] != first_high - 2 || ahb_end_cycle[set_op + 1] != first_high - 1)
      fail($sformatf("PRG_DONE not set inside the sequence (irq first high at sample %0d, sequence %0d to %0d)",
                     first_high, ahb_end_cycle[0], ahb_end_cycle[ahb_ops.size() - 1]));
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic wait_transfer_done(input string when);
    logic [31:0] status;
    int          polls;
    reg_read(REG_STATUS, status);
    if ((status & (XFER_BUSY | COMMIT_PENDING)) == 0)
      fail($sformatf("%s: STATUS %08h right after COMMIT shows no transfer", when, status));
    polls = 0;
    while ((status & (XFER_BUSY | COMMIT_PENDING)) != 0) begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 100) fail($sformatf("%s: configuration transfer never finished", when));
    end
    if ((status & CORE_READY) == 0) fail($sformatf("%s: CORE_READY low after the transfer", when));
  endtask

  task automatic write_config(input config_t settings);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_COUNT, 32'(settings.count)));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_ALPHA, 32'(settings.alpha)));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_RECIP, 32'(settings.recip)));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
    ahb_run(1'b0);
    committed_cfg = settings;
  endtask

  task automatic program_config(input config_t settings);
    write_config(settings);
    wait_transfer_done($sformatf("COMMIT of count %0d alpha %04h recip %04h",
                                 settings.count, settings.alpha, settings.recip));
    core_cfg = settings;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic void push_item(input int prg, input int first, input int beats, input bit last,
                                    input bit expect_output, input int alternative);
    item_t item;
    item.prg           = prg;
    item.first         = first;
    item.beats         = beats;
    item.last          = last;
    item.expect_output = expect_output;
    item.alternative   = alternative;
    drv_queue.push_back(item);
    items_pushed++;
  endfunction

  function automatic void push_prg(input int prg);
    push_item(prg, 0, pool[prg].beats, 1'b1, pool[prg].good, -1);
  endfunction

  task automatic wait_started(input int target);
    int waited;
    waited = 0;
    while (items_started < target) begin
      @(clk_sample);
      waited++;
      if (waited > 20000) fail("intake stopped before the next PRG started");
    end
  endtask

  task automatic wait_items(input int target, input int limit, input string what);
    int waited;
    waited = 0;
    while (items_done < target) begin
      @(clk_sample);
      waited++;
      if (waited > limit) fail($sformatf("%s: intake stalled, %0d of %0d items sent", what, items_done, target));
    end
  endtask

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (items_done < items_pushed || sb_queue.size() != 0) begin
      @(clk_sample);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d of %0d items sent, %0d weight sets still expected", what,
                       items_done, items_pushed, sb_queue.size()));
    end
  endtask

  // Each PRG is sent with its own configuration. A new set is committed only
  // once every PRG before it has its first beat accepted.
  task automatic run_plan(input id_list_t ids);
    foreach (ids[k]) begin
      if (pool[ids[k]].settings != core_cfg) begin
        wait_started(items_pushed);
        program_config(pool[ids[k]].settings);
        if (drv_active || sb_queue.size() > 0) changes_in_flight++;
      end
      push_prg(ids[k]);
    end
  endtask

  task automatic wait_irq_status(input logic [31:0] mask, input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    reg_read(REG_IRQ_STATUS, status);
    while ((status & mask) != mask) begin
      reg_read(REG_IRQ_STATUS, status);
      polls++;
      if (polls > 60) fail($sformatf("%s: IRQ_STATUS %08h never showed %08h", what, status, mask));
    end
  endtask

  task automatic wait_prg_count(input int value, input string what);
    logic [31:0] count;
    int          polls;
    polls = 0;
    reg_read(REG_PRG_COUNT, count);
    while (count != 32'(value)) begin
      if (count > 32'(value)) fail($sformatf("%s: PRG_COUNT %0d, only %0d PRGs completed", what, count, value));
      reg_read(REG_PRG_COUNT, count);
      polls++;
      if (polls > 60) fail($sformatf("%s: PRG_COUNT stays %0d, expected %0d", what, count, value));
    end
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    reg_read(REG_STATUS, status);
    while (status != CORE_READY) begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 100) fail($sformatf("%s: STATUS stays %08h", what, status));
    end
  endtask

  // The shortest two good PRGs that differ in count, alpha and recip. Under
  // the other's set either one is discarded, so a mixed set cannot pass.
  function automatic void pick_probes(input id_list_t ids, output int probe_a, output int probe_b);
    int best;
    probe_a = -1;
    probe_b = -1;
    best    = 1 << 30;
    foreach (ids[i]) begin
      foreach (ids[j]) begin
        if (i < j && pool[ids[i]].good && pool[ids[j]].good &&
            pool[ids[i]].settings.count != pool[ids[j]].settings.count &&
            pool[ids[i]].settings.alpha != pool[ids[j]].settings.alpha &&
            pool[ids[i]].settings.recip != pool[ids[j]].settings.recip &&
            pool[ids[i]].beats + pool[ids[j]].beats < best) begin
          probe_a = ids[i];
          probe_b = ids[j];
          best    = pool[ids[i]].beats + pool[ids[j]].beats;
        end
      end
    end
    if (probe_a < 0) fail("no two good PRGs that differ in count, alpha and recip");
  endfunction

  function automatic ahb_op_t op_config(input int index, input config_t settings);
    case (index)
      0:       return ahb_op_builder::op_write(REG_COUNT, 32'(settings.count));
      1:       return ahb_op_builder::op_write(REG_ALPHA, 32'(settings.alpha));
      default: return ahb_op_builder::op_write(REG_RECIP, 32'(settings.recip));
    endcase
  endfunction

  // First read of ahb_rdata from index first on that shows COMMIT_PENDING
  // clear, or -1
  function automatic int pending_clear(input int first);
    for (int i = first; i < ahb_rdata.size(); i++) begin
      if ((ahb_rdata[i] & COMMIT_PENDING) == 0) return i;
    end
    return -1;
  endfunction

  // Every weight set is in, PRG_COUNT counts them all and no error is flagged.
  task automatic final_counts(input int expected, input string what);
    wait_core(100);
    wait_prg_count(expected, what);
    reg_expect(REG_IRQ_STATUS, expected > 0 ? PRG_DONE : 32'h0, what);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert(input bit flush);
    @(posedge clk);
    #(period_ns * 0.37);
    if (flush) drv_flush = 1'b1;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    #(period_ns * 0.21);
    first_accept_time = -1.0;
    release_time      = $realtime;
    rst_n             = 1'b1;
  endtask

  task automatic core_reset(input int cycles, input bit flush);
    core_reset_assert(flush);
    wait_core(cycles);
    core_reset_release();
  endtask

  // rst_n low for 0.5 ns, inside one clk cycle
  task automatic core_reset_pulse(input bit flush);
    @(posedge clk);
    #(period_ns * 0.3);
    if (flush) drv_flush = 1'b1;
    rst_n = 1'b0;
    #0.5;
    first_accept_time = -1.0;
    release_time      = $realtime;
    rst_n             = 1'b1;
  endtask

  // The automatic transfer must reopen the intake soon after the release.
  task automatic check_reopen(input string what);
    real limit;
    limit = 16.0 * HCLK_PERIOD_NS + 6.0 * period_ns;
    while (first_accept_time < 0.0 && $realtime - release_time < 4.0 * limit) @(clk_sample);
    if (first_accept_time < 0.0)
      fail($sformatf("%s: no intake beat taken after the core reset", what));
    $display("%s: first beat taken %0.1f ns after rst_n rose", what, first_accept_time - release_time);
    if (first_accept_time - release_time > limit)
      fail($sformatf("%s: intake reopened %0.1f ns after rst_n rose, later than 16 hclk cycles",
                     what, first_accept_time - release_time));
  endtask

  task automatic fabric_reset_assert();
    @(hclk_edge);
    #(DRIVE_DELAY_NS);
    fabric_reset_now();
  endtask

  // called just after a rising edge of hclk
  function automatic void fabric_reset_now();
    drive_idle();
    hresetn        = 1'b0;
    committed_cfg  = RESET_CONFIG;
    prg_count_base = prgs_out;
  endfunction

  // hresetn is low on the given number of edges, then released together with
  // the first address phase of ahb_ops, if any.
  task automatic fabric_reset(input int edges, input bit with_ops);
    fabric_reset_assert();
    repeat (edges) @(hclk_edge);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    if (with_ops) ahb_run(1'b1);
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  function automatic void init_state();
    finished          = 1'b0;
    test_done         = 1'b0;
    committed_cfg     = RESET_CONFIG;
    core_cfg          = RESET_CONFIG;
    rst_fall_events   = 0;
    rst_rise_events   = 0;
    rst_falls_seen    = 0;
    rst_rises_seen    = 0;
    since_fall        = SATURATED;
    since_rise        = SATURATED;
    armed             = 1'b0;
    core_epoch        = 0;
    release_time      = 0.0;
    first_accept_time = -1.0;
    events_at_risk    = 0;
    drv_active        = 1'b0;
    drv_beat          = 0;
    drv_start_epoch   = 0;
    drv_flush         = 1'b0;
    drv_waiting       = 1'b0;
    drv_wait_epoch    = 0;
    items_pushed      = 0;
    items_started     = 0;
    items_done        = 0;
    in_beats          = 0;
    last_in_cycle     = 0;
    in_mode           = VALID_ALWAYS;
    in_gap            = 0;
    intake_blocked    = 0;
    s_ready_seen      = 1'b0;
    next_in_valid     = 1'b0;
    next_in_data      = '0;
    next_in_last      = 1'b0;
    sb_beat           = 0;
    sb_main_ok        = 1'b1;
    sb_alt_ok         = 1'b1;
    prgs_out          = 0;
    prgs_dropped      = 0;
    last_matched      = -1;
    last_tlast_cycle  = 0;
    first_out_cycle   = 0;
    out_mode          = READY_ALWAYS;
    out_gap           = 0;
    next_out_ready    = 1'b1;
    out_stalled       = 1'b0;
    held_data         = '0;
    held_last         = 1'b0;
    held_user         = '0;
    ahb_busy          = 1'b0;
    ahb_immediate     = 1'b0;
    ahb_done_cycle    = 0;
    fabric_armed      = 1'b0;
    fabric_in_reset   = 1'b0;
    error_first       = 1'b0;
    irq_seen          = 1'b0;
    prg_count_base    = 0;
    changes_in_flight = 0;
    meet_row          = "";
    rst_fall_time     = -1.0;
    ahb_ops_finished  = 0;
    for (int i = 0; i < TRACE_DEPTH; i++) irq_trace[i] = 1'b0;
    in_rng            = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    out_rng           = 32'h8765_4321 ^ (32'(seed) * 32'h85EB_CA6B);
    data_rng          = 32'h0BAD_F00D ^ 32'(seed);
    if (in_rng == 0) in_rng = 1;
    if (out_rng == 0) out_rng = 1;
    if (data_rng == 0) data_rng = 1;
  endfunction

  task automatic power_up();
    wait_core(20);
    @(hclk_edge);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    wait_core(10);
    core_reset_release();
    wait_core(4);
    if (!armed) fail("core reset never acted");
  endtask

  // ==========================================================================
  // test=workload
  // ==========================================================================

  task automatic test_workload();
    id_list_t ids;
    int       first;
    int       intervals;
    int       mean;
    ids = case_prgs("workload");
    if (ids.size() < 16) fail("workload holds fewer than 16 PRGs");
    foreach (ids[k]) begin
      if (!pool[ids[k]].good || pool[ids[k]].settings != RESET_CONFIG)
        fail($sformatf("%s is not a good PRG of 32 candidates at the reset configuration", prg_label(ids[k])));
      if (k > 0 && pool[ids[k]].user == pool[ids[k - 1]].user)
        fail($sformatf("%s keeps the selection of the PRG before it", prg_label(ids[k])));
    end

    // no register access: the core runs on the reset values
    run_plan(ids);
    wait_drained(ids.size() * 800 + 4000, "workload");

    // steady state starts once the pipeline has filled
    first     = 3;
    intervals = tlast_cycles.size() - 1 - first;
    mean      = (tlast_cycles[tlast_cycles.size() - 1] - tlast_cycles[first] + intervals / 2) / intervals;
    $display("FIGURE cycles_per_prg %0d", mean);
    if (mean > 512) fail($sformatf("%0d core cycles per PRG, over the limit of 512", mean));
    final_counts(ids.size(), "workload");
  endtask

  // ==========================================================================
  // test=stalls
  // ==========================================================================

  task automatic test_stalls();
    id_list_t ids;
    ids = case_prgs("stalls");
    in_mode  = VALID_RANDOM;
    out_mode = READY_RANDOM;
    run_plan(ids);
    wait_drained(ids.size() * 3000 + 6000, "stalls");
    out_mode = READY_ALWAYS;
    in_mode  = VALID_ALWAYS;
    final_counts(ids.size(), "stalls");
  endtask

  // ==========================================================================
  // test=counts
  // ==========================================================================

  task automatic test_counts();
    id_list_t ids;
    bit       has_4;
    bit       has_32;
    bit       has_tie;
    ids = case_prgs("counts");
    has_4   = 1'b0;
    has_32  = 1'b0;
    has_tie = 1'b0;
    foreach (ids[k]) begin
      if (pool[ids[k]].settings.count == 4) has_4 = 1'b1;
      if (pool[ids[k]].settings.count == 32) has_32 = 1'b1;
      for (int a = 0; a < int'(pool[ids[k]].settings.count); a++) begin
        for (int b = a + 1; b < int'(pool[ids[k]].settings.count); b++) begin
          if (candidate_norm(ids[k], a) == candidate_norm(ids[k], b) &&
              candidate_selected(ids[k], a) != candidate_selected(ids[k], b))
            has_tie = 1'b1;
        end
      end
    end
    if (!has_4 || !has_32) fail("counts lacks a PRG of 4 or of 32 candidates");
    if (!has_tie) fail("counts has no norm tie across the selection boundary");

    run_plan(ids);
    wait_drained(ids.size() * 1000 + 4000, "counts");
    final_counts(ids.size(), "counts");
  endtask

  // ==========================================================================
  // test=extremes
  // ==========================================================================

  task automatic test_extremes();
    id_list_t    ids;
    bit          has_min;
    bit          has_zero_pick;
    bit          has_hadamard;
    bit          flat;
    logic [63:0] word;
    shortint     level;
    ids = case_prgs("extremes");
    has_min       = 1'b0;
    has_zero_pick = 1'b0;
    has_hadamard  = 1'b0;
    foreach (ids[k]) begin
      for (int i = 0; i < pool[ids[k]].beats; i++) begin
        word = pool_in[pool[ids[k]].in_base + i];
        for (int e = 0; e < 4; e++) if (word[16 * e +: 16] == 16'h8000) has_min = 1'b1;
      end
      if (!pool[ids[k]].good) continue;

      // an all-zero candidate selected at the smallest alpha
      if (pool[ids[k]].settings.alpha == 16'h0081) begin
        for (int c = 0; c < int'(pool[ids[k]].settings.count); c++) begin
          if (candidate_norm(ids[k], c) == 0 && candidate_selected(ids[k], c)) has_zero_pick = 1'b1;
        end
      end

      // real elements of one magnitude at alpha 0.25 and reciprocal 4.0
      if (pool[ids[k]].settings.alpha == 16'h2000 && pool[ids[k]].settings.recip == 16'h0400) begin
        flat  = 1'b1;
        level = shortint'(pool_in[pool[ids[k]].in_base][15:0]);
        if (level < 0) level = -level;
        for (int i = 0; i < pool[ids[k]].beats; i++) begin
          word = pool_in[pool[ids[k]].in_base + i];
          for (int e = 0; e < 2; e++) begin
            if (word[32 * e + 16 +: 16] != 0) flat = 1'b0;
            if (shortint'(word[32 * e +: 16]) != level && shortint'(word[32 * e +: 16]) != -level) flat = 1'b0;
          end
        end
        if (flat && level != 0) has_hadamard = 1'b1;
      end
    end
    if (!(has_min && has_zero_pick && has_hadamard))
      fail($sformatf("extremes lacks a case: -32768 %b, zero candidate at alpha 0x0081 %b, Hadamard %b",
                     has_min, has_zero_pick, has_hadamard));

    run_plan(ids);
    wait_drained(ids.size() * 1000 + 4000, "extremes");
    final_counts(ids.size(), "extremes");
  endtask

  // ==========================================================================
  // test=regs
  // ==========================================================================

  task automatic range_case(input logic [11:0] addr, input logic [31:0] good, input logic [31:0] bad);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(addr, good));
    ahb_ops.push_back(ahb_op_builder::op_write(addr, bad));
    ahb_ops.push_back(ahb_op_builder::op_check(addr, good));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_STATUS, CONFIG_ERROR));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_STATUS, CONFIG_ERROR));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_STATUS, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_write(addr, bad));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_STATUS, CONFIG_ERROR));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_STATUS, CONFIG_ERROR));
    ahb_run(1'b0);
  endtask

  task automatic test_regs();
    id_list_t    ids;
    ahb_op_t     op;
    int          done_before;
    int          set_op;
    ids = case_prgs("workload");

    // reset values
    wait_core_ready("power-up");
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_check(REG_CTRL, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_STATUS, CORE_READY));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_STATUS, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_COUNT, 32'd32));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_ALPHA, 32'h2000));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_RECIP, 32'h0400));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_PRG_COUNT, 32'h0));
    ahb_run(1'b0);
    if (irq !== 1'b0) fail("irq high after reset");

    // read after write, unused bits
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, 32'h7));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_ENABLE, 32'h5));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, 32'h5));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_ENABLE, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_COUNT, 32'd4));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_COUNT, 32'd4));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_COUNT, 32'd17));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_COUNT, 32'd17));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_COUNT, 32'd32));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_COUNT, 32'd32));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_ALPHA, 32'h0081));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_ALPHA, 32'h0081));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_ALPHA, 32'h7FFF));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_ALPHA, 32'h7FFF));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_ALPHA, 32'h1234));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_ALPHA, 32'h1234));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_RECIP, 32'h0100));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_RECIP, 32'h0100));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_RECIP, 32'hFFFF));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_RECIP, 32'hFFFF));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_RECIP, 32'h0555));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_RECIP, 32'h0555));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_STATUS, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_STATUS, 32'hFFFF_FFFF));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_STATUS, CORE_READY));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_PRG_COUNT, 32'h1234_5678));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_PRG_COUNT, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_CTRL, 32'h0));
    ahb_run(1'b0);

    // out-of-range writes are ignored and flagged
    range_case(REG_COUNT, 32'd12, 32'd0);
    range_case(REG_COUNT, 32'd12, 32'd3);
    range_case(REG_COUNT, 32'd12, 32'd33);
    range_case(REG_COUNT, 32'd12, 32'd63);
    range_case(REG_COUNT, 32'd12, 32'h0000_0108);
    range_case(REG_COUNT, 32'd12, 32'h8000_0010);
    range_case(REG_ALPHA, 32'h0100, 32'h0000);
    range_case(REG_ALPHA, 32'h0100, 32'h0080);
    range_case(REG_ALPHA, 32'h0100, 32'h8000);
    range_case(REG_ALPHA, 32'h0100, 32'hFFFF);
    range_case(REG_ALPHA, 32'h0100, 32'h0001_2000);
    range_case(REG_RECIP, 32'h0200, 32'h0000);
    range_case(REG_RECIP, 32'h0200, 32'h00FF);
    range_case(REG_RECIP, 32'h0200, 32'h0001_0000);
    range_case(REG_RECIP, 32'h0200, 32'h8000_0400);

    // W1C
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_ALPHA, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_STATUS, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_STATUS, CONFIG_ERROR));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_STATUS, PRG_DONE | FRAME_ERROR));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_STATUS, CONFIG_ERROR));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_STATUS, 32'hFFFF_FFFF));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_STATUS, 32'h0));
    ahb_run(1'b0);

    // irq follows status and enable one cycle later
    reg_write(REG_IRQ_ENABLE, CONFIG_ERROR);
    check_irq_step(1'b0, 1'b0, "enable with no status");
    reg_write(REG_ALPHA, 32'h8000);
    check_irq_step(1'b0, 1'b1, "CONFIG_ERROR with its enable");
    reg_write(REG_IRQ_STATUS, CONFIG_ERROR);
    check_irq_step(1'b1, 1'b0, "CONFIG_ERROR cleared");
    reg_write(REG_IRQ_ENABLE, PRG_DONE | FRAME_ERROR);
    reg_write(REG_ALPHA, 32'h8000);
    check_irq_step(1'b0, 1'b0, "CONFIG_ERROR without its enable");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    check_irq_step(1'b0, 1'b1, "enable of a set status");
    reg_write(REG_IRQ_ENABLE, 32'h3);
    check_irq_step(1'b1, 1'b0, "enable removed");
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // ERROR responses change nothing
    reg_write(REG_ALPHA, 32'h2000);
    bad_access(1'b1, REG_IRQ_ENABLE, 3'b000, 32'h7);
    bad_access(1'b1, REG_IRQ_ENABLE, 3'b001, 32'h7);
    bad_access(1'b1, REG_IRQ_ENABLE, 3'b011, 32'h7);
    bad_access(1'b1, REG_IRQ_ENABLE, 3'b100, 32'h7);
    bad_access(1'b0, REG_COUNT, 3'b000, 32'h0);
    bad_access(1'b0, REG_COUNT, 3'b001, 32'h0);
    bad_access(1'b1, REG_IRQ_ENABLE + 12'h1, HSIZE_WORD, 32'h7);
    bad_access(1'b1, REG_IRQ_ENABLE + 12'h2, HSIZE_WORD, 32'h7);
    bad_access(1'b0, REG_RECIP + 12'h3, HSIZE_WORD, 32'h0);
    bad_access(1'b1, 12'h020, HSIZE_WORD, 32'h7);
    bad_access(1'b0, 12'h020, HSIZE_WORD, 32'h0);
    bad_access(1'b1, 12'h100, HSIZE_WORD, 32'h7);
    bad_access(1'b0, 12'h7FC, HSIZE_WORD, 32'h0);
    bad_access(1'b1, 12'hFFC, HSIZE_WORD, 32'h7);
    bad_access(1'b1, REG_ALPHA, 3'b001, 32'h0);
    bad_access(1'b1, REG_COUNT + 12'h2, HSIZE_WORD, 32'd2);
    bad_access(1'b1, REG_CTRL, 3'b000, 32'h1);
    bad_access(1'b1, REG_CTRL + 12'h1, HSIZE_WORD, 32'h1);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_ALPHA, 32'h2000));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_COUNT, 32'd12));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_STATUS, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_STATUS, CORE_READY));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_STATUS, CORE_READY));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_ALPHA, 32'h0));
    ahb_run(1'b0);
    bad_access(1'b1, REG_IRQ_STATUS, 3'b000, CONFIG_ERROR);
    bad_access(1'b1, REG_IRQ_STATUS + 12'h1, HSIZE_WORD, CONFIG_ERROR);
    reg_expect(REG_IRQ_STATUS, CONFIG_ERROR, "W1C with an ERROR response");
    reg_write(REG_IRQ_STATUS, CONFIG_ERROR);

    // IDLE, BUSY and deselected transfers take no action
    ahb_ops.delete();
    op = ahb_op_builder::op_write(REG_IRQ_ENABLE, 32'h7);
    op.trans = HTRANS_IDLE;
    ahb_ops.push_back(op);
    op.trans = HTRANS_BUSY;
    ahb_ops.push_back(op);
    op.trans = HTRANS_NONSEQ;
    op.sel   = 1'b0;
    ahb_ops.push_back(op);
    op.trans = HTRANS_SEQ;
    ahb_ops.push_back(op);
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, 32'h0));
    ahb_run(1'b0);

    // hready held low by another slave stretches the address phase
    ahb_ops.delete();
    op = ahb_op_builder::op_write(REG_IRQ_ENABLE, 32'h3);
    op.held = 3;
    ahb_ops.push_back(op);
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, 32'h3));
    ahb_run(1'b0);
    op = ahb_op_builder::op_write(REG_IRQ_ENABLE, 32'h6);
    op.trans = HTRANS_SEQ;
    ahb_ops.delete();
    ahb_ops.push_back(op);
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, 32'h6));
    ahb_run(1'b0);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // CTRL without COMMIT starts nothing
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_COUNT, 32'd32));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_ALPHA, 32'h2000));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_RECIP, 32'h0400));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_STATUS, CORE_READY));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'hFFFF_FFFE));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_STATUS, CORE_READY));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_STATUS, CORE_READY));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_CTRL, 32'h0));
    ahb_run(1'b0);

    // COMMIT of the reset values
    reg_write(REG_CTRL, 32'h1);
    wait_transfer_done("COMMIT in test=regs");
    reg_expect(REG_CTRL, 32'h0, "after COMMIT");

    // PRG_DONE, PRG_COUNT and irq
    reg_write(REG_IRQ_ENABLE, PRG_DONE);
    run_plan('{ids[0]});
    wait_drained(3000, "first PRG");
    wait_irq_status(PRG_DONE, "first PRG");
    wait_fabric(3);
    if (irq !== 1'b1) fail("irq low with PRG_DONE set and enabled");
    reg_expect(REG_PRG_COUNT, 32'd1, "first PRG");
    reg_write(REG_IRQ_STATUS, PRG_DONE);
    check_irq_step(1'b1, 1'b0, "PRG_DONE cleared");

    // FRAME_ERROR from a short PRG, with only its own enable
    reg_write(REG_IRQ_ENABLE, FRAME_ERROR);
    push_item(ids[1], 0, 8, 1'b1, 1'b0, -1);
    wait_items(items_pushed, 2000, "short PRG");
    wait_irq_status(FRAME_ERROR, "short PRG");
    wait_fabric(3);
    if (irq !== 1'b1) fail("irq low with FRAME_ERROR set and enabled");
    reg_expect(REG_IRQ_STATUS, FRAME_ERROR, "short PRG");
    reg_write(REG_IRQ_STATUS, FRAME_ERROR);

    // PRG_DONE arrives while every edge clears it
    meet_row = "W1C clear and hardware set on one edge";
    reg_write(REG_IRQ_ENABLE, PRG_DONE);
    done_before = prgs_out;
    ahb_ops.delete();
    repeat (60) ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_STATUS, PRG_DONE));
    event_in_window(ids[2], set_op);
    wait_fabric(4);
    if (prgs_out != done_before + 1) fail("held weight set did not complete");
    if (!irq_seen) fail("PRG_DONE lost against a W1C clear on the same edge");
    if (irq_trace[(ahb_end_cycle[set_op] + 3) % TRACE_DEPTH] !== 1'b0)
      fail("irq high for more than one cycle, so the W1C on the next edge did not clear PRG_DONE");
    reg_expect(REG_IRQ_STATUS, 32'h0, "after the clears");
    reg_expect(REG_PRG_COUNT, 32'd2, "after the clears");
    meet_row = "";

    // PRG_COUNT over back-to-back PRGs
    reg_write(REG_IRQ_ENABLE, 32'h0);
    run_plan('{ids[3], ids[4]});
    wait_drained(4000, "PRG_COUNT");
    wait_prg_count(4, "back-to-back PRGs");
    reg_write(REG_IRQ_STATUS, PRG_DONE);
    reg_expect(REG_IRQ_STATUS, 32'h0, "after back-to-back PRGs");

    // reads whose data phase ends on the edge of a hardware set
    meet_row = "IRQ_STATUS read on the edge of a hardware set";
    reg_write(REG_IRQ_ENABLE, PRG_DONE);
    ahb_ops.delete();
    repeat (40) ahb_ops.push_back(ahb_op_builder::op_read(REG_IRQ_STATUS));
    event_in_window(ids[5], set_op);
    if (ahb_rdata[set_op] != 32'h0 || ahb_rdata[set_op + 1] != PRG_DONE)
      fail($sformatf("reads ending on the set edge and the next returned %08h and %08h, expected 0 and %08h",
                     ahb_rdata[set_op], ahb_rdata[set_op + 1], PRG_DONE));
    reg_write(REG_IRQ_STATUS, PRG_DONE);

    meet_row = "PRG_COUNT read on the edge of an increment";
    ahb_ops.delete();
    repeat (40) ahb_ops.push_back(ahb_op_builder::op_read(REG_PRG_COUNT));
    event_in_window(ids[6], set_op);
    if (ahb_rdata[set_op] != 32'd5 || ahb_rdata[set_op + 1] != 32'd6)
      fail($sformatf("reads ending on the increment edge and the next returned %0d and %0d, expected 5 and 6",
                     ahb_rdata[set_op], ahb_rdata[set_op + 1]));
    meet_row = "";
    wait_drained(3000, "PRGs of the read races");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, PRG_DONE);
    reg_expect(REG_PRG_COUNT, 32'd6, "end of test=regs");
    reg_expect(REG_IRQ_STATUS, 32'h0, "end of test=regs");
  endtask

  // ==========================================================================
  // test=core_reset
  // ==========================================================================

  task automatic quiet_core_reset(input int completed, input string what);
    reg_write(REG_IRQ_STATUS, 32'h7);
    wait_fabric(3);
    irq_seen = 1'b0;
    core_reset_assert(1'b0);
    wait_core(40);
    reg_expect(REG_STATUS, XFER_BUSY, $sformatf("%s, during the reset", what));
    core_reset_release();
    wait_core(40);
    wait_core_ready(what);
    wait_core(200);
    reg_expect(REG_PRG_COUNT, 32'(completed), what);
    reg_expect(REG_IRQ_STATUS, 32'h0, what);
    if (irq_seen || irq !== 1'b0) fail($sformatf("%s: irq raised with no event", what));
  endtask

  task automatic test_core_reset();
    id_list_t    resets;
    id_list_t    configs;
    logic [31:0] count;
    int          fresh;
    int          lower;
    int          latency;
    int          done_before;
    int          caught;
    int          first_read;
    int          next_read;
    config_t     first_set;
    config_t     second_set;
    resets  = case_prgs("resets");
    configs = case_prgs("config");
    if (resets.size() < 4) fail("resets holds fewer than 4 PRGs");

    // no event invented after one completed PRG
    reg_write(REG_IRQ_ENABLE, PRG_DONE);
    run_plan('{resets[0]});
    wait_drained(3000, "one PRG");
    wait_prg_count(1, "one PRG");
    quiet_core_reset(1, "core reset after one PRG");

    // and after two, the committed set coming back on its own
    run_plan('{resets[1], resets[2]});
    wait_drained(4000, "two PRGs");
    wait_prg_count(3, "two PRGs");
    quiet_core_reset(3, "core reset after two PRGs");

    // COMMIT while the core is in reset: the core ends with that set
    meet_row = "COMMIT while the core is in reset";
    fresh = -1;
    foreach (configs[k]) begin
      if (fresh < 0 && pool[configs[k]].good && pool[configs[k]].settings != core_cfg) fresh = configs[k];
    end
    core_reset_assert(1'b0);
    wait_core(40);
    write_config(pool[fresh].settings);
    reg_expect(REG_STATUS, XFER_BUSY | COMMIT_PENDING, "COMMIT during the core reset");
    wait_core(20);
    core_reset_release();
    wait_transfer_done("COMMIT during the core reset");
    core_cfg = pool[fresh].settings;
    run_plan('{fresh});
    wait_drained(3000, "PRG after the COMMIT in reset");
    meet_row = "";

    // mid-traffic reset while a weight set is leaving
    run_plan('{resets[0]});
    for (int k = 1; k < resets.size(); k++) push_prg(resets[k]);
    while (!(prgs_out >= 6 && sb_queue.size() > 0 && sb_beat == 12)) begin
      @(clk_sample);
      if (items_done == items_pushed && sb_queue.size() == 0) fail("traffic ended before the reset point");
    end
    core_reset_assert(1'b1);
    foreach (resets[k]) push_prg(resets[k]);
    wait_core(30);
    core_reset_release();
    check_reopen("reset in mid-traffic");

    // short pulse while a PRG streams in
    while (!(drv_active && drv_beat == 20)) begin
      @(clk_sample);
      if (items_done == items_pushed) fail("traffic ended before the pulse");
    end
    core_reset_pulse(1'b1);
    foreach (resets[k]) push_prg(resets[k]);
    check_reopen("0.5 ns reset pulse");
    wait_drained(resets.size() * 2 * 1000 + 4000, "traffic after the resets");

    // Short pulses are swept over the end of a weight phase, where the
    // engine commits the FIFO slot. A lone PRG locates that point by its
    // latency from tlast to the first weight beat. No weight beat may follow
    // a pulse until the next PRG, which must come out exact.
    run_plan('{resets[0]});
    wait_drained(3000, "latency probe");
    latency = first_out_cycle - last_in_cycle;
    $display("core_reset: first weight beat %0d cycles after tlast", latency);
    for (int lead = 2; lead <= 24; lead++) begin
      push_prg(resets[1 + lead % 2]);
      wait_items(items_pushed, 2000, $sformatf("PRG before the pulse at lead %0d", lead));
      while (core_cycle < last_in_cycle + latency - lead) @(clk_sample);
      core_reset_pulse(1'b0);
      wait_core(10);
      push_prg(resets[3]);
      check_reopen($sformatf("pulse at lead %0d", lead));
      wait_drained(3000, $sformatf("PRG after the pulse at lead %0d", lead));
    end

    // core reset while the sink holds m_axis_tready low over three weight sets
    meet_row = "core reset with weights held and m_axis_tready low";
    wait_core(100);
    reg_read(REG_PRG_COUNT, count);
    done_before = prgs_out;
    out_mode = READY_NEVER;
    run_plan('{resets[1], resets[2], resets[3]});
    wait_items(items_pushed, 3000, "PRGs for the held weight sets");
    wait_core(1500);
    if (m_axis_tvalid !== 1'b1 || prgs_out != done_before) fail("no weight set held at the sink before the reset");
    core_reset(30, 1'b0);
    wait_core(CORE_RELEASE_EDGES + 1);
    out_mode = READY_ALWAYS;
    repeat (600) begin
      @(clk_sample);
      if (m_axis_tvalid === 1'b1) fail("weight beat offered after the reset before any PRG was sent");
    end
    reg_expect(REG_PRG_COUNT, count, "PRG_COUNT after the held weight sets were dropped");
    wait_core_ready("core reset with weights held");
    run_plan('{resets[0]});
    wait_drained(3000, "PRG after the held weight sets were dropped");
    meet_row = "";

    // A COMMIT of the resets set, a COMMIT of another set a few edges later,
    // and a 0.5 ns rst_n pulse lead clk cycles after the first COMMIT. Some
    // leads clear the core's acknowledge just after the fabric has seen it,
    // which is where the quiet period holds back the load of the pending set.
    // XFER_BUSY in the first read after rst_n falls can only come from the
    // first transfer, because the reset needs longer to reach the fabric.
    meet_row = "core reset during a configuration transfer";
    first_set  = pool[resets[0]].settings;
    second_set = pool[fresh].settings;
    caught     = 0;
    for (int lead = 3; lead <= 10; lead++) begin
      ahb_ops.delete();
      for (int i = 0; i < 3; i++) ahb_ops.push_back(op_config(i, first_set));
      ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
      for (int i = 0; i < 3; i++) begin
        if (op_config(i, first_set).wdata != op_config(i, second_set).wdata)
          ahb_ops.push_back(op_config(i, second_set));
      end
      ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
      first_read = ahb_ops.size();
      repeat (12) ahb_ops.push_back(ahb_op_builder::op_read(REG_STATUS));
      ahb_ops_finished = 0;
      fork
        ahb_run(1'b0);
        begin
          wait (ahb_ops_finished >= 4);
          wait_core(lead);
          core_reset_pulse(1'b0);
        end
      join
      committed_cfg = second_set;
      next_read = -1;
      for (int i = ahb_ops.size() - 1; i >= 4; i--) if (ahb_end_time[i] > rst_fall_time) next_read = i;
      if (next_read >= first_read) begin
        if ((ahb_rdata[next_read] & XFER_BUSY) == 0)
          fail($sformatf("lead %0d: STATUS %08h right after rst_n fell shows no transfer", lead, ahb_rdata[next_read]));
        caught++;
      end
      wait_core_ready($sformatf("core reset %0d cycles after a COMMIT", lead));
      core_cfg = second_set;
      push_prg(fresh);
      wait_drained(3000, $sformatf("PRG after the core reset at lead %0d", lead));
    end
    if (caught == 0) fail("no STATUS read followed rst_n falling while the transfer was in flight");
    meet_row = "";

    // dropped PRGs are not counted, and at most those in flight are lost
    wait_core(200);
    reg_read(REG_PRG_COUNT, count);
    lower = prgs_out - events_at_risk;
    $display("core_reset: %0d weight sets out, %0d dropped, PRG_COUNT %0d, %0d events at risk",
             prgs_out, prgs_dropped, count, events_at_risk);
    if (int'(count) > prgs_out || int'(count) < lower)
      fail($sformatf("PRG_COUNT %0d with %0d weight sets out and %0d events at risk", count, prgs_out, events_at_risk));
    if (prgs_dropped == 0) fail("mid-traffic reset dropped no expected weight set");
  endtask

  // ==========================================================================
  // test=fabric_reset
  // ==========================================================================

  task automatic test_fabric_reset();
    id_list_t    resets;
    id_list_t    configs;
    int          probe_a;
    int          probe_b;
    int          held;
    int          other;
    int          kept;
    int          taken;
    int          cut;
    string       outcomes;
    id_list_t    full;
    resets  = case_prgs("resets");
    configs = case_prgs("config");
    full    = case_prgs("workload");
    if (pool[resets[0]].settings == RESET_CONFIG)
      fail("resets uses the reset configuration, so a kept configuration cannot be told apart");

    // traffic at the resets configuration
    reg_write(REG_IRQ_ENABLE, PRG_DONE);
    run_plan('{resets[0]});
    for (int k = 1; k < resets.size(); k++) push_prg(resets[k]);
    push_prg(resets[0]);
    push_prg(resets[1]);

    // reset between weight sets, then a write and read-back on the first edge
    while (!(prgs_out >= 1 && core_cycle - last_tlast_cycle >= 100)) begin
      @(clk_sample);
      if (items_done == items_pushed && sb_queue.size() == 0) fail("traffic ended before the fabric reset");
    end
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_ALPHA, 32'h1357));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_ALPHA, 32'h1357));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_ENABLE, 32'h5));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, 32'h5));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_COUNT, 32'd32));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_RECIP, 32'h0400));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_PRG_COUNT, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_STATUS, 32'h0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_CTRL, 32'h0));
    fabric_reset(3, 1'b1);
    reg_write(REG_ALPHA, 32'h2000);

    // reset while a weight set is held at the sink
    while (!(sb_queue.size() > 0 && sb_beat >= 4 && core_cycle - last_tlast_cycle >= 100)) begin
      @(clk_sample);
      if (items_done == items_pushed && sb_queue.size() == 0) fail("traffic ended before the second fabric reset");
    end
    out_mode = READY_NEVER;
    wait_core(4);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_ENABLE, PRG_DONE));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, PRG_DONE));
    fabric_reset(4, 1'b1);
    wait_fabric(4);
    reg_expect(REG_STATUS, CORE_READY, "after the fabric reset");
    out_mode = READY_ALWAYS;

    // the engine kept its set, and PRG_COUNT restarted
    wait_drained(resets.size() * 1000 + 4000, "traffic across the fabric resets");
    wait_core(100);
    wait_prg_count(prgs_out - prg_count_base, "after the fabric resets");
    reg_expect(REG_IRQ_STATUS, PRG_DONE, "after the fabric resets");
    if (irq !== 1'b1) fail("irq low with PRG_DONE set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h7);

    // probes of different count, alpha and recip: only the one matching the
    // set in the core gives weights, the other is discarded
    pick_probes(configs, probe_a, probe_b);

    meet_row = "fabric reset during a configuration transfer";
    program_config(pool[probe_a].settings);
    held     = probe_a;
    outcomes = "";
    kept     = 0;
    taken    = 0;
    cut      = 0;
    for (int offset = 0; offset <= 7; offset++) begin
      other = held == probe_a ? probe_b : probe_a;

      // hresetn is first sampled low offset+1 edges after the COMMIT is
      // written, and a STATUS read ends on each edge in between
      ahb_ops.delete();
      for (int i = 0; i < 3; i++) ahb_ops.push_back(op_config(i, pool[other].settings));
      ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
      repeat (offset) ahb_ops.push_back(ahb_op_builder::op_read(REG_STATUS));
      ahb_run(1'b0);
      committed_cfg = pool[other].settings;
      if (offset > 0 && (ahb_rdata[3 + offset] & XFER_BUSY) != 0) cut++;
      fabric_reset_now();
      repeat (2) @(hclk_edge);
      #(DRIVE_DELAY_NS);
      hresetn = 1'b1;
      wait_core(40);
      push_item(probe_a, 0, pool[probe_a].beats, 1'b1, 1'b1, probe_b);
      push_item(probe_b, 0, pool[probe_b].beats, 1'b1, 1'b0, -1);
      wait_drained(3000, $sformatf("probes after a fabric reset at offset %0d", offset));
      wait_irq_status(FRAME_ERROR, $sformatf("discarded probe at offset %0d", offset));
      reg_write(REG_IRQ_STATUS, 32'h7);
      if (last_matched == other) taken++;
      else kept++;
      outcomes = {outcomes, $sformatf(" %0d:%s", offset, last_matched == other ? "new" : "old")};
      held = last_matched;
      core_cfg = pool[held].settings;
    end
    $display("fabric reset inside a transfer, offset:set%s, %0d with XFER_BUSY one edge before the reset",
             outcomes, cut);
    if (kept == 0 || taken == 0 || cut == 0)
      fail($sformatf("no offset cut a transfer in flight (%0d kept the old set, %0d took the new, %0d busy before the reset)",
                     kept, taken, cut));
    wait_prg_count(1, "after the last probe");

    // A fabric reset of one edge cuts a transfer of a probe set, and the
    // first transfer after it is a COMMIT of the reset values. The core may
    // still hold the cut request when the COMMIT is taken, and must end with
    // the reset values whole.
    meet_row = "COMMIT right after a fabric reset that cut a transfer short";
    cut = 0;
    for (int offset = 1; offset <= 5; offset++) begin
      other = held == probe_a ? probe_b : probe_a;
      write_config(pool[other].settings);
      repeat (offset) @(hclk_edge);
      #(DRIVE_DELAY_NS);
      fabric_reset_now();
      @(hclk_edge);
      #(DRIVE_DELAY_NS);
      hresetn = 1'b1;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
      repeat (8) ahb_ops.push_back(ahb_op_builder::op_read(REG_STATUS));
      ahb_run(1'b1);
      if ((ahb_rdata[1] & COMMIT_PENDING) == 0)
        fail($sformatf("offset %0d: STATUS %08h after the COMMIT shows no COMMIT_PENDING", offset, ahb_rdata[1]));
      if ((ahb_rdata[1] & XFER_BUSY) != 0) cut++;
      wait_core_ready($sformatf("COMMIT after the reset at offset %0d", offset));
      core_cfg = RESET_CONFIG;
      push_prg(full[offset]);
      wait_drained(3000, $sformatf("PRG after the reset at offset %0d", offset));
      held = other;
    end
    $display("fabric reset then COMMIT: %0d of 5 offsets found the core holding the cut request", cut);
    if (cut == 0) fail("no offset found the core still holding the cut request when the COMMIT was taken");
    meet_row = "";
    wait_prg_count(1, "after the COMMITs of the reset values");
  endtask

  // ==========================================================================
  // test=framing
  // ==========================================================================

  task automatic test_framing();
    id_list_t    ids;
    id_list_t    full;
    bit          has_early;
    bit          has_late;
    bit          has_single;
    int          goods;
    int          pick;
    logic [31:0] status;
    ids  = case_prgs("framing");
    full = case_prgs("workload");
    has_early  = 1'b0;
    has_late   = 1'b0;
    has_single = 1'b0;
    goods      = 0;
    foreach (ids[k]) begin
      if (pool[ids[k]].good) goods++;
      else if (pool[ids[k]].beats == 1) has_single = 1'b1;
      else if (pool[ids[k]].beats < 8 * int'(pool[ids[k]].settings.count)) has_early = 1'b1;
      else has_late = 1'b1;
    end
    if (!has_early || !has_late || !has_single) fail("framing lacks an early, late or one-beat PRG");

    // back to back
    reg_write(REG_IRQ_ENABLE, FRAME_ERROR);
    run_plan(ids);
    wait_drained(ids.size() * 1000 + 4000, "framing back to back");
    wait_irq_status(FRAME_ERROR, "framing back to back");
    if (irq !== 1'b1) fail("irq low with FRAME_ERROR set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h7);

    // one at a time, FRAME_ERROR exactly for the discarded ones
    foreach (ids[k]) begin
      push_prg(ids[k]);
      wait_items(items_pushed, 4000, prg_label(ids[k]));
      if (!pool[ids[k]].good) begin
        wait_irq_status(FRAME_ERROR, prg_label(ids[k]));
        reg_write(REG_IRQ_STATUS, FRAME_ERROR);
      end else begin
        for (int poll = 0; poll < 8; poll++) begin
          reg_read(REG_IRQ_STATUS, status);
          if ((status & FRAME_ERROR) != 0) fail($sformatf("FRAME_ERROR after good %s", prg_label(ids[k])));
          wait_fabric(2);
        end
      end
    end
    wait_drained(ids.size() * 1000 + 4000, "framing one at a time");

    // core reset 100 beats into a PRG of 256, then the rest of it
    pick = -1;
    foreach (full[k]) if (pick < 0 && pool[full[k]].good && pool[full[k]].beats == 256) pick = full[k];
    if (pick < 0) fail("workload holds no PRG of 256 beats");
    reg_write(REG_IRQ_STATUS, 32'h7);
    program_config(pool[pick].settings);
    push_item(pick, 0, 100, 1'b0, 1'b0, -1);
    wait_items(items_pushed, 2000, "first 100 beats");
    core_reset(20, 1'b0);
    push_item(pick, 100, 156, 1'b1, 1'b0, -1);
    wait_items(items_pushed, 2000, "last 156 beats");
    wait_irq_status(FRAME_ERROR, "remainder after the core reset");
    reg_write(REG_IRQ_STATUS, FRAME_ERROR);
    run_plan('{full[1], full[2], ids[0]});
    wait_drained(4000, "PRGs after the remainder");
    reg_expect(REG_IRQ_STATUS, PRG_DONE, "end of test=framing");
    wait_prg_count(2 * goods + 3, "end of test=framing");
  endtask

  // ==========================================================================
  // test=backpressure
  // ==========================================================================

  task automatic test_backpressure();
    id_list_t ids;
    id_list_t plan;
    int       held;
    ids = case_prgs("workload");
    for (int k = 0; k < 12; k++) plan.push_back(ids[k]);

    out_mode = READY_NEVER;
    run_plan(plan);
    while (intake_blocked < 1500) begin
      @(clk_sample);
      if (items_done == items_pushed) fail("intake never stalled with the sink held");
      if (core_cycle > 20000) fail("intake never stalled with the sink held");
    end
    held = items_done;
    $display("backpressure: intake stalled with %0d PRGs held", held);
    if (m_axis_tvalid !== 1'b1) fail("no weight beat offered while the FIFO is full");
    if (prgs_out != 0) fail("weight set taken while the sink held tready low");
    if (held < 7) fail($sformatf("intake stalled after %0d PRGs, the FIFO, engine and banks hold 7", held));

    out_mode = READY_ALWAYS;
    wait_drained(plan.size() * 800 + 4000, "backpressure");
    final_counts(plan.size(), "backpressure");
  endtask

  // ==========================================================================
  // test=config
  // ==========================================================================

  task automatic test_config();
    id_list_t    ids;
    config_t     target;
    logic [15:0] interim_recip;
    logic [31:0] status;
    logic [31:0] measured[$];
    string       outcomes;
    int          pick;
    int          clear;
    int          done;
    int          slot;
    int          probe_a;
    int          probe_b;
    int          held;
    int          other;
    int          flip;
    int          added;
    ids = case_prgs("config");
    for (int k = 1; k < ids.size(); k++) begin
      if (pool[ids[k]].settings.count == pool[ids[k - 1]].settings.count ||
          pool[ids[k]].settings.alpha == pool[ids[k - 1]].settings.alpha ||
          pool[ids[k]].settings.recip == pool[ids[k - 1]].settings.recip)
        fail($sformatf("%s keeps part of the configuration before it", prg_label(ids[k])));
    end

    // a new set for every PRG
    meet_row = "configuration change between PRGs";
    changes_in_flight = 0;
    run_plan(ids);
    wait_drained(ids.size() * 1000 + 4000, "config");
    if (changes_in_flight == 0) fail("no new set reached the core while an earlier PRG was in flight");
    meet_row = "";

    // commits behind a transfer in flight merge and are sent after it
    meet_row = "COMMIT while a transfer is in flight";
    pick = ids[0];
    target = pool[pick].settings;
    interim_recip = target.recip == 16'h0100 ? 16'h0200 : 16'h0100;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_COUNT, 32'(target.count)));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_ALPHA, 32'(target.alpha)));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_RECIP, 32'(interim_recip)));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_RECIP, 32'(interim_recip) + 32'h1));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_RECIP, 32'(target.recip)));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
    repeat (24) ahb_ops.push_back(ahb_op_builder::op_read(REG_STATUS));
    ahb_run(1'b0);
    if ((ahb_rdata[8] & COMMIT_PENDING) == 0)
      fail($sformatf("STATUS %08h after a COMMIT behind a transfer shows no COMMIT_PENDING", ahb_rdata[8]));
    committed_cfg = target;

    // a read on every edge, so one ends on the edge that starts the next
    // transfer and clears COMMIT_PENDING
    meet_row = "STATUS read on the edge COMMIT_PENDING clears";
    clear = pending_clear(9);
    if (clear < 0) fail("COMMIT_PENDING still set 24 reads after the COMMIT");
    if (ahb_rdata[clear - 1] != (CORE_READY | COMMIT_PENDING) || ahb_rdata[clear] != (CORE_READY | XFER_BUSY))
      fail($sformatf("reads ending on the clearing edge and the next returned %08h and %08h, expected %08h and %08h",
                     ahb_rdata[clear - 1], ahb_rdata[clear], CORE_READY | COMMIT_PENDING, CORE_READY | XFER_BUSY));
    meet_row = "COMMIT while a transfer is in flight";
    wait_core_ready("COMMIT behind a transfer");
    core_cfg = target;
    push_prg(pick);
    wait_drained(3000, "PRG after the merged COMMITs");

    // writes during a transfer wait for the next COMMIT
    meet_row = "write to COUNT, ALPHA or RECIP during a transfer";
    pick = ids[1];
    target = pool[pick].settings;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_COUNT, 32'(target.count)));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_ALPHA, 32'(target.alpha)));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_RECIP, 32'(target.recip)));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_RECIP, 32'h2000));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_ALPHA, 32'h0400));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_COUNT, 32'd5));
    ahb_ops.push_back(ahb_op_builder::op_read(REG_STATUS));
    ahb_run(1'b0);
    if ((ahb_rdata[7] & XFER_BUSY) == 0)
      fail($sformatf("STATUS %08h after the writes shows the transfer already done", ahb_rdata[7]));
    committed_cfg = target;
    wait_transfer_done("COMMIT followed by writes");
    core_cfg = target;
    push_prg(pick);
    wait_drained(3000, "PRG after writes without COMMIT");
    added = 0;

    // From idle, a COMMIT starts a transfer on the next edge, where a second
    // COMMIT lands. Only a read ending one edge later shows both bits.
    meet_row = "COMMIT on the edge a transfer starts";
    pick = ids[2];
    target = pool[pick].settings;
    ahb_ops.delete();
    for (int i = 0; i < 3; i++) ahb_ops.push_back(op_config(i, target));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
    repeat (24) ahb_ops.push_back(ahb_op_builder::op_read(REG_STATUS));
    ahb_run(1'b0);
    committed_cfg = target;
    if (ahb_rdata[5] != (CORE_READY | COMMIT_PENDING | XFER_BUSY))
      fail($sformatf("STATUS after the second COMMIT reads %08h, expected %08h",
                     ahb_rdata[5], CORE_READY | COMMIT_PENDING | XFER_BUSY));
    clear = pending_clear(6);
    if (clear < 0 || ahb_rdata[clear - 1] != (CORE_READY | COMMIT_PENDING) || ahb_rdata[clear] != (CORE_READY | XFER_BUSY))
      fail("no second transfer followed the first");
    wait_core_ready("COMMIT on the edge a transfer starts");
    core_cfg = target;
    push_prg(pick);
    wait_drained(3000, "PRG after the COMMIT on the starting edge");
    added++;

    // A first pass measures, at a fixed phase of clk against hclk, the edge
    // on which XFER_BUSY falls after a COMMIT. The second pass, at the same
    // phase, puts a COMMIT of a new set on that edge.
    meet_row = "COMMIT on the edge a transfer completes";
    pick = ids[3];
    target = pool[pick].settings;
    ahb_ops.delete();
    for (int i = 0; i < 3; i++) ahb_ops.push_back(op_config(i, core_cfg));
    ahb_run(1'b0);
    slot = (hcycle + 20) % phase_cycles();
    wait_phase(slot);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
    repeat (24) ahb_ops.push_back(ahb_op_builder::op_read(REG_STATUS));
    ahb_run(1'b0);
    committed_cfg = core_cfg;
    done = -1;
    if (ahb_rdata[1] != (CORE_READY | COMMIT_PENDING))
      fail($sformatf("STATUS right after the COMMIT reads %08h in the measuring pass", ahb_rdata[1]));
    for (int i = 2; i < ahb_rdata.size(); i++) begin
      if ((ahb_rdata[i] & COMMIT_PENDING) != 0) fail("COMMIT_PENDING set twice in the measuring pass");
      if ((ahb_rdata[i] & XFER_BUSY) != 0) done = i;
    end
    if (done < 5 || done + 1 >= ahb_rdata.size() || ahb_rdata[done + 1] != CORE_READY)
      fail($sformatf("XFER_BUSY last read high at read %0d, outside 5 to 23", done));
    measured = ahb_rdata;
    wait_core(50);
    wait_phase(slot);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
    for (int i = 0; i < 3; i++) ahb_ops.push_back(op_config(i, target));
    repeat (done - 4) ahb_ops.push_back(ahb_op_builder::op_read(REG_STATUS));
    ahb_ops.push_back(ahb_op_builder::op_write(REG_CTRL, 32'h1));
    repeat (6) ahb_ops.push_back(ahb_op_builder::op_read(REG_STATUS));
    ahb_run(1'b0);
    committed_cfg = target;
    for (int i = 4; i < done; i++) begin
      if (ahb_rdata[i] != measured[i])
        fail($sformatf("read %0d returned %08h, the measuring pass %08h", i, ahb_rdata[i], measured[i]));
    end
    if (ahb_rdata[done + 1] != (CORE_READY | COMMIT_PENDING) || ahb_rdata[done + 2] != (CORE_READY | XFER_BUSY))
      fail($sformatf("reads after the COMMIT returned %08h and %08h, expected %08h and %08h",
                     ahb_rdata[done + 1], ahb_rdata[done + 2], CORE_READY | COMMIT_PENDING, CORE_READY | XFER_BUSY));
    $display("config: XFER_BUSY falls on the edge of read %0d after the COMMIT", done);
    wait_core_ready("COMMIT on the edge a transfer completes");
    core_cfg = target;
    push_prg(pick);
    wait_drained(3000, "PRG after the COMMIT on the completing edge");
    added++;

    // The core captures a new set while the first beat of a PRG under the
    // old set is offered one clk cycle later at each offset. At a fixed
    // phase the capture edge stays put, so the last offset that keeps the
    // old set has its first beat accepted on the capture edge itself. Under
    // the new set the probe is discarded, under the old it gives weights.
    meet_row = "capture of a new set on the edge that accepts a first beat";
    pick_probes(ids, probe_a, probe_b);
    program_config(pool[probe_a].settings);
    held     = probe_a;
    flip     = -1;
    outcomes = "";
    slot     = (hcycle + 20) % phase_cycles();
    for (int offset = 0; offset <= 15 && flip < 0; offset++) begin
      other = held == probe_a ? probe_b : probe_a;
      wait_phase(slot);
      write_config(pool[other].settings);
      wait_core(offset + 1);
      #(SAMPLE_SKEW_NS / 2.0);
      out_mode = READY_NEVER;
      push_item(held, 0, pool[held].beats, 1'b1, 1'b0, -1);
      wait_items(items_pushed, 2000, $sformatf("probe at offset %0d", offset));
      wait_fabric(24);
      reg_read(REG_IRQ_STATUS, status);
      if ((status & FRAME_ERROR) != 0) begin
        flip = offset;
      end else begin
        sb_queue.push_back('{held, -1});
        added++;
      end
      reg_write(REG_IRQ_STATUS, 32'h7);
      out_mode = READY_ALWAYS;
      core_cfg = pool[other].settings;
      push_prg(other);
      wait_drained(3000, $sformatf("probes at offset %0d", offset));
      added++;
      outcomes = {outcomes, $sformatf(" %0d:%s", offset, flip == offset ? "new" : "old")};
      held = other;
    end
    $display("config: capture against a first beat, offset:set%s", outcomes);
    if (flip < 0) fail("no first beat up to offset 15 took the new set");
    if (flip == 0) fail("the first beat at offset 0 already took the new set, so no offset met the capture edge");
    meet_row = "";

    final_counts(ids.size() + 2 + added, "config");
  endtask

  // ==========================================================================
  // test=both_resets
  // ==========================================================================

  task automatic test_both_resets();
    id_list_t resets;
    id_list_t full;
    int       taken;
    resets = case_prgs("resets");
    full   = case_prgs("workload");

    // leave a committed set other than the reset values
    run_plan('{resets[0]});
    wait_drained(3000, "PRG before the resets");
    wait_core(100);

    // fabric first, then core, and the core released alone
    meet_row = "core reset and fabric reset at once";
    fabric_reset_assert();
    wait_fabric(2);
    core_reset_assert(1'b0);
    wait_core(30);
    push_prg(full[0]);
    core_reset_release();
    taken = in_beats;
    s_ready_seen = 1'b0;
    wait_core(300);
    if (s_ready_seen || in_beats != taken) fail("intake opened while the fabric was still in reset");

    // the fabric sends the reset values and the first access lands
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_ENABLE, PRG_DONE));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, PRG_DONE));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_COUNT, 32'd32));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_PRG_COUNT, 32'd0));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_STATUS, 32'd0));
    @(hclk_edge);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    ahb_run(1'b1);
    wait_drained(3000, "PRG after both resets");
    wait_prg_count(1, "after both resets");
    wait_fabric(3);
    if (irq !== 1'b1) fail("irq low with PRG_DONE set and enabled");
    meet_row = "";

    // and takes a new set as usual
    run_plan('{resets[1]});
    wait_drained(3000, "PRG after a new COMMIT");
    wait_prg_count(2, "after both resets and a COMMIT");

    // test mode: the fabric runs on clk with hclk stopped, and rst_n
    // bypasses the core reset synchronizer
    fabric_reset_assert();
    core_reset_assert(1'b0);
    wait_core(10);
    test_mode     = 1'b1;
    fabric_on_clk = 1'b1;
    wait_core(10);
    push_prg(full[1]);
    core_reset_release();
    wait_core(10);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op_builder::op_write(REG_IRQ_ENABLE, PRG_DONE));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_IRQ_ENABLE, PRG_DONE));
    ahb_ops.push_back(ahb_op_builder::op_check(REG_RECIP, 32'h0400));
    @(hclk_edge);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    ahb_run(1'b1);
    wait_drained(3000, "PRG in test mode");
    wait_prg_count(1, "in test mode");
    wait_fabric(3);
    if (irq !== 1'b1) fail("irq low in test mode with PRG_DONE set and enabled");
    run_plan('{resets[2]});
    wait_drained(3000, "PRG after a COMMIT in test mode");
    wait_prg_count(2, "end of test=both_resets");
  endtask

  // Each test runs in a process of its own, because every task is inlined
  // into its caller and a single process holding all tests took minutes to
  // build.
  initial begin : run_workload
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin : run_stalls
    @(test_start);
    if (test_name == "stalls") begin
      test_stalls();
      test_done = 1'b1;
    end
  end

  initial begin : run_counts
    @(test_start);
    if (test_name == "counts") begin
      test_counts();
      test_done = 1'b1;
    end
  end

  initial begin : run_extremes
    @(test_start);
    if (test_name == "extremes") begin
      test_extremes();
      test_done = 1'b1;
    end
  end

  initial begin : run_regs
    @(test_start);
    if (test_name == "regs") begin
      test_regs();
      test_done = 1'b1;
    end
  end

  initial begin : run_core_reset
    @(test_start);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin : run_fabric_reset
    @(test_start);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_done = 1'b1;
    end
  end

  initial begin : run_framing
    @(test_start);
    if (test_name == "framing") begin
      test_framing();
      test_done = 1'b1;
    end
  end

  initial begin : run_backpressure
    @(test_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin : run_config
    @(test_start);
    if (test_name == "config") begin
      test_config();
      test_done = 1'b1;
    end
  end

  initial begin : run_both_resets
    @(test_start);
    if (test_name == "both_resets") begin
      test_both_resets();
      test_done = 1'b1;
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    string cases[$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    init_state();

    rst_n         = 1'b1;
    hresetn       = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    other_ready   = 1'b1;
    hwdata        = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    drive_idle();
    #0.1;
    rst_n = 1'b0;

    case (test_name)
      "workload", "regs", "backpressure": cases = '{"workload"};
      "stalls":                           cases = '{"stalls"};
      "counts":                           cases = '{"counts"};
      "extremes":                         cases = '{"extremes"};
      "config":                           cases = '{"config"};
      "core_reset":                       cases = '{"resets", "config"};
      "fabric_reset":                     cases = '{"resets", "config", "workload"};
      "framing":                          cases = '{"framing", "workload"};
      "both_resets":                      cases = '{"resets", "workload"};
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    foreach (cases[i]) load_case(cases[i]);

    power_up();
    -> test_start;
    wait (test_done);

    wait_core(20);
    $display("%s: %0d weight sets checked, %0d dropped by resets, %0d intake beats, %0d clk cycles",
             test_name, prgs_out, prgs_dropped, in_beats, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
