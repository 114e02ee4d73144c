// ============================================================================
// pts_claim_table.sv  Peak claim table with single-cycle update
// ============================================================================

module pts_claim_table #(
  parameter int PEAK_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  claim_valid,
  input  logic [PEAK_DEPTH-1:0] claim_select,
  input  logic [15:0]           claim_score,
  input  logic [5:0]            claim_partner_a,
  input  logic [5:0]            claim_partner_b,
  input  logic [PEAK_DEPTH-1:0] read_select,
  output logic [28:0]           read_entry
);

  // Entry layout {valid, score[15:0], partner_a[5:0], partner_b[5:0]}
  logic [PEAK_DEPTH-1:0] entry_valid;
  logic [15:0]           entry_score     [PEAK_DEPTH];
  logic [5:0]            entry_partner_a [PEAK_DEPTH];
  logic [5:0]            entry_partner_b [PEAK_DEPTH];

  // ==========================================================================
  // Claim loop
  // ==========================================================================

  // Each entry compares claim_score with its own stored score, so its write
  // enable needs only its own flops, its select bit and claim_score, and no
  // read of the selected entry sits in the loop. Claims arrive in increasing
  // triplet order, which lets the strict compare keep the earlier triplet on
  // equal scores. Consecutive claims can name the same entry, and the loop
  // takes no bypass, retiming or added state.
  logic [PEAK_DEPTH-1:0] below;
  logic [PEAK_DEPTH-1:0] take;

  // Strict less-than as a log-depth tree of (less, equal) pairs. claim_score
  // arrives last, through its fan-out to every entry, and a ripple compare
  // would add a gate for each bit behind it.
  function automatic logic less_than(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] less;
    logic [15:0] equal;
    less  = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int k = 0; k < 16; k = k + 2 * span) begin
        less[k]  = less[k + span] | (equal[k + span] & less[k]);
        equal[k] = equal[k + span] & equal[k];
      end
    end
    return less[0];
  endfunction

  always_comb begin
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      below[i] = less_than(claim_score, entry_score[i]);
      take[i]  = claim_valid & claim_select[i] & (~entry_valid[i] | below[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      if (rst | clear) begin
        entry_valid[i] <= 1'b0;
      end else if (take[i]) begin
        entry_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      if (take[i]) begin
        entry_score[i]     <= claim_score;
        entry_partner_a[i] <= claim_partner_a;
        entry_partner_b[i] <= claim_partner_b;
      end
    end
  end

  // ==========================================================================
  // Acceptance read port
  // ==========================================================================

  // Combinational from the entry flops: the one-hot select is presented in
  // the cycle the entry is used. An all-zero select reads as an invalid entry.
  logic [28:0]           entry_word   [PEAK_DEPTH];
  logic [PEAK_DEPTH-1:0] entry_column [29];

  always_comb begin
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      entry_word[i]  = {entry_valid[i], entry_score[i], entry_partner_a[i], entry_partner_b[i]};
      for (int b = 0; b < 29; b++) begin
        entry_column[b][i] = entry_word[i][b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 29; b++) begin
      read_entry[b] = |(read_select & entry_column[b]);
    end
  end

  // ==========================================================================
  // Interface checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~claim_valid | ((claim_select != '0) & ((claim_select & (claim_select - 1'b1)) == '0)));
      assert (~claim_valid | ~clear);
    end
  end

endmodule
