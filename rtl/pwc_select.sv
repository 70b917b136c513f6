// ============================================================================
// pwc_select.sv            Four-entry insertion sorter and bank index registers
// ============================================================================

module pwc_select (
  input  logic        clk,
  input  logic        rst,

  // Candidate norms from pwc_norm
  input  logic        norm_valid,
  input  logic [35:0] norm,
  input  logic [4:0]  norm_user,
  input  logic        norm_close,
  input  logic        norm_bank,

  // Selected indices per intake bank, layer 0 in [4:0]
  output logic [19:0] bank0_users,
  output logic [19:0] bank1_users,
  output logic        select_done,
  output logic        select_bank,

  output logic        busy
);

  logic [35:0] entry_norm [4];
  logic [4:0]  entry_user [4];
  logic [3:0]  entry_valid;
  logic        fresh;
  logic [3:0]  live;
  logic [3:0]  above;
  logic [3:1]  shift;
  logic        move_pending;
  logic        move_bank;
  logic [19:0] selection;

  // --------------------------------------------------------------------------
  // Insertion
  // --------------------------------------------------------------------------

  // Candidate 0 opens a PRG, so the entries left by the previous PRG are
  // treated as empty. A candidate enters above an entry only with a strictly
  // greater norm, which keeps the lower index ahead on a tie.
  assign fresh = norm_user == 5'd0;
  assign live  = entry_valid & {4{!fresh}};
  assign shift = above[2:0];

  for (genvar k = 0; k < 4; k++) begin : g_entry
    assign above[k] = !live[k] | (norm > entry_norm[k]);

    if (k == 0) begin : g_head
      always_ff @(posedge clk) begin
        if (norm_valid & above[0]) begin
          entry_norm[0]  <= norm;
          entry_user[0]  <= norm_user;
          entry_valid[0] <= 1'b1;
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (norm_valid) begin
          if (shift[k]) begin
            entry_norm[k]  <= entry_norm[k-1];
            entry_user[k]  <= entry_user[k-1];
            entry_valid[k] <= live[k-1];
          end else if (above[k]) begin
            entry_norm[k]  <= norm;
            entry_user[k]  <= norm_user;
            entry_valid[k] <= 1'b1;
          end else begin
            entry_valid[k] <= live[k];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Move into the bank index register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      move_pending <= 1'b0;
    end else begin
      move_pending <= norm_valid & norm_close;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      move_bank <= norm_bank;
    end
  end

  assign selection = {entry_user[3], entry_user[2], entry_user[1], entry_user[0]};

  always_ff @(posedge clk) begin
    if (move_pending & !move_bank) begin
      bank0_users <= selection;
    end
    if (move_pending & move_bank) begin
      bank1_users <= selection;
    end
  end

  assign select_done = move_pending;
  assign select_bank = move_bank;
  assign busy        = move_pending;

endmodule
