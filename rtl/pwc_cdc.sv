// ============================================================================
// pwc_cdc.sv               Configuration and event handshakes between hclk and clk
// ============================================================================

module pwc_cdc (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        xfer_start,
  input  logic [5:0]  commit_count,
  input  logic [15:0] commit_alpha,
  input  logic [15:0] commit_recip,
  output logic        xfer_idle,
  output logic        xfer_busy,
  output logic        cfg_missing_sync,
  output logic        prg_done_event,
  output logic        frame_error_event,

  // Core side
  input  logic        clk,
  input  logic        rst,
  output logic        cfg_missing,
  output logic [5:0]  cfg_count,
  output logic [15:0] cfg_alpha,
  output logic [15:0] cfg_recip,
  input  logic        prg_done,
  input  logic        frame_error
);

  localparam int EVENTS = 2;

  logic                fabric_rst;
  logic [37:0]         holding;
  logic                req;
  logic [1:0]          req_quiet;
  logic                ack_sync;
  logic                req_sync;
  logic                ack;
  logic                capture;

  logic [EVENTS-1:0]   event_pulse;
  logic [EVENTS-1:0]   event_launch;
  logic [EVENTS-1:0]   event_req;
  logic [EVENTS-1:0]   event_req_sync;
  logic [EVENTS-1:0]   event_ack;
  logic [EVENTS-1:0]   event_ack_sync;
  logic [EVENTS-1:0]   event_seen;

  assign fabric_rst = !hresetn;

  // --------------------------------------------------------------------------
  // Configuration request, hclk side
  // --------------------------------------------------------------------------

  // The holding register has no reset and changes only together with a
  // rising request, so a fabric reset can abort a transfer but never alter
  // the word that the core may be sampling.
  always_ff @(posedge hclk) begin
    if (xfer_start) begin
      holding <= {commit_count, commit_alpha, commit_recip};
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      req       <= 1'b0;
      req_quiet <= 2'b00;
    end else begin
      req       <= xfer_start | (req & !ack_sync);
      req_quiet <= {req_quiet[0], !req};
    end
  end

  pwc_sync u_ack_sync (
    .clk (hclk),
    .rst (fabric_rst),
    .d   (ack),
    .q   (ack_sync)
  );

  pwc_sync u_missing_sync (
    .clk (hclk),
    .rst (fabric_rst),
    .d   (cfg_missing),
    .q   (cfg_missing_sync)
  );

  // A new word is loaded only after req has been low for two hclk cycles.
  // The core may still act on a request that fell up to three clk cycles ago,
  // and after a fabric reset the synchronizers need the same two cycles to
  // show the core's state again.
  assign xfer_idle = !req & !ack_sync & (&req_quiet);
  assign xfer_busy = req | ack_sync;

  // --------------------------------------------------------------------------
  // Configuration capture, clk side
  // --------------------------------------------------------------------------

  pwc_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  assign capture = req_sync & !ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack         <= 1'b0;
      cfg_missing <= 1'b1;
    end else begin
      ack         <= req_sync;
      cfg_missing <= cfg_missing & !capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cfg_count <= holding[37:32];
      cfg_alpha <= holding[31:16];
      cfg_recip <= holding[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Event handshakes, clk side
  // --------------------------------------------------------------------------

  assign event_pulse = {frame_error, prg_done};

  // Reset to "acknowledge high" so that a core reset waits for the fabric
  // to drop its acknowledge before the next request.
  pwc_sync #(
    .WIDTH       (EVENTS),
    .RESET_VALUE ({EVENTS{1'b1}})
  ) u_event_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (event_ack),
    .q   (event_ack_sync)
  );

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    logic [1:0] pending;
    logic       request;

    assign event_launch[e] = (pending != 2'd0) & !request & !event_ack_sync[e];
    assign event_req[e]    = request;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= 2'd0;
        request <= 1'b0;
      end else begin
        request <= event_launch[e] | (request & !event_ack_sync[e]);
        if (event_pulse[e] & !event_launch[e] & (pending != 2'd3)) begin
          pending <= pending + 2'd1;
        end else if (!event_pulse[e] & event_launch[e]) begin
          pending <= pending - 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event handshakes, hclk side
  // --------------------------------------------------------------------------

  // Both the synchronizer and the acknowledge reset high, so a request that
  // is already up when the fabric leaves reset is taken as delivered.
  pwc_sync #(
    .WIDTH       (EVENTS),
    .RESET_VALUE ({EVENTS{1'b1}})
  ) u_event_req_sync (
    .clk (hclk),
    .rst (fabric_rst),
    .d   (event_req),
    .q   (event_req_sync)
  );

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      event_ack <= {EVENTS{1'b1}};
    end else begin
      event_ack <= event_req_sync;
    end
  end

  assign event_seen        = event_req_sync & ~event_ack;
  assign prg_done_event    = event_seen[0];
  assign frame_error_event = event_seen[1];

endmodule
