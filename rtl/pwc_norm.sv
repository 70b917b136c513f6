// ============================================================================
// pwc_norm.sv              Candidate channel norm, 36-bit exact
// ============================================================================

module pwc_norm (
  input  logic        clk,
  input  logic        rst,

  // Registered beat from the intake
  input  logic [1:0]  beat_en,
  input  logic [7:0]  beat_addr,
  input  logic [63:0] beat_data,
  input  logic        beat_close,

  // Norm of one candidate, valid for one cycle
  output logic        norm_valid,
  output logic [35:0] norm,
  output logic [4:0]  norm_user,
  output logic        norm_close,
  output logic        norm_bank,

  output logic        busy
);

  localparam int ROWS   = 16;
  localparam int LEVELS = 6;
  localparam int WIDTH  = 31;

  localparam int TOTAL_ROWS   = 10;
  localparam int TOTAL_LEVELS = 5;

  typedef logic [WIDTH-1:0] row_t;

  // Vectors left after a number of carry-save levels. Sixteen rows reduce to
  // 11, 8, 6, 4, 3 and 2, ten rows to 7, 5, 4, 3 and 2.
  function automatic int remaining(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic signed [15:0] element [4];
  row_t               square_sum   [4];
  row_t               square_carry [4];
  logic               square_valid;
  logic               square_first;
  logic               square_last;
  logic [4:0]         square_user;
  logic               square_close;
  logic               square_bank;
  logic [35:0]        running_sum;
  logic [35:0]        running_carry;
  logic               running_done;
  logic [4:0]         running_user;
  logic               running_close;
  logic               running_bank;

  // I and Q of both elements of the beat
  assign element[0] = beat_data[15:0];
  assign element[1] = beat_data[31:16];
  assign element[2] = beat_data[47:32];
  assign element[3] = beat_data[63:48];

  // --------------------------------------------------------------------------
  // Stage 1, squares in carry-save form
  // --------------------------------------------------------------------------

  // With v = x ^ {16{sign}}, |x| = v + sign and x^2 = v^2 + sign * (2v + 1).
  // v^2 takes the folded rows of a squarer (each cross product once, one
  // place up), so 15 rows plus one sign row replace 16x16 partial products
  // and no negation adder is needed. Every row is non-negative and the total
  // is at most 2^30, so the carry-save pair is exact in 31 bits.
  for (genvar e = 0; e < 4; e++) begin : g_square
    logic        negative;
    logic [14:0] magnitude;

    assign negative  = element[e][15];
    assign magnitude = element[e][14:0] ^ {15{negative}};

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = remaining(ROWS, level);

      row_t vector [COUNT];

      if (level == 0) begin : g_rows
        for (genvar i = 0; i < 15; i++) begin : g_row
          assign vector[i] = magnitude[i] ? ((row_t'(magnitude) >> (i + 1)) << (2 * i + 2))
                                            | (row_t'(1) << (2 * i))
                                          : '0;
        end
        assign vector[15] = negative ? row_t'({magnitude, 1'b1}) : '0;
      end else begin : g_adders
        localparam int ABOVE  = remaining(ROWS, level - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_adder
          row_t a;
          row_t b;
          row_t c;

          assign a               = g_level[level-1].vector[3*g];
          assign b               = g_level[level-1].vector[3*g+1];
          assign c               = g_level[level-1].vector[3*g+2];
          assign vector[2*g]     = a ^ b ^ c;
          assign vector[2*g+1]   = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
          assign vector[r-GROUPS] = g_level[level-1].vector[r];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (|beat_en) begin
        square_sum[e]   <= g_level[LEVELS].vector[0];
        square_carry[e] <= g_level[LEVELS].vector[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|beat_en) begin
      square_first <= beat_addr[2:0] == 3'd0;
      square_last  <= beat_addr[2:0] == 3'd7;
      square_user  <= beat_addr[7:3];
      square_close <= beat_close;
      square_bank  <= beat_en[1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, carry-save accumulate per candidate
  // --------------------------------------------------------------------------

  // The running norm stays in carry-save form, so the accumulate loop holds
  // no carry-propagate adder. The pair is exact in 36 bits because every
  // vector is non-negative and the norm is below 2^36.
  for (genvar level = 0; level <= TOTAL_LEVELS; level++) begin : g_total
    localparam int COUNT = remaining(TOTAL_ROWS, level);

    logic [35:0] vector [COUNT];

    if (level == 0) begin : g_inputs
      for (genvar e = 0; e < 4; e++) begin : g_square
        assign vector[2*e]   = 36'(square_sum[e]);
        assign vector[2*e+1] = 36'(square_carry[e]);
      end
      assign vector[8] = square_first ? '0 : running_sum;
      assign vector[9] = square_first ? '0 : running_carry;
    end else begin : g_adders
      localparam int ABOVE  = remaining(TOTAL_ROWS, level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [35:0] a;
        logic [35:0] b;
        logic [35:0] c;

        assign a             = g_total[level-1].vector[3*g];
        assign b             = g_total[level-1].vector[3*g+1];
        assign c             = g_total[level-1].vector[3*g+2];
        assign vector[2*g]   = a ^ b ^ c;
        assign vector[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
        assign vector[r-GROUPS] = g_total[level-1].vector[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      running_sum   <= g_total[TOTAL_LEVELS].vector[0];
      running_carry <= g_total[TOTAL_LEVELS].vector[1];
      running_user  <= square_user;
      running_close <= square_close;
      running_bank  <= square_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3, carry-propagate add
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (running_done) begin
      norm       <= running_sum + running_carry;
      norm_user  <= running_user;
      norm_close <= running_close;
      norm_bank  <= running_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      running_done <= 1'b0;
      norm_valid   <= 1'b0;
    end else begin
      square_valid <= |beat_en;
      running_done <= square_valid & square_last;
      norm_valid   <= running_done;
    end
  end

  assign busy = square_valid | running_done | norm_valid;

endmodule
