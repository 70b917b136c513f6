// ============================================================================
// pwc_outfifo.sv           Weight FIFO of four PRG slots, AXI4-Stream master
// ============================================================================

module pwc_outfifo (
  input  logic        clk,
  input  logic        rst,

  // Free-running core clock and scan enable, for the register gates
  input  logic        free_clk,
  input  logic        scan_en,

  // Slot writes from pwc_seq
  output logic        fifo_slot_free,
  input  logic        fifo_wen,
  input  logic [4:0]  fifo_wbeat,
  input  logic [63:0] fifo_wdata,
  input  logic        fifo_commit,
  input  logic [19:0] fifo_commit_user,

  // u_wfifo_ram
  output logic        ram_wen,
  output logic [6:0]  ram_waddr,
  output logic [63:0] ram_wdata,
  output logic        ram_ren,
  output logic        ram_read_clock_en,
  output logic [6:0]  ram_raddr,
  input  logic [63:0] ram_rdata,

  // AXI4-Stream master
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [19:0] m_axis_tuser,

  output logic        prg_done,
  output logic        busy
);

  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [4:0]  read_beat;
  logic [2:0]  occupied;
  logic [2:0]  unread;
  logic [19:0] slot_user [4];

  logic        issue;
  logic        issue_last;
  logic        pop;
  logic        pop_last;
  logic        buffer_full;

  logic        inflight;
  logic        inflight_last;
  logic [1:0]  inflight_slot;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [19:0] skid_user;

  logic        output_load;
  logic        skid_load;
  logic        output_clk;
  logic        skid_clk;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign fifo_slot_free = occupied != 3'd4;
  assign ram_wen        = fifo_wen & fifo_slot_free;
  assign ram_waddr      = {write_slot, fifo_wbeat};
  assign ram_wdata      = fifo_wdata;

  always_ff @(posedge clk) begin
    if (fifo_commit) begin
      slot_user[write_slot] <= fifo_commit_user;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // The output and skid registers hold two words. A read is issued only when
  // its word will find room in the next cycle, counting the word already in
  // flight. m_axis_tready enters the read enable alone and never the address.
  assign buffer_full = m_axis_tvalid & (skid_valid | inflight);
  assign pop         = m_axis_tvalid & m_axis_tready;
  assign pop_last    = pop & m_axis_tlast;
  assign issue       = (unread != 3'd0) & (!buffer_full | m_axis_tready);
  assign issue_last  = issue & (read_beat == 5'd31);

  assign ram_ren   = issue;
  assign ram_raddr = {read_slot, read_beat};

  // The read clock runs while any set is unread, which covers every issue
  // without m_axis_tready on the gate's enable path.
  assign ram_read_clock_en = unread != 3'd0;

  // --------------------------------------------------------------------------
  // Slot pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
      read_slot  <= 2'd0;
      read_beat  <= 5'd0;
      occupied   <= 3'd0;
      unread     <= 3'd0;
      inflight   <= 1'b0;
      prg_done   <= 1'b0;
    end else begin
      if (fifo_commit) begin
        write_slot <= write_slot + 2'd1;
      end
      if (issue) begin
        read_beat <= read_beat + 5'd1;
      end
      if (issue_last) begin
        read_slot <= read_slot + 2'd1;
      end
      if (fifo_commit & !pop_last) begin
        occupied <= occupied + 3'd1;
      end else if (!fifo_commit & pop_last) begin
        occupied <= occupied - 3'd1;
      end
      if (fifo_commit & !issue_last) begin
        unread <= unread + 3'd1;
      end else if (!fifo_commit & issue_last) begin
        unread <= unread - 3'd1;
      end
      inflight <= issue;
      prg_done <= pop_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      inflight_last <= read_beat == 5'd31;
      inflight_slot <= read_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  // The skid register fills only while the output register is held, and it
  // is never full while a read is in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (!m_axis_tvalid | m_axis_tready) begin
      m_axis_tvalid <= skid_valid | inflight;
      skid_valid    <= 1'b0;
    end else if (inflight) begin
      skid_valid <= 1'b1;
    end
  end

  // tlast is reset with tvalid, so that no control output is unknown after
  // reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (!m_axis_tvalid | m_axis_tready) begin
      if (skid_valid) begin
        m_axis_tlast <= skid_last;
      end else if (inflight) begin
        m_axis_tlast <= inflight_last;
      end
    end
  end

  // Output and skid data load on gated clocks, in place of load enables
  assign output_load = (!m_axis_tvalid | m_axis_tready) & (skid_valid | inflight);
  assign skid_load   = m_axis_tvalid & !m_axis_tready & inflight;

  pwc_icg u_output_icg (
    .clk     (free_clk),
    .en      (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  pwc_icg u_skid_icg (
    .clk     (free_clk),
    .en      (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : ram_rdata;
    m_axis_tuser <= skid_valid ? skid_user : slot_user[inflight_slot];
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= ram_rdata;
    skid_last <= inflight_last;
    skid_user <= slot_user[inflight_slot];
  end

  assign busy = (unread != 3'd0) | m_axis_tvalid | inflight | prg_done;

endmodule
