// ============================================================================
// pwc_duty.sv              Enable and access duty over a bench run
// ============================================================================

// ----------------------------------------------------------------------------
// Top level: SRAM ports, gates and register loads
// ----------------------------------------------------------------------------

module pwc_duty (
  input logic       clk,
  input logic       rst,

  // SRAM accesses
  input logic [1:0] intake_ce,
  input logic [1:0] work_ren,
  input logic [1:0] work_wen,
  input logic       wfifo_ren,
  input logic       wfifo_wen,

  // SRAM gate enables
  input logic [1:0] intake_gate_en,
  input logic [1:0] work_read_gate_en,
  input logic [1:0] work_write_gate_en,
  input logic       wfifo_read_gate_en,
  input logic       wfifo_write_gate_en,

  // Unit gate enables
  input logic       engine_clock_en,
  input logic       select_clock_en,
  input logic       outfifo_clock_en,
  input logic       intake_clock_en,

  // Register loads
  input logic       beat_load,
  input logic       output_load,
  input logic       skid_load,
  input logic       pivot_write,
  input logic [3:0] pivot_pair,
  input logic [3:0] q2_load,
  input logic       coeff_load,
  input logic       running_load,
  input logic       norm_valid,
  input logic [3:0] entry_above,
  input logic [3:1] entry_shift,
  input logic       index_load,
  input logic       copy_start,
  input logic       engine_start,
  input logic       beat_gate_en,

  // Lane operations, one cycle ahead of lane stage 1
  input logic [5:0] lane_op
);

  localparam int PAIRS    = 10;
  localparam int PAIR_SUM = 34;
  localparam int ITEMS    = 52;

  string            names  [ITEMS];
  logic [ITEMS-1:0] events;
  longint           counts [ITEMS];
  longint           total;
  bit               reset_seen;
  logic [PAIRS-1:0] pair_load;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    assign pair_load[pair] = pivot_write && pivot_pair == 4'(pair);
  end

  // Names, in print order
  initial begin
    names[0]  = "intake_ce[0]";
    names[1]  = "intake_ce[1]";
    names[2]  = "work_ren[0]";
    names[3]  = "work_ren[1]";
    names[4]  = "work_wen[0]";
    names[5]  = "work_wen[1]";
    names[6]  = "wfifo_ren";
    names[7]  = "wfifo_wen";

    names[8]  = "u_intake_ram0.u_icg";
    names[9]  = "u_intake_ram1.u_icg";
    names[10] = "u_work_ram0.u_read_icg";
    names[11] = "u_work_ram1.u_read_icg";
    names[12] = "u_work_ram0.u_write_icg";
    names[13] = "u_work_ram1.u_write_icg";
    names[14] = "u_wfifo_ram.u_read_icg";
    names[15] = "u_wfifo_ram.u_write_icg";

    names[16] = "engine_clock_en";
    names[17] = "select_clock_en";
    names[18] = "outfifo_clock_en";
    names[19] = "intake_clock_en";

    names[20] = "u_intake.accept";
    names[21] = "u_outfifo.output_load";
    names[22] = "u_outfifo.skid_load";
    names[23] = "pivot_write";
    for (int pair = 0; pair < PAIRS; pair++) begin
      names[24 + pair] = $sformatf("u_pivot.g_pair[%0d].u_icg", pair);
    end
    names[PAIR_SUM] = "u_pivot.g_pair[0:9].u_icg";
    for (int group = 0; group < 4; group++) begin
      names[35 + group] = $sformatf("u_pivot.q2_load[%0d]", group);
    end
    names[39] = "coeff_load";
    names[40] = "u_norm.square_valid";
    names[41] = "u_select.norm_valid";
    for (int entry = 0; entry < 4; entry++) begin
      names[42 + entry] = $sformatf("u_select.g_entry[%0d].load", entry);
    end
    names[46] = "u_select.move_pending";
    names[47] = "u_seq.copy_start";
    names[48] = "u_seq.engine_start";
    names[49] = "u_intake.u_beat_icg";
    names[50] = "g_lane[0] operation";
    names[51] = "g_lane[1] operation";
  end

  always_comb begin
    events = '0;

    events[0]  = intake_ce[0];
    events[1]  = intake_ce[1];
    events[2]  = work_ren[0];
    events[3]  = work_ren[1];
    events[4]  = work_wen[0];
    events[5]  = work_wen[1];
    events[6]  = wfifo_ren;
    events[7]  = wfifo_wen;

    events[8]  = intake_gate_en[0];
    events[9]  = intake_gate_en[1];
    events[10] = work_read_gate_en[0];
    events[11] = work_read_gate_en[1];
    events[12] = work_write_gate_en[0];
    events[13] = work_write_gate_en[1];
    events[14] = wfifo_read_gate_en;
    events[15] = wfifo_write_gate_en;

    events[16] = engine_clock_en;
    events[17] = select_clock_en;
    events[18] = outfifo_clock_en;
    events[19] = intake_clock_en;

    events[20] = beat_load;
    events[21] = output_load;
    events[22] = skid_load;
    events[23] = pivot_write;
    for (int pair = 0; pair < PAIRS; pair++) begin
      events[24 + pair] = pair_load[pair];
    end
    for (int group = 0; group < 4; group++) begin
      events[35 + group] = q2_load[group];
    end
    events[39] = coeff_load;
    events[40] = running_load;
    events[41] = norm_valid;

    // Entry 0 loads on a greater norm, the others also on a shift from above.
    events[42] = norm_valid && entry_above[0];
    for (int entry = 1; entry < 4; entry++) begin
      events[42 + entry] = norm_valid && (entry_shift[entry] || entry_above[entry]);
    end
    events[46] = index_load;
    events[47] = copy_start;
    events[48] = engine_start;
    events[49] = beat_gate_en;
    events[50] = lane_op[2:0] != 3'd0;
    events[51] = lane_op[5:3] != 3'd0;
  end

  initial begin
    total      = 0;
    reset_seen = 1'b0;
    foreach (counts[item]) counts[item] = 0;
  end

  // Counts are taken on the rising edge of clk, with the values that the
  // flops see, in cycles where core_rst is low after it was first high.
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && rst === 1'b0) begin
      total <= total + 1;
      for (int item = 0; item < ITEMS; item++) begin
        if (events[item] === 1'b1) counts[item] <= counts[item] + 1;
      end
    end
  end

  // The pair sum comes from the pair counts, so that it shows any write
  // outside pairs 0 to 9 as a shortfall against pivot_write.
  final begin
    counts[PAIR_SUM] = 0;
    for (int pair = 0; pair < PAIRS; pair++) counts[PAIR_SUM] += counts[24 + pair];
    for (int item = 0; item < ITEMS; item++) begin
      $display("DUTY %s %0d of %0d (%0.2f%%)", names[item], counts[item], total,
               total == 0 ? 0.0 : 100.0 * real'(counts[item]) / real'(total));
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind pwc pwc_duty u_duty (
  .clk                 (clk),
  .rst                 (core_rst),
  .intake_ce           (intake_ce),
  .work_ren            (work_ren),
  .work_wen            (work_wen),
  .wfifo_ren           (wfifo_ren),
  .wfifo_wen           (wfifo_wen),
  .intake_gate_en      ({u_intake_ram1.u_icg.en, u_intake_ram0.u_icg.en}),
  .work_read_gate_en   ({u_work_ram1.u_read_icg.en, u_work_ram0.u_read_icg.en}),
  .work_write_gate_en  ({u_work_ram1.u_write_icg.en, u_work_ram0.u_write_icg.en}),
  .wfifo_read_gate_en  (u_wfifo_ram.u_read_icg.en),
  .wfifo_write_gate_en (u_wfifo_ram.u_write_icg.en),
  .engine_clock_en     (engine_clock_en),
  .select_clock_en     (select_clock_en),
  .outfifo_clock_en    (outfifo_clock_en),
  .intake_clock_en     (intake_clock_en),
  .beat_load           (u_intake.accept),
  .output_load         (u_outfifo.output_load),
  .skid_load           (u_outfifo.skid_load),
  .pivot_write         (pivot_write),
  .pivot_pair          (pivot_pair),
  .q2_load             (u_pivot.q2_load),
  .coeff_load          (coeff_load),
  .running_load        (u_norm.square_valid),
  .norm_valid          (u_select.norm_valid),
  .entry_above         (u_select.above),
  .entry_shift         (u_select.shift),
  .index_load          (u_select.move_pending),
  .copy_start          (u_seq.copy_start),
  .engine_start        (u_seq.engine_start),
  .beat_gate_en        (u_intake.u_beat_icg.en),
  .lane_op             (lane_op)
);
