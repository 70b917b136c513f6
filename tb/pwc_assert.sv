// ============================================================================
// pwc_assert.sv            Own assertions on the crossing and the RAMs
// ============================================================================

// ----------------------------------------------------------------------------
// Holding register of the configuration crossing
// ----------------------------------------------------------------------------

module pwc_holding_assert (
  input logic        hclk,
  input logic        hresetn,
  input logic        req,
  input logic [37:0] holding
);

  localparam int QUIET = 2;

  int unsigned req_low    = 0;
  int unsigned reset_high = 0;
  logic        load_ok;

  // Edges since req was last high and since hresetn was last low, counted up
  // to QUIET. The register may load while req is low and was low on the two
  // edges before, and hresetn was high on the two edges before.
  always_ff @(posedge hclk) begin
    req_low    <= req ? 0 : (req_low < QUIET ? req_low + 1 : req_low);
    reset_high <= !hresetn ? 0 : (reset_high < QUIET ? reset_high + 1 : reset_high);
  end

  assign load_ok = !req && req_low >= QUIET && reset_high >= QUIET;

  function automatic string load_time(input logic req_then, input int unsigned low, input int unsigned high);
    if (req_then) return "while req was high";
    if (low < QUIET) return $sformatf("%0d hclk edge(s) after req fell", low + 1);
    return $sformatf("%0d hclk edge(s) after a fabric reset", high + 1);
  endfunction

  holding_stable : assert property (@(posedge hclk) !load_ok |=> $stable(holding))
    else $error("ASSERT FAIL holding register changed %s, inside the quiet time",
                load_time($past(req), $past(req_low), $past(reset_high)));

endmodule

// ----------------------------------------------------------------------------
// Intake banks, working SRAMs and output FIFO slots
// ----------------------------------------------------------------------------

module pwc_ram_assert (
  input logic       clk,
  input logic       rst,

  input logic [1:0] intake_write_en,
  input logic [1:0] intake_ren,

  input logic [1:0] work_ren,
  input logic [1:0] work_wen,
  input logic [6:0] work_raddr0,
  input logic [6:0] work_raddr1,
  input logic [6:0] work_waddr0,
  input logic [6:0] work_waddr1,

  input logic       fifo_wen,
  input logic       fifo_slot_free,
  input logic       fifo_commit,
  input logic       wfifo_wen,
  input logic [6:0] wfifo_waddr,
  input logic       wfifo_ren,
  input logic [6:0] wfifo_raddr,
  input logic       m_axis_tvalid,
  input logic       m_axis_tready,
  input logic       m_axis_tlast
);

  logic [3:0] slot_held;
  logic [1:0] commit_slot;
  logic [1:0] pop_slot;
  logic       pop_last;

  // Own slot state, set at the commit of a weight set and cleared when its
  // beat 31 leaves the output
  assign pop_last = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_held   <= '0;
      commit_slot <= '0;
      pop_slot    <= '0;
    end else begin
      if (fifo_commit) begin
        slot_held[commit_slot] <= 1'b1;
        commit_slot            <= commit_slot + 2'd1;
      end
      if (pop_last) begin
        slot_held[pop_slot] <= 1'b0;
        pop_slot            <= pop_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 2; bank++) begin
        intake_bank : assert (!(intake_write_en[bank] && intake_ren[bank]))
          else $error("ASSERT FAIL meet: write and read of one intake bank: bank %0d written and read in one cycle", bank);
      end

      work_word0 : assert (!(work_ren[0] && work_wen[0] && work_raddr0 == work_waddr0))
        else $error("ASSERT FAIL meet: read and write of one working SRAM word in one cycle: SRAM 0 word %0d", work_raddr0);
      work_word1 : assert (!(work_ren[1] && work_wen[1] && work_raddr1 == work_waddr1))
        else $error("ASSERT FAIL meet: read and write of one working SRAM word in one cycle: SRAM 1 word %0d", work_raddr1);

      slot_write : assert (!(wfifo_wen && slot_held[wfifo_waddr[6:5]]))
        else $error("ASSERT FAIL meet: write and read of one output FIFO slot: slot %0d written while it holds an unread set",
                    wfifo_waddr[6:5]);
      slot_read : assert (!(wfifo_ren && !slot_held[wfifo_raddr[6:5]]))
        else $error("ASSERT FAIL meet: write and read of one output FIFO slot: slot %0d read before its set was committed",
                    wfifo_raddr[6:5]);
      slot_commit : assert (!(fifo_commit && slot_held[commit_slot]))
        else $error("ASSERT FAIL meet: write and read of one output FIFO slot: slot %0d committed over an unread set",
                    commit_slot);
      slot_free : assert (!(fifo_wen && !fifo_slot_free))
        else $error("ASSERT FAIL meet: write and read of one output FIFO slot: weight beat written with no free slot");
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind pwc_cdc pwc_holding_assert u_holding_assert (
  .hclk    (hclk),
  .hresetn (hresetn),
  .req     (req),
  .holding (holding)
);

bind pwc pwc_ram_assert u_ram_assert (
  .clk             (clk),
  .rst             (core_rst),
  .intake_write_en (intake_write_en),
  .intake_ren      (intake_ren),
  .work_ren        (work_ren),
  .work_wen        (work_wen),
  .work_raddr0     (work_raddr0),
  .work_raddr1     (work_raddr1),
  .work_waddr0     (work_waddr0),
  .work_waddr1     (work_waddr1),
  .fifo_wen        (fifo_wen),
  .fifo_slot_free  (fifo_slot_free),
  .fifo_commit     (fifo_commit),
  .wfifo_wen       (wfifo_wen),
  .wfifo_waddr     (wfifo_waddr),
  .wfifo_ren       (wfifo_ren),
  .wfifo_raddr     (wfifo_raddr),
  .m_axis_tvalid   (m_axis_tvalid),
  .m_axis_tready   (m_axis_tready),
  .m_axis_tlast    (m_axis_tlast)
);
