// ============================================================================
// pwc_regs.sv              AHB-Lite slave and register file
// ============================================================================

module pwc_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  // htrans[0] (SEQ against NONSEQ) does not change a single-word slave.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // Committed set and transfer control
  output logic [5:0]  commit_count,
  output logic [15:0] commit_alpha,
  output logic [15:0] commit_recip,
  output logic        xfer_start,
  input  logic        xfer_idle,
  input  logic        xfer_busy,
  input  logic        cfg_missing_sync,

  // Events from the core
  input  logic        prg_done_event,
  input  logic        frame_error_event
);

  // --------------------------------------------------------------------------
  // Register map (word index, haddr[4:2])
  // --------------------------------------------------------------------------

  localparam logic [2:0] REG_CTRL       = 3'd0;
  localparam logic [2:0] REG_STATUS     = 3'd1;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd2;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] REG_COUNT      = 3'd4;
  localparam logic [2:0] REG_ALPHA      = 3'd5;
  localparam logic [2:0] REG_RECIP      = 3'd6;
  localparam logic [2:0] REG_PRG_COUNT  = 3'd7;

  localparam logic [5:0]  COUNT_RESET = 6'd32;
  localparam logic [15:0] ALPHA_RESET = 16'h2000;
  localparam logic [15:0] RECIP_RESET = 16'h0400;

  logic        taken;
  logic        bad_access;
  logic        data_write;
  logic [2:0]  data_addr;

  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_count;
  logic        write_alpha;
  logic        write_recip;
  logic        count_ok;
  logic        alpha_ok;
  logic        recip_ok;
  logic        commit;
  logic        config_error;

  logic [5:0]  count_reg;
  logic [15:0] alpha_reg;
  logic [15:0] recip_reg;
  logic        commit_pending;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic [31:0] prg_count;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  assign taken      = hsel & hready & htrans[1];
  assign bad_access = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | (haddr[11:5] != 7'd0);

  // ERROR takes two cycles, hreadyout low then high, with hresp high in both.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
    end else begin
      data_write <= taken & !bad_access & hwrite;
      hreadyout  <= !(taken & bad_access);
      hresp      <= (taken & bad_access) | !hreadyout;
    end
  end

  always_ff @(posedge hclk) begin
    data_addr <= haddr[4:2];
  end

  // --------------------------------------------------------------------------
  // Data phase writes
  // --------------------------------------------------------------------------

  assign write_ctrl       = data_write & (data_addr == REG_CTRL);
  assign write_irq_status = data_write & (data_addr == REG_IRQ_STATUS);
  assign write_irq_enable = data_write & (data_addr == REG_IRQ_ENABLE);
  assign write_count      = data_write & (data_addr == REG_COUNT);
  assign write_alpha      = data_write & (data_addr == REG_ALPHA);
  assign write_recip      = data_write & (data_addr == REG_RECIP);

  assign count_ok = (hwdata >= 32'd4) & (hwdata <= 32'd32);
  assign alpha_ok = (hwdata >= 32'h0000_0081) & (hwdata <= 32'h0000_7fff);
  assign recip_ok = (hwdata >= 32'h0000_0100) & (hwdata <= 32'h0000_ffff);

  assign commit       = write_ctrl & hwdata[0];
  assign config_error = (write_count & !count_ok) | (write_alpha & !alpha_ok) | (write_recip & !recip_ok);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      count_reg <= COUNT_RESET;
      alpha_reg <= ALPHA_RESET;
      recip_reg <= RECIP_RESET;
    end else begin
      if (write_count & count_ok) begin
        count_reg <= hwdata[5:0];
      end
      if (write_alpha & alpha_ok) begin
        alpha_reg <= hwdata[15:0];
      end
      if (write_recip & recip_ok) begin
        recip_reg <= hwdata[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Committed set and transfer start
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_count   <= COUNT_RESET;
      commit_alpha   <= ALPHA_RESET;
      commit_recip   <= RECIP_RESET;
      commit_pending <= 1'b0;
    end else begin
      if (commit) begin
        commit_count <= count_reg;
        commit_alpha <= alpha_reg;
        commit_recip <= recip_reg;
      end
      commit_pending <= commit | (commit_pending & !xfer_start);
    end
  end

  assign xfer_start = xfer_idle & (commit_pending | cfg_missing_sync);

  // --------------------------------------------------------------------------
  // Interrupt status, enable and PRG count
  // --------------------------------------------------------------------------

  // A hardware event and a W1C clear in the same cycle leave the bit set.
  assign irq_set   = {config_error, frame_error_event, prg_done_event};
  assign irq_clear = write_irq_status ? hwdata[2:0] : 3'b000;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      prg_count  <= 32'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_irq_enable) begin
        irq_enable <= hwdata[2:0];
      end
      if (prg_done_event) begin
        prg_count <= prg_count + 32'd1;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // hrdata is decoded from the data-phase address, so a read that directly
  // follows a write returns the written value.
  always_comb begin
    case (data_addr)
      REG_STATUS     : hrdata = {29'd0, !cfg_missing_sync, commit_pending, xfer_busy};
      REG_IRQ_STATUS : hrdata = {29'd0, irq_status};
      REG_IRQ_ENABLE : hrdata = {29'd0, irq_enable};
      REG_COUNT      : hrdata = {26'd0, count_reg};
      REG_ALPHA      : hrdata = {16'd0, alpha_reg};
      REG_RECIP      : hrdata = {16'd0, recip_reg};
      REG_PRG_COUNT  : hrdata = prg_count;
      default        : hrdata = 32'd0;
    endcase
  end

endmodule
