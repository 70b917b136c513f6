// ============================================================================
// pwc_intake.sv            Channel intake, PRG framing and intake banks
// ============================================================================

module pwc_intake (
  input  logic        clk,
  input  logic        rst,

  // Free-running core clock and scan enable, for the beat data gate
  input  logic        free_clk,
  input  logic        scan_en,

  // Core configuration
  input  logic        cfg_missing,
  input  logic [5:0]  cfg_count,
  input  logic [15:0] cfg_alpha,
  input  logic [15:0] cfg_recip,

  // AXI4-Stream slave
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // Registered beat, to the intake SRAMs and the norm unit
  output logic [1:0]  write_en,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic        write_close,

  // Selection moved into a bank's index register
  input  logic        select_done,
  input  logic        select_bank,

  // Bank state, to pwc_seq
  output logic [1:0]  bank_full,
  input  logic [1:0]  bank_release,
  output logic [15:0] bank0_alpha,
  output logic [15:0] bank1_alpha,
  output logic [15:0] bank0_recip,
  output logic [15:0] bank1_recip,

  output logic        frame_error,

  // Enable of the unit's clock gate
  output logic        busy
);

  logic       fill_bank;
  logic       in_prg;
  logic [7:0] beat_index;
  logic [4:0] last_user;
  logic       overrun;

  logic       accept;
  logic       first_beat;
  logic       at_end;
  logic       length_ok;
  logic       good_close;
  logic       bad_close;
  logic [1:0] bank_filled;
  logic       beat_clk;

  // --------------------------------------------------------------------------
  // Handshake and framing
  // --------------------------------------------------------------------------

  assign s_axis_tready = !rst & !cfg_missing & !bank_full[fill_bank];
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign first_beat    = accept & !in_prg;

  // beat_index is 0 outside a PRG and never matches the last beat there,
  // because every PRG has at least 32 beats.
  assign at_end     = beat_index == {last_user, 3'b111};
  assign length_ok  = at_end & !overrun;
  assign good_close = accept & s_axis_tlast & length_ok;
  assign bad_close  = accept & s_axis_tlast & !length_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_prg     <= 1'b0;
      beat_index <= 8'd0;
      overrun    <= 1'b0;
      fill_bank  <= 1'b0;
    end else begin
      if (accept & s_axis_tlast) begin
        in_prg     <= 1'b0;
        beat_index <= 8'd0;
        overrun    <= 1'b0;
      end else if (accept) begin
        in_prg <= 1'b1;
        if (at_end) begin
          overrun <= 1'b1;
        end else begin
          beat_index <= beat_index + 8'd1;
        end
      end
      if (good_close) begin
        fill_bank <= !fill_bank;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  // Beats past 8*count are dropped here, so they reach neither the SRAM nor
  // the norm unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_en    <= 2'b00;
      write_close <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      write_en[0] <= accept & !overrun & !fill_bank;
      write_en[1] <= accept & !overrun & fill_bank;
      write_close <= good_close;
      frame_error <= bad_close;
    end
  end

  // The beat register loads on every valid beat, accepted or not, so that
  // s_axis_tvalid reaches the gate without the ready logic. write_en marks
  // the beats that count.
  pwc_icg u_beat_icg (
    .clk     (free_clk),
    .en      (s_axis_tvalid),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    write_addr <= beat_index;
    write_data <= s_axis_tdata;
  end

  // --------------------------------------------------------------------------
  // Configuration latched at the first beat
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (first_beat) begin
      last_user <= 5'(cfg_count - 6'd1);
    end
    if (first_beat & !fill_bank) begin
      bank0_alpha <= cfg_alpha;
      bank0_recip <= cfg_recip;
    end
    if (first_beat & fill_bank) begin
      bank1_alpha <= cfg_alpha;
      bank1_recip <= cfg_recip;
    end
  end

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------

  assign bank_filled = {select_done & select_bank, select_done & !select_bank};

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full <= 2'b00;
    end else begin
      bank_full <= (bank_full & ~bank_release) | bank_filled;
    end
  end

  // --------------------------------------------------------------------------
  // Unit clock enable
  // --------------------------------------------------------------------------

  // Every register of the unit changes only on an accepted beat, while a
  // one-cycle pulse is up, or at a selection or a bank release. The gate
  // takes s_axis_tvalid in place of accept, to keep the ready logic off the
  // path from the port to the gate.
  assign busy = s_axis_tvalid | (|write_en) | write_close | frame_error | select_done | (|bank_release);

endmodule
