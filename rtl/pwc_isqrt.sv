// ============================================================================
// pwc_isqrt.sv             Inverse square root of a column norm
// ============================================================================

module pwc_isqrt (
  input  logic        clk,
  input  logic        rst,

  // norm, valid in the start cycle
  input  logic        start,
  input  logic [35:0] norm,

  // R and s, held until the next norm
  output logic [17:0] root,
  output logic [4:0]  shift
);

  // --------------------------------------------------------------------------
  // Seed table
  // --------------------------------------------------------------------------

  // Seed x0 = floor(2^19 / sqrt(i + 0.5) + 0.5) and the first Newton-Raphson
  // product (x0 * x0) >> 18, which depends on the seed index alone, so it is
  // tabulated beside the seed. Values come from the reference model. Indexes
  // below 16 are reached only by a zero norm.
  function automatic logic [32:0] seed_entry(input logic [5:0] index);
    case (index)
      6'd16: return {17'd129071,  16'd63550};
      6'd17: return {17'd125329,  16'd59918};
      6'd18: return {17'd121894,  16'd56679};
      6'd19: return {17'd118728,  16'd53773};
      6'd20: return {17'd115796,  16'd51150};
      6'd21: return {17'd113071,  16'd48771};
      6'd22: return {17'd110530,  16'd46603};
      6'd23: return {17'd108152,  16'd44619};
      6'd24: return {17'd105922,  16'd42798};
      6'd25: return {17'd103824,  16'd41120};
      6'd26: return {17'd101847,  16'd39569};
      6'd27: return {17'd99978,   16'd38130};
      6'd28: return {17'd98208,   16'd36792};
      6'd29: return {17'd96529,   16'd35544};
      6'd30: return {17'd94934,   16'd34379};
      6'd31: return {17'd93415,   16'd33288};
      6'd32: return {17'd91966,   16'd32263};
      6'd33: return {17'd90583,   16'd31300};
      6'd34: return {17'd89261,   16'd30393};
      6'd35: return {17'd87995,   16'd29537};
      6'd36: return {17'd86781,   16'd28728};
      6'd37: return {17'd85616,   16'd27962};
      6'd38: return {17'd84497,   16'd27235};
      6'd39: return {17'd83420,   16'd26546};
      6'd40: return {17'd82384,   16'd25890};
      6'd41: return {17'd81385,   16'd25266};
      6'd42: return {17'd80422,   16'd24672};
      6'd43: return {17'd79492,   16'd24104};
      6'd44: return {17'd78594,   16'd23563};
      6'd45: return {17'd77726,   16'd23045};
      6'd46: return {17'd76885,   16'd22549};
      6'd47: return {17'd76072,   16'd22075};
      6'd48: return {17'd75283,   16'd21619};
      6'd49: return {17'd74519,   16'd21183};
      6'd50: return {17'd73778,   16'd20764};
      6'd51: return {17'd73058,   16'd20360};
      6'd52: return {17'd72359,   16'd19973};
      6'd53: return {17'd71679,   16'd19599};
      6'd54: return {17'd71019,   16'd19240};
      6'd55: return {17'd70376,   16'd18893};
      6'd56: return {17'd69750,   16'd18558};
      6'd57: return {17'd69141,   16'd18236};
      6'd58: return {17'd68548,   16'd17924};
      6'd59: return {17'd67969,   16'd17623};
      6'd60: return {17'd67405,   16'd17331};
      6'd61: return {17'd66855,   16'd17050};
      6'd62: return {17'd66318,   16'd16777};
      6'd63: return {17'd65794,   16'd16513};
      default: return 33'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Unsigned multiply, carry-save part
  // --------------------------------------------------------------------------

  localparam int TREE_ROWS  = 16;
  localparam int TREE_WIDTH = 34;

  function automatic logic [1:0][TREE_WIDTH-1:0] compress(
    input logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows
  );
    logic [3*TREE_ROWS-1:0][TREE_WIDTH-1:0] queue;
    logic [TREE_WIDTH-1:0]                  a;
    logic [TREE_WIDTH-1:0]                  b;
    logic [TREE_WIDTH-1:0]                  c;
    int                                     head;
    int                                     tail;
    queue = '0;
    for (int i = 0; i < TREE_ROWS; i++) begin
      queue[i] = rows[i];
    end
    head = 0;
    tail = TREE_ROWS;
    while (tail - head > 2) begin
      a               = queue[head];
      b               = queue[head + 1];
      c               = queue[head + 2];
      queue[tail]     = a ^ b ^ c;
      queue[tail + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      head            = head + 3;
      tail            = tail + 2;
    end
    return {queue[head + 1], queue[head]};
  endfunction

  function automatic logic [1:0][TREE_WIDTH-1:0] multiply(
    input logic [17:0] multiplicand,
    input logic [15:0] multiplier
  );
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows;
    for (int i = 0; i < TREE_ROWS; i++) begin
      rows[i] = TREE_WIDTH'(multiplicand & {18{multiplier[i]}}) << i;
    end
    return compress(rows);
  endfunction

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [6:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[5:0], start};
    end
  end

  // --------------------------------------------------------------------------
  // Stages 1 and 2: even normalization
  // --------------------------------------------------------------------------

  // Shift left by whole bit pairs while the top pairs are zero. The pair
  // count reaches 17 for a norm of 1 and saturates there for a norm of 0.
  logic [35:0] coarse_next;
  logic [1:0]  coarse_count_next;
  logic [35:0] coarse;
  logic [1:0]  coarse_count;

  always_comb begin
    coarse_next       = norm;
    coarse_count_next = 2'b00;
    if (coarse_next[35:4] == '0) begin
      coarse_next          = coarse_next << 32;
      coarse_count_next[1] = 1'b1;
    end
    if (coarse_next[35:20] == '0) begin
      coarse_next          = coarse_next << 16;
      coarse_count_next[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    coarse       <= coarse_next;
    coarse_count <= coarse_count_next;
  end

  logic [35:0] fine_next;
  logic [2:0]  fine_count_next;
  logic [4:0]  pairs_next;
  logic [17:0] mantissa;
  logic [4:0]  pairs;

  always_comb begin
    fine_next       = coarse;
    fine_count_next = 3'b000;
    if (fine_next[35:28] == '0) begin
      fine_next          = fine_next << 8;
      fine_count_next[2] = 1'b1;
    end
    if (fine_next[35:32] == '0) begin
      fine_next          = fine_next << 4;
      fine_count_next[1] = 1'b1;
    end
    if (fine_next[35:34] == '0) begin
      fine_next          = fine_next << 2;
      fine_count_next[0] = 1'b1;
    end
  end

  assign pairs_next = {coarse_count, fine_count_next} > 5'd17 ? 5'd17 : {coarse_count, fine_count_next};

  always_ff @(posedge clk) begin
    mantissa <= fine_next[35:18];
    pairs    <= pairs_next;
  end

  // --------------------------------------------------------------------------
  // Stage 3: seed
  // --------------------------------------------------------------------------

  logic [16:0] seed;
  logic [15:0] seed_square;
  logic [17:0] mantissa3;
  logic [4:0]  pairs3;

  always_ff @(posedge clk) begin
    {seed, seed_square} <= seed_entry(mantissa[17:12]);
    mantissa3           <= mantissa;
    pairs3              <= pairs;
  end

  // --------------------------------------------------------------------------
  // Stages 4 to 8: one Newton-Raphson step
  // --------------------------------------------------------------------------

  localparam logic [15:0] THREE_HALVES = 16'd49152;

  // a * x0^2
  logic [1:0][TREE_WIDTH-1:0] scaled_pair;
  logic [16:0]                seed4;
  logic [4:0]                 pairs4;

  always_ff @(posedge clk) begin
    scaled_pair <= multiply(mantissa3, seed_square);
    seed4       <= seed;
    pairs4      <= pairs3;
  end

  logic [15:0] scaled_top;
  logic [16:0] seed5;
  logic [4:0]  pairs5;

  always_ff @(posedge clk) begin
    scaled_top <= 16'((scaled_pair[0] + scaled_pair[1]) >> 18);
    seed5      <= seed4;
    pairs5     <= pairs4;
  end

  // 1.5 - 0.5 * a * x0^2
  logic [15:0] correction;
  logic [16:0] seed6;
  logic [4:0]  pairs6;

  always_ff @(posedge clk) begin
    correction <= THREE_HALVES - scaled_top;
    seed6      <= seed5;
    pairs6     <= pairs5;
  end

  // x0 * correction
  logic [1:0][TREE_WIDTH-1:0] refined_pair;
  logic [4:0]                 pairs7;

  always_ff @(posedge clk) begin
    refined_pair <= multiply({1'b0, seed6}, correction);
    pairs7       <= pairs6;
  end

  // The result registers hold until the next norm, because the scaling pass
  // reads them for its whole length.
  logic [32:0] refined;

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      refined <= 33'(refined_pair[0] + refined_pair[1]);
      shift   <= pairs7;
    end
  end

  // --------------------------------------------------------------------------
  // Round to 18 bits (the lane operand register is the stage register)
  // --------------------------------------------------------------------------

  logic [18:0] rounded;

  assign rounded = 19'((34'(refined) + 34'd16384) >> 15);
  assign root    = rounded > 19'd131071 ? 18'd131071 : rounded[17:0];

endmodule
