// ============================================================================
// pwc_lane.sv              Complex MAC lane with write-back rounding
// ============================================================================

module pwc_lane #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst,

  // controls, one cycle after the read
  input  logic [2:0]  op,
  input  logic        first,
  input  logic        hold,
  input  logic        bank,

  // Each lane position uses its own part of these inputs.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        half,
  input  logic [1:0]  buffer_load,
  input  logic [1:0]  buffer_select,
  input  logic [63:0] work_rdata0,
  input  logic [63:0] work_rdata1,
  /* verilator lint_on UNUSEDSIGNAL */

  // operands
  input  logic [35:0] operand_b,
  input  logic [31:0] operand_p,
  input  logic [15:0] recip,
  input  logic [4:0]  shift,

  // results
  output logic [79:0] acc,
  output logic [31:0] result,
  output logic [31:0] weight,
  output logic [31:0] held
);

  // --------------------------------------------------------------------------
  // Operations and widths
  // --------------------------------------------------------------------------

  localparam logic [2:0] OP_NORM   = 3'd1;
  localparam logic [2:0] OP_SCALE  = 3'd2;
  localparam logic [2:0] OP_UPDATE = 3'd4;
  localparam logic [2:0] OP_WEIGHT = 3'd5;

  localparam int PRODUCT_WIDTH = 36;
  localparam int RECIP_WIDTH   = 53;
  localparam int TREE_WIDTH    = 53;
  localparam int TREE_ROWS     = 9;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  // Radix-4 Booth rows of a 16-bit multiplier times an 18-bit multiplicand,
  // negated when negate is set by flipping the sign of every digit. The sign
  // extension constants sit in the row prefixes ({~s, s, s} on row 0, a one
  // above ~s on the others) and the +1 of each negative digit in the next
  // row, so that only the last digit needs a ninth row.
  function automatic logic [8:0][35:0] booth_rows(
    input logic [15:0] multiplier,
    input logic [17:0] multiplicand,
    input logic        negate
  );
    logic [8:0][35:0] rows;
    logic [16:0]      bits;
    logic [18:0]      wide;
    logic [18:0]      magnitude;
    logic [18:0]      partial;
    logic [7:0]       sign;
    logic             one;
    logic             two;
    bits = {multiplier, 1'b0};
    wide = {multiplicand[17], multiplicand};
    rows = '0;
    for (int i = 0; i < 8; i++) begin
      one       = bits[2*i+1] ^ bits[2*i];
      two       = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      sign[i]   = bits[2*i+2] ^ negate;
      magnitude = one ? wide : (two ? {wide[17:0], 1'b0} : 19'd0);
      partial   = magnitude ^ {19{sign[i]}};
      if (i == 0) begin
        rows[i] = 36'({~partial[18], partial[18], partial[18], partial[17:0]});
      end
      else if (i == 7) begin
        rows[i] = 36'({4'b1110 | {3'b000, ~partial[18]}, partial[17:0]}) << 14;
      end
      else begin
        rows[i] = 36'({1'b1, ~partial[18], partial[17:0]}) << (2 * i);
      end
      if (i > 0) begin
        rows[i] = rows[i] | (36'(sign[i-1]) << (2*i - 2));
      end
    end
    rows[8] = 36'(sign[7]) << 14;
    return rows;
  endfunction

  // Radix-4 Booth rows of the unsigned reciprocal times a 36-bit sum, with
  // the same prefix and negative-digit placement. The top digit is 0 or 1.
  function automatic logic [8:0][52:0] recip_rows(
    input logic [15:0] multiplier,
    input logic [35:0] multiplicand
  );
    logic [8:0][52:0] rows;
    logic [18:0]      bits;
    logic [36:0]      wide;
    logic [36:0]      magnitude;
    logic [36:0]      partial;
    logic [8:0]       sign;
    logic             one;
    logic             two;
    bits = {2'b00, multiplier, 1'b0};
    wide = {multiplicand[35], multiplicand};
    rows = '0;
    for (int i = 0; i < 9; i++) begin
      one       = bits[2*i+1] ^ bits[2*i];
      two       = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      sign[i]   = bits[2*i+2];
      magnitude = one ? wide : (two ? {wide[35:0], 1'b0} : 37'd0);
      partial   = magnitude ^ {37{sign[i]}};
      if (i == 0) begin
        rows[i] = 53'({~partial[36], partial[36], partial[36], partial[35:0]});
      end
      else if (i == 8) begin
        rows[i] = 53'({~partial[36], partial[35:0]}) << 16;
      end
      else begin
        rows[i] = 53'({1'b1, ~partial[36], partial[35:0]}) << (2 * i);
      end
      if (i > 0) begin
        rows[i] = rows[i] | (53'(sign[i-1]) << (2*i - 2));
      end
    end
    return rows;
  endfunction

  // Carry-save reduction to two rows, oldest rows first: four levels for
  // nine rows, two levels for four.
  function automatic logic [1:0][TREE_WIDTH-1:0] compress(
    input logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows,
    input int                                   count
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
    tail = count;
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

  function automatic logic [1:0][35:0] product_tree(
    input logic [15:0] multiplier,
    input logic [17:0] multiplicand,
    input logic        negate
  );
    logic [8:0][35:0]                     rows;
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] wide_rows;
    logic [1:0][TREE_WIDTH-1:0]           pair;
    rows = booth_rows(multiplier, multiplicand, negate);
    for (int i = 0; i < TREE_ROWS; i++) begin
      wide_rows[i] = TREE_WIDTH'(rows[i]);
    end
    pair = compress(wide_rows, TREE_ROWS);
    return {pair[1][35:0], pair[0][35:0]};
  endfunction

  function automatic logic [35:0] product_sum(input logic [3:0][35:0] rows);
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] wide_rows;
    logic [1:0][TREE_WIDTH-1:0]           pair;
    wide_rows = '0;
    for (int i = 0; i < 4; i++) begin
      wide_rows[i] = TREE_WIDTH'(rows[i]);
    end
    pair = compress(wide_rows, 4);
    return pair[0][35:0] + pair[1][35:0];
  endfunction

  function automatic logic [15:0] saturate(input logic [39:0] value);
    if (value[39] && !(&value[38:15])) begin
      return 16'h8000;
    end
    if (!value[39] && (|value[38:15])) begin
      return 16'h7FFF;
    end
    return value[15:0];
  endfunction

  // Weight rounding rnd(total, 23): the +2^22 joins the last carry-save
  // pair in front of the final add, to keep the reciprocal tree at nine rows.
  function automatic logic [15:0] weight_round(input logic [1:0][52:0] pair);
    logic [52:0] partial_sum;
    logic [52:0] carry;
    partial_sum = pair[0] ^ pair[1] ^ (53'd1 << 22);
    carry       = ((pair[0] & pair[1]) | ((pair[0] | pair[1]) & (53'd1 << 22))) << 1;
    return saturate(40'($signed(partial_sum + carry) >>> 23));
  endfunction

  // Update rounding: (a << 14) + 2^13 - r*q, with -r*q from the tree.
  function automatic logic [15:0] update_round(input logic [15:0] a, input logic [35:0] product);
    return saturate(40'($signed({{6{a[15]}}, a, 14'h2000} + product) >>> 14));
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: operand registers
  // --------------------------------------------------------------------------

  // The update multiplies the pivot element, so x is cleared for an update
  // and p for every other operation, and stage 2 ORs the two instead of
  // selecting them with a late, high-fanout control. Register a keeps the
  // read element for the update addend.
  logic        take;
  logic [31:0] element;
  logic [31:0] operand;
  logic [31:0] x;
  logic [31:0] a;
  logic [35:0] y;
  logic [31:0] p;
  logic        norm1;
  logic        update1;
  logic        scale1;
  logic        weight1;
  logic        first1;
  logic        hold1;

  assign take = op != OP_UPDATE;

  if (LANES == 1) begin : g_both_halves
    // Only the single-lane build puts a second select on the read path.
    logic [63:0] word;
    assign word    = bank ? work_rdata1 : work_rdata0;
    assign element = half ? word[63:32] : word[31:0];
    assign operand = element & {32{take}};
  end
  else if (LANE < 2) begin : g_own_half
    assign element = (work_rdata0[32*LANE +: 32] & {32{!bank}})
                   | (work_rdata1[32*LANE +: 32] & {32{bank}});
    assign operand = (work_rdata0[32*LANE +: 32] & {32{take && !bank}})
                   | (work_rdata1[32*LANE +: 32] & {32{take && bank}});
  end
  else begin : g_buffered
    // The third lane works one row pair behind the other two, on the k = 2
    // and k = 3 words that they read in the second half of the pair.
    logic [63:0]      word;
    logic [3:0][31:0] buffer;

    assign word = bank ? work_rdata1 : work_rdata0;

    always_ff @(posedge clk) begin
      if (buffer_load[0]) begin
        buffer[0] <= word[31:0];
        buffer[1] <= word[63:32];
      end
      if (buffer_load[1]) begin
        buffer[2] <= word[31:0];
        buffer[3] <= word[63:32];
      end
    end

    assign element = buffer[buffer_select];
    assign operand = element & {32{take}};
  end

  // Operand capture
  always_ff @(posedge clk) begin
    x <= operand;
    a <= element;
    y <= operand_b;
    p <= operand_p & {32{!take}};
  end

  // Operation flags
  always_ff @(posedge clk) begin
    if (rst) begin
      norm1   <= 1'b0;
      update1 <= 1'b0;
      scale1  <= 1'b0;
      weight1 <= 1'b0;
      first1  <= 1'b0;
      hold1   <= 1'b0;
    end
    else begin
      norm1   <= op == OP_NORM;
      update1 <= op == OP_UPDATE;
      scale1  <= op == OP_SCALE;
      weight1 <= op == OP_WEIGHT;
      first1  <= first;
      hold1   <= hold;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: Booth partial products, one carry-save tree per real product
  // --------------------------------------------------------------------------

  // update: A = pivot element, B = coefficient, products negated (-r*q)
  // others: A = read element, B = operand or, for a norm, the element itself,
  //         result A * conj(B)
  logic [15:0]      a_re;
  logic [15:0]      a_im;
  logic [17:0]      b_re;
  logic [17:0]      b_im;
  logic [3:0][35:0] rows_re;
  logic [3:0][35:0] rows_im;
  logic [31:0]      a2;
  logic             update2;
  logic             scale2;
  logic             weight2;
  logic             first2;
  logic             hold2;

  assign a_re = x[15:0] | p[15:0];
  assign a_im = x[31:16] | p[31:16];
  assign b_re = norm1 ? {{2{x[15]}}, x[15:0]}  : y[17:0];
  assign b_im = norm1 ? {{2{x[31]}}, x[31:16]} : y[35:18];

  always_ff @(posedge clk) begin
    rows_re[1:0] <= product_tree(a_re, b_re, update1);
    rows_re[3:2] <= product_tree(a_im, b_im, 1'b0);
    rows_im[1:0] <= product_tree(a_im, b_re, update1);
    rows_im[3:2] <= product_tree(a_re, b_im, 1'b1);
    a2           <= a;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update2 <= 1'b0;
      scale2  <= 1'b0;
      weight2 <= 1'b0;
      first2  <= 1'b0;
      hold2   <= 1'b0;
    end
    else begin
      update2 <= update1;
      scale2  <= scale1;
      weight2 <= weight1;
      first2  <= first1;
      hold2   <= hold1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: real and imaginary sums
  // --------------------------------------------------------------------------

  logic [PRODUCT_WIDTH-1:0] product_re;
  logic [PRODUCT_WIDTH-1:0] product_im;
  logic [31:0]              a3;
  logic                     update3;
  logic                     scale3;
  logic                     weight3;
  logic                     first3;
  logic                     hold3;

  always_ff @(posedge clk) begin
    product_re <= product_sum(rows_re);
    product_im <= product_sum(rows_im);
    a3         <= a2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update3 <= 1'b0;
      scale3  <= 1'b0;
      weight3 <= 1'b0;
      first3  <= 1'b0;
      hold3   <= 1'b0;
    end
    else begin
      update3 <= update2;
      scale3  <= scale2;
      weight3 <= weight2;
      first3  <= first2;
      hold3   <= hold2;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: accumulate, or round and saturate a write-back element
  // --------------------------------------------------------------------------

  logic [4:0]  distance;
  logic [39:0] acc_re;
  logic [39:0] acc_im;
  logic [31:0] result_next;
  logic        weight_hold4;

  // The shift holds for the whole scaling pass, so its distance is
  // registered here instead of being decoded on the rounding path.
  always_ff @(posedge clk) begin
    distance <= 5'd18 - shift;
  end

  // Scale rounding: rnd(P, 19 - s) = u + r, u = P >>> (19 - s), r the bit
  // below. Saturation is decided from u and r, so that the 16-bit increment
  // and the range checks run side by side after the shifter.
  function automatic logic [15:0] scale_round(input logic [35:0] product, input logic [4:0] amount);
    logic [39:0] shifted;
    logic [38:0] upper;
    logic        round;
    logic        above;
    logic        below;
    shifted = 40'($signed(40'($signed(product)) >>> amount));
    upper   = shifted[39:1];
    round   = shifted[0];
    above   = !upper[38] && ((|upper[38:15]) || ((&upper[14:0]) && round));
    below   = upper[38] && !(&upper[38:15])
              && !((&upper[38:16]) && !upper[15] && (&upper[14:0]) && round);
    if (above) begin
      return 16'h7FFF;
    end
    if (below) begin
      return 16'h8000;
    end
    return upper[15:0] + 16'(round);
  endfunction

  assign result_next = scale3 ? {scale_round(product_im, distance), scale_round(product_re, distance)}
                              : {update_round(a3[31:16], product_im), update_round(a3[15:0], product_re)};

  always_ff @(posedge clk) begin
    acc_re <= (first3 ? 40'd0 : acc_re) + 40'($signed(product_re));
    acc_im <= (first3 ? 40'd0 : acc_im) + 40'($signed(product_im));
    result <= result_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_hold4 <= 1'b0;
    end
    else begin
      weight_hold4 <= weight3 && hold3;
    end
  end

  assign acc = {acc_im, acc_re};

  // --------------------------------------------------------------------------
  // Stage 5: reciprocal partial products
  // --------------------------------------------------------------------------

  logic [1:0][RECIP_WIDTH-1:0] sum_re;
  logic [1:0][RECIP_WIDTH-1:0] sum_im;
  logic                        weight_hold5;

  always_ff @(posedge clk) begin
    sum_re <= compress(recip_rows(recip, acc_re[35:0]), TREE_ROWS);
    sum_im <= compress(recip_rows(recip, acc_im[35:0]), TREE_ROWS);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_hold5 <= 1'b0;
    end
    else begin
      weight_hold5 <= weight_hold4;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: weight, sum times reciprocal, rounded at bit 23
  // --------------------------------------------------------------------------

  logic [31:0] weight_next;

  assign weight_next = {weight_round(sum_im), weight_round(sum_re)};

  always_ff @(posedge clk) begin
    weight <= weight_next;
  end

  // --------------------------------------------------------------------------
  // Even half of a word written by one lane
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if ((scale3 || update3) && hold3) begin
      held <= result_next;
    end
    else if (weight_hold5) begin
      held <= weight_next;
    end
  end

endmodule
